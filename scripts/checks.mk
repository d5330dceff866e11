include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
# the tile's checks judge the ECO'd tile of release 1.4 and its sign-off run
CHECK_TILE := $(BUILD)/spmm_tile_eco
CHECK_TILE_SIGNOFF := spmm_tile_eco
LEVEL ?= spmm_part
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))

# the routed netlist of each level once it exists, the placed one until then
PART_NETLIST = $(firstword $(wildcard $(PART)/final.v) $(PART)/place.v)
TILE_NETLIST = $(firstword $(wildcard $(CHECK_TILE)/final.v) $(CHECK_TILE)/place.v)

# NETLIST replaces the level's own netlist, and a tile's partition stays the flow's
ifeq ($(LEVEL),spmm_tile)
LEVEL_NETLISTS = $(or $(NETLIST),$(TILE_NETLIST)) $(PART_NETLIST)
else ifeq ($(LEVEL),spmm_part)
LEVEL_NETLISTS = $(or $(NETLIST),$(PART_NETLIST))
else
LEVEL_NETLISTS = $(error LEVEL is spmm_part or spmm_tile, not $(LEVEL))
endif

.PHONY: check-scan check-vt check-xreset flat-timing budget-table

# scan shift through every chain

SCAN_DIR = $(CHECK_DIR)/scan_$(LEVEL)

check-scan:
	@rm -rf $(SCAN_DIR)
	@python3 scripts/scan_chains.py trace --level $(LEVEL) $(addprefix --netlist ,$(LEVEL_NETLISTS)) \
		--out $(SCAN_DIR) --bench scripts/scan_shift_tb.sv --macro-models $(MACRO_MODELS)
	@status=0; $(call run_check_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/shift.log) || status=$$?; \
		python3 scripts/scan_chains.py judge --level $(LEVEL) --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log --status $$status

# Vt mix

check-vt:
	@python3 scripts/vt_mix.py --level $(LEVEL) $(addprefix --netlist ,$(LEVEL_NETLISTS))

# unknown control outputs after reset, in the RTL and with the partition's netlist

XRESET_DIR := $(CHECK_DIR)/xreset
KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XRESET_NETLIST = $(or $(NETLIST),$(PART_NETLIST))
# the RTL of release 1.4, the patched copy
XRESET_RTL_FILES = $(ECO_RTL_FILES)

check-xreset: $(ECO)/src.done
	@rm -rf $(XRESET_DIR)
	@python3 scripts/xreset.py files --out $(XRESET_DIR)/rtl --rtl $(XRESET_RTL_FILES) --macro-models $(MACRO_MODELS) \
		--clock-gate-model $(KIT_SEQUENTIAL) --bench scripts/xreset_tb.sv
	@python3 scripts/xreset.py files --out $(XRESET_DIR)/netlist --rtl $(XRESET_RTL_FILES) --macro-models $(MACRO_MODELS) \
		--clock-gate-model $(KIT_SEQUENTIAL) --part-netlist $(XRESET_NETLIST) --bench scripts/xreset_tb.sv
	@rtl=0; $(call run_check_simulation,$(XRESET_DIR)/rtl/files.f,xreset_tb,$(XRESET_DIR)/rtl/run.log) || rtl=$$?; \
		gates=0; $(call run_check_simulation,$(XRESET_DIR)/netlist/files.f,xreset_tb,$(XRESET_DIR)/netlist/run.log) || gates=$$?; \
		python3 scripts/xreset.py judge --run "RTL,$(XRESET_DIR)/rtl/run.log,$$rtl" \
			--run "netlist,$(XRESET_DIR)/netlist/run.log,$$gates" --netlist $(XRESET_NETLIST)

# flat timing of the tile across both levels

FLAT_DIR := $(CHECK_DIR)/flat_timing
SIGNOFF_DIR := $(BUILD)/signoff

# each level's netlist and parasitics from its sign-off run, or the flow's netlist without parasitics
level_spef = $(wildcard $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef)
FLAT_TILE_NETLIST = $(if $(call level_spef,$(CHECK_TILE_SIGNOFF),SS),$(SIGNOFF_DIR)/$(CHECK_TILE_SIGNOFF)/layout/final.v,$(TILE_NETLIST))
FLAT_PART_NETLIST = $(if $(call level_spef,spmm_part,SS),$(SIGNOFF_DIR)/spmm_part/layout/final.v,$(PART_NETLIST))
TILE_SPEF_SS ?= $(call level_spef,$(CHECK_TILE_SIGNOFF),SS)
TILE_SPEF_FF ?= $(call level_spef,$(CHECK_TILE_SIGNOFF),FF)
PART_SPEF_SS ?= $(call level_spef,spmm_part,SS)
PART_SPEF_FF ?= $(call level_spef,spmm_part,FF)

# $(call flat_run,MODE,CORNER)
define flat_run
	@status=0; SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(FLAT_DIR) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
		FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TILE_SPEF="$(TILE_SPEF_$(2))" FLAT_PART_SPEF="$(PART_SPEF_$(2))" \
		$(call run_check_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log) || status=$$?; \
		echo $$status > $(FLAT_DIR)/$(1)_$(2).status

endef

flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_run,$(mode),$(corner))))
	@python3 scripts/flat_timing.py --dir $(FLAT_DIR) --tile-netlist $(FLAT_TILE_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
		$(foreach corner,SS FF,--layout spmm_tile=$(CHECK_TILE)/final.def,$(TILE_SPEF_$(corner)) \
		--layout spmm_part=$(PART)/final.def,$(PART_SPEF_$(corner)))

# the partition's port budgets against the flat timing of func, both sides of
# every port group in every placement and the scan links between partitions
budget-table:
	python3 scripts/budget_table.py --dir $(FLAT_DIR) --budgets $(PART)/abstract/spmm_part_budgets.tcl \
		--out $(FLAT_DIR)/budgets.rst
