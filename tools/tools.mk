# synthesis, layout, equivalence and simulation commands of the make flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy
PICTURE_TOOL := openroad
# the ECO's last slew check reads the wires as the sign-off extracts them
export EXTRACT_TOOL := openroad

export HOOK_DIR := $(CURDIR)/tools/hooks

# $(call run_synthesis,SCRIPT,LOG)
run_synthesis = $(SYNTH_TOOL) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call run_layout,SCRIPT,LOG): stops on the first Tcl error
run_layout = $(LAYOUT_TOOL) --no-guess -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call run_picture,SCRIPT,LOG): the open tool reads DEF, not the layout tool's database
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call run_equivalence,FOLDER,NETLIST,STAGES,RTL_FILES): only a proof passes
run_equivalence = tclsh tools/equivalence.tcl $(1) $(2) $(3) $(THREADS) $(4)
