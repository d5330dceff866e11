SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
PART := $(BUILD)/spmm_part

include tools/tools.mk
-include flow/tile.mk
-include flow/tile_eco.mk
-include scripts/checks.mk
include ci.mk

RTL_FILES := rtl/spmm_pkg.sv $(filter-out rtl/spmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the partition's own modules, so that a change of the top's RTL leaves it alone
PART_MODULES := acc_bank act_queue block_walker clock_gate drain_ctrl header_store lane_expand mac_lanes part_regs \
	prod_out rf_64x64 spmm_part sram_256x128 sram_256x64 value_align value_store
PART_RTL_FILES := rtl/spmm_pkg.sv $(foreach module,$(PART_MODULES),rtl/$(module).sv)
PART_SDC := constraints/spmm_part.sdc
SDC_FILES := $(PART_SDC) constraints/mode.sdc

# the flow times func with scan_en left free, so shift paths are placed and repaired too
export SDC_MODE := build
export SDC_HELPER_DIR := /opt/signoff
COMMON_FLOW := $(sort $(wildcard flow/common/*.tcl)) flow/part/config.tcl

.PHONY: part-synth part-floorplan part-pdn part-scan part-gpl part-place part-cts part-route part-gds part-abstract \
	part-equivalence part-check part-early clean FORCE

part-synth: $(PART)/synth/spmm_part.v
part-floorplan: $(PART)/floorplan.odb
part-pdn: $(PART)/pdn.odb
part-scan: $(PART)/scan.odb
part-gpl: $(PART)/gpl.odb $(PART)/gpl.check
part-place: $(PART)/place.odb $(PART)/place.check
part-cts: $(PART)/cts.odb
part-route: $(PART)/final.odb
part-gds: $(PART)/final.gds doc/images/spmm_part.png
part-abstract: $(PART)/abstract/spmm_part.lef
part-equivalence: $(PART)/equivalence/proved

# A stamp holds the hash of a stage's settings and input files. It is rewritten only
# when that hash changes, so a stage is redone on new content and never on a new date.
# $(call input_stamp,SETTINGS,FILES)
define input_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); cat $(2); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis

$(PART)/synth.stamp: FORCE
	$(call input_stamp,$(THREADS) $(SDC_MODE) $(PART_RTL_FILES) $(PART_SDC),$(PART_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
		flow/common/libraries.tcl flow/common/cells.tcl)

$(PART)/synth/spmm_part.v: $(PART)/synth.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	DESIGN_TOP=spmm_part SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(PART_RTL_FILES)" SDC_FILE=$(PART_SDC) \
		$(call run_synthesis,tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt

# layout stages, each from the database of the one before

export PART_DIR := $(CURDIR)/$(PART)
export SDC_FILE := $(CURDIR)/$(PART_SDC)

$(PART)/floorplan.stamp: $(PART)/synth.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/part/floorplan.tcl flow/part/estimates.tcl $(COMMON_FLOW) $(SDC_FILES) tools/tools.mk tools/hooks/floorplan.tcl)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp | $(PART)/synth/spmm_part.v
	$(call run_layout,flow/part/floorplan.tcl,$(PART)/floorplan.log)

$(PART)/pdn.stamp: $(PART)/floorplan.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/part/pdn.tcl $(COMMON_FLOW) tools/hooks/pdn.tcl)

$(PART)/pdn.odb: $(PART)/pdn.stamp | $(PART)/floorplan.odb
	$(call run_layout,flow/part/pdn.tcl,$(PART)/pdn.log)

$(PART)/scan.stamp: $(PART)/pdn.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/part/scan_swap.tcl $(COMMON_FLOW) tools/hooks/scan.tcl)

$(PART)/scan.odb: $(PART)/scan.stamp | $(PART)/pdn.odb
	$(call run_layout,flow/part/scan_swap.tcl,$(PART)/scan.log)

$(PART)/gpl.stamp: $(PART)/scan.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/part/global_place.tcl flow/part/scan_stitch.tcl $(COMMON_FLOW) tools/hooks/gpl.tcl)

$(PART)/gpl.odb: $(PART)/gpl.stamp | $(PART)/scan.odb
	$(call run_layout,flow/part/global_place.tcl,$(PART)/gpl.log)

$(PART)/place.stamp: $(PART)/gpl.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/part/place.tcl flow/part/picture.tcl $(COMMON_FLOW) tools/hooks/place.tcl tools/hooks/place_routability.tcl)

$(PART)/place.odb: $(PART)/place.stamp | $(PART)/gpl.odb
	$(call run_layout,flow/part/place.tcl,$(PART)/place.log)
	LAYOUT_DEF=$(PART_DIR)/place.def PICTURE=$(PART_DIR)/place.png PICTURE_WIDTH=1400 $(call run_picture,flow/part/picture.tcl,$(PART)/picture.log)

# Stages from the clock tree on repair setup at the slow corner and hold at the
# fast one, so they load both.
REPAIR_CORNERS := SS FF

$(PART)/cts.stamp: $(PART)/place.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS),$< flow/part/cts.tcl $(COMMON_FLOW) $(SDC_FILES) tools/hooks/cts.tcl)

$(PART)/cts.odb: $(PART)/cts.stamp | $(PART)/place.odb
	CORNERS="$(REPAIR_CORNERS)" $(call run_layout,flow/part/cts.tcl,$(PART)/cts.log)

$(PART)/route.stamp: $(PART)/cts.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS),$< flow/part/route.tcl $(COMMON_FLOW) $(SDC_FILES) \
		tools/hooks/route.tcl tools/hooks/route_repair.tcl)

$(PART)/final.odb: $(PART)/route.stamp | $(PART)/cts.odb
	CORNERS="$(REPAIR_CORNERS)" $(call run_layout,flow/part/route.tcl,$(PART)/route.log)
	cat $(PART)/reports/route_timing.rpt

# GDS, merged by KLayout from the routed DEF and the kit's cell layouts

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# what every merge reads besides its DEF and LEFs
GDS_MERGE_FILES := flow/common/merge_gds.sh flow/common/gds_dates.py $(KIT)/KLayout/asap7.lyt \
	$(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py $(KIT_GDS)

# The stamp hashes the routed DEF itself rather than the route's stamp,
# because the router can write another DEF from the same inputs.
$(PART)/gds.stamp: $(PART)/final.odb FORCE
	$(call input_stamp,spmm_part,$(PART)/final.def $(KIT_LEFS) $(GDS_MERGE_FILES))

$(PART)/final.gds: $(PART)/gds.stamp
	flow/common/merge_gds.sh spmm_part $(PART) $(PART)/final.def "$(KIT_LEFS)" "$(KIT_GDS)"
	mv $(PART)/merged.gds $@

doc/images/spmm_part.png: $(PART)/final.odb flow/part/picture.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$(PART_DIR)/final.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=640 \
		$(call run_picture,flow/part/picture.tcl,$(PART)/final_picture.log)
	convert $@ -strip -colors 64 $@

# floorplan and scan targets, held on the placed design

$(PART)/%.check: $(PART)/%.stamp checks/floorplan_part.tcl flow/part/estimates.tcl | $(PART)/%.odb
	CHECK_DEF=$(PART_DIR)/$*.def CHECK_STAGE=$* $(call run_layout,checks/floorplan_part.tcl,$(PART)/$*.check.log)
	grep -h '^check' $(PART)/$*.check.log
	touch $@

part-check: $(PART)/place.check

# timing views and abstract for the tile, each corner in a session of its own

ABSTRACT_CORNERS := SS TT FF

$(PART)/abstract.stamp: $(PART)/route.stamp FORCE
	$(call input_stamp,$(THREADS) $(ABSTRACT_CORNERS),$< flow/part/abstract.tcl $(COMMON_FLOW) $(SDC_FILES) tools/hooks/abstract.tcl)

$(PART)/abstract/spmm_part_budgets.tcl $(PART)/abstract/spmm_part_SS.lib: $(PART)/abstract/spmm_part.lef

$(PART)/abstract/spmm_part.lef: $(PART)/abstract.stamp | $(PART)/final.odb
	mkdir -p $(@D)
	for corner in $(ABSTRACT_CORNERS); do \
		CORNER=$$corner SDC_NO_DRIVERS=1 $(call run_layout,flow/part/abstract.tcl,$(@D)/abstract_$$corner.log); \
	done

# equivalence of the netlist that CI places against the RTL

$(PART)/equivalence/proved: $(PART)/gpl.stamp tools/equivalence.tcl | $(PART)/gpl.odb
	$(call run_equivalence,$(PART)/equivalence,$(PART)/gpl.v,$(PART)/synth/stages,$(RTL_FILES))
	touch $@

# early sign-off on the DEF that CI places

part-early: $(PART)/gpl.odb
	signoff run signoff/spmm_part.toml --early $(PART)/gpl.def

clean:
	rm -rf $(PART)
