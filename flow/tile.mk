# tile flow: spmm_tile around four placements of the partition's abstract

TILE := $(BUILD)/spmm_tile
TILE_THREADS := 4
export TILE_DIR := $(CURDIR)/$(TILE)
export TILE_SDC := $(CURDIR)/constraints/spmm_tile.sdc

TILE_RTL_FILES := rtl/spmm_pkg.sv $(filter-out rtl/spmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC_FILES := constraints/spmm_tile.sdc constraints/mode.sdc
TILE_FLOW := flow/tile/common.tcl flow/tile/config.tcl flow/tile/budgets.tcl $(sort $(wildcard flow/common/*.tcl))

# The tile reads the partition's abstract, and its floorplan stops where the
# abstract's pins cannot be placed. Only the command line chooses a stand-in,
# never the environment: TILE_PART_VIEWS=standin reads a LEF written from the
# RTL's port list with the pin plan of TILE_STANDIN_PLAN, and the abstract's
# slow Liberty view, or with TILE_STANDIN_TIMING=standin a Liberty view of
# fixed delays, so that the tile can be laid out before the partition.
TILE_PART_VIEWS := abstract
TILE_STANDIN_PLAN := north
TILE_STANDIN_SIZE := 131.76
TILE_STANDIN_WINDOW := 110.0
TILE_STANDIN_TIMING := abstract
ifeq ($(TILE_PART_VIEWS),abstract)
TILE_VIEW_DIR := $(PART)/abstract
TILE_PART_LIB_FILE := $(TILE_VIEW_DIR)/spmm_part_SS.lib
else ifeq ($(TILE_PART_VIEWS)-$(TILE_STANDIN_TIMING),standin-abstract)
TILE_VIEW_DIR := $(TILE)/standin
TILE_PART_LIB_FILE := $(PART)/abstract/spmm_part_SS.lib
else ifeq ($(TILE_PART_VIEWS)-$(TILE_STANDIN_TIMING),standin-standin)
TILE_VIEW_DIR := $(TILE)/standin
TILE_PART_LIB_FILE := $(TILE_VIEW_DIR)/spmm_part.lib
else
$(error TILE_PART_VIEWS is abstract or standin and TILE_STANDIN_TIMING abstract or standin)
endif
export TILE_PART_LEF := $(CURDIR)/$(TILE_VIEW_DIR)/spmm_part.lef
export TILE_PART_LIB := $(CURDIR)/$(TILE_PART_LIB_FILE)

# TILE_BUDGET_TIMING=1 times the partitions at their port budgets in the
# stages from placement to the route (flow/tile/budgets.tcl), with the budgets
# that the partition's abstract stage writes; the stand-ins have none. The
# flow's choice is 0: with it, the ECO's rounds left one pin over its slew
# limit by the sign-off's extraction, or setup misses (run tile-14, steps c
# to f).
TILE_BUDGET_TIMING := 0
export TILE_BUDGET_TIMING
ifeq ($(TILE_PART_VIEWS),abstract)
TILE_PART_BUDGETS_FILE := $(PART)/abstract/spmm_part_budgets.tcl
export TILE_PART_BUDGETS := $(CURDIR)/$(TILE_PART_BUDGETS_FILE)
else
TILE_PART_BUDGETS_FILE :=
export TILE_PART_BUDGETS :=
endif

TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(TILE_PART_LEF)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-place-route tile-cts tile-route tile-final tile-gds tile-ir tile-drop tile-check tile-clean

tile-synth: $(TILE)/synth/spmm_tile.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/place.odb $(TILE)/place.check
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds doc/images/spmm_tile.png
tile-ir: $(TILE)/reports/ir_estimate.rpt
tile-check: $(TILE)/place.check

# every tool run of the tile takes four threads, and so do its stamps
$(TILE)/%: private THREADS := $(TILE_THREADS)

# partition views

$(TILE)/standin/spmm_part.lef: flow/tile/part_standin.py rtl/spmm_part.sv rtl/spmm_pkg.sv FORCE
	python3 flow/tile/part_standin.py --rtl rtl --out $(TILE)/standin.next --plan $(TILE_STANDIN_PLAN) \
		--size $(TILE_STANDIN_SIZE) --window $(TILE_STANDIN_WINDOW)
	for file in spmm_part.lef spmm_part.lib; do \
		mkdir -p $(@D); cmp -s $(TILE)/standin.next/$$file $(@D)/$$file || mv $(TILE)/standin.next/$$file $(@D)/$$file; \
	done
	rm -rf $(TILE)/standin.next

$(TILE)/standin/spmm_part.lib: $(TILE)/standin/spmm_part.lef

# synthesis, with the partition as one instance of its view

$(TILE)/synth.stamp: $(TILE_VIEW_DIR)/spmm_part.lef FORCE
	$(call input_stamp,$(THREADS) $(SDC_MODE) $(TILE_RTL_FILES),$(TILE_RTL_FILES) $(TILE_SDC_FILES) \
		$(TILE_PART_LEF) $(TILE_PART_LIB) tools/tile_synth.tcl tools/tools.mk flow/common/libraries.tcl flow/common/cells.tcl)

$(TILE)/synth/spmm_tile.v: $(TILE)/synth.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(TILE_RTL_FILES)" SDC_FILE=$(TILE_SDC) \
		$(call run_synthesis,tools/tile_synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt

# layout stages, each from the database of the one before

$(TILE)/floorplan.stamp: $(TILE)/synth.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/tile/floorplan.tcl $(TILE_FLOW) $(TILE_SDC_FILES) tools/tile_floorplan.tcl)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp | $(TILE)/synth/spmm_tile.v
	$(call run_layout,flow/tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/pdn.stamp: $(TILE)/floorplan.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/tile/pdn.tcl $(TILE_FLOW) tools/tile_pdn.tcl)

$(TILE)/pdn.odb: $(TILE)/pdn.stamp | $(TILE)/floorplan.odb
	$(call run_layout,flow/tile/pdn.tcl,$(TILE)/pdn.log)

$(TILE)/scan.stamp: $(TILE)/pdn.stamp FORCE
	$(call input_stamp,$(THREADS),$< flow/tile/scan_swap.tcl $(TILE_FLOW) $(TILE_SDC_FILES) tools/tile_scan.tcl)

$(TILE)/scan.odb: $(TILE)/scan.stamp | $(TILE)/pdn.odb
	$(call run_layout,flow/tile/scan_swap.tcl,$(TILE)/scan.log)

# TILE_SLEW_BUFFERS=heads (the flow's choice) puts a buffer behind each skid
# head at placement, =all also one half way along each long net of the top,
# whose detailed route did not converge (run tile-11, steps f to h), and
# =none neither (run tile-11, step a)
TILE_SLEW_BUFFERS := heads
export TILE_SLEW_BUFFERS

# the stages up to the route read the budgets only when they time the partitions at them
TILE_TIMED_BUDGETS := $(if $(filter 1,$(TILE_BUDGET_TIMING)),$(TILE_PART_BUDGETS_FILE))

$(TILE)/place.stamp: $(TILE)/scan.stamp $(TILE_TIMED_BUDGETS) FORCE
	$(call input_stamp,$(THREADS) slew_buffers=$(TILE_SLEW_BUFFERS) budget_timing=$(TILE_BUDGET_TIMING),$< flow/tile/place.tcl flow/tile/scan_stitch.tcl flow/tile/picture.tcl $(TILE_FLOW) \
		$(TILE_SDC_FILES) $(TILE_TIMED_BUDGETS) tools/tile_place.tcl)

$(TILE)/place.odb: $(TILE)/place.stamp | $(TILE)/scan.odb
	$(call run_layout,flow/tile/place.tcl,$(TILE)/place.log)
	cat $(TILE)/reports/place_summary.txt
	PICTURE_DEF=$(TILE_DIR)/place.def PICTURE=$(TILE_DIR)/place.png \
		$(call run_picture,flow/tile/picture.tcl,$(TILE)/picture.log)

# a global route of the placed tile that measures the channels and the strip
tile-place-route: $(TILE)/reports/place_channels.rpt

$(TILE)/reports/place_channels.rpt: $(TILE)/place.stamp flow/tile/place_route.tcl flow/tile/tracks.tcl \
		tools/tile_place_route.tcl | $(TILE)/place.odb
	$(call run_layout,flow/tile/place_route.tcl,$(TILE)/place_route.log)
	cat $@

# From the clock tree on, the stages repair setup at the slow corner and hold
# at the fast one, so they load both, each with the partition's view of that
# corner.
TILE_PART_LIBS = $(foreach corner,$(REPAIR_CORNERS),$(CURDIR)/$(subst _SS.lib,_$(corner).lib,$(TILE_PART_LIB_FILE)))

$(TILE)/cts.stamp: $(TILE)/place.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS),$< flow/tile/cts.tcl $(TILE_FLOW) $(TILE_SDC_FILES) $(TILE_PART_LIBS) \
		tools/tile_cts.tcl)

$(TILE)/cts.odb: $(TILE)/cts.stamp | $(TILE)/place.odb
	CORNERS="$(REPAIR_CORNERS)" TILE_PART_LIBS="$(TILE_PART_LIBS)" $(call run_layout,flow/tile/cts.tcl,$(TILE)/cts.log)
	cat $(TILE)/reports/cts_timing.rpt
	head -n 21 $(TILE)/reports/cts_clocks.rpt

$(TILE)/route.stamp: $(TILE)/cts.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS),$< flow/tile/route.tcl flow/tile/tracks.tcl flow/tile/congestion_map.py $(TILE_FLOW) \
		$(TILE_SDC_FILES) tools/tile_route.tcl)

$(TILE)/route.odb: $(TILE)/route.stamp | $(TILE)/cts.odb
	CORNERS="$(REPAIR_CORNERS)" TILE_PART_LIBS="$(TILE_PART_LIBS)" $(call run_layout,flow/tile/route.tcl,$(TILE)/route.log)
	cat $(TILE)/reports/grt_timing.rpt
	python3 flow/tile/congestion_map.py --report $(TILE)/reports/congestion.rpt --def $(TILE)/cts.def \
		$(addprefix --lef ,$(TILE_LEFS)) --out $(TILE)/congestion.png
	cat $(TILE)/reports/channels.rpt

# The detailed route runs every iteration, and the stage stops when any
# violation is left. TILE_CLEAN_ROUTE=0 writes the tile however many are left,
# and TILE_ROUTE_ITERATIONS cuts the route after that iteration, both only to
# try the stages behind a route that does not converge.
TILE_CLEAN_ROUTE := 1
TILE_ROUTE_ITERATIONS :=

$(TILE)/final.stamp: $(TILE)/route.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS) clean=$(TILE_CLEAN_ROUTE) iterations=$(TILE_ROUTE_ITERATIONS), \
		$< flow/tile/final.tcl $(TILE_FLOW) $(TILE_SDC_FILES) tools/tile_final.tcl)

$(TILE)/routed.odb: $(TILE)/final.stamp | $(TILE)/route.odb
	CORNERS="$(REPAIR_CORNERS)" TILE_PART_LIBS="$(TILE_PART_LIBS)" TILE_CLEAN_ROUTE=$(TILE_CLEAN_ROUTE) \
		TILE_ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) $(call run_layout,flow/tile/final.tcl,$(TILE)/final.log)
	cat $(TILE)/reports/route_timing.rpt

# ECO on the routed database (flow/tile/eco.tcl): TILE_ECO=all (the flow's
# choice) repairs the slew and capacitance misses of the extracted wires with
# every other wire kept, and setup and hold; =timing only setup and hold, and
# =none only measures them and writes the routed tile as it is.
TILE_ECO := all

# TILE_ECO_BUDGETS=1 (the flow's choice) ends the ECO with the pass that
# speeds up the top's cells on every port path over its share of the
# partitions' budgets; =0 leaves it out, as the stand-in views need
TILE_ECO_BUDGETS := $(if $(TILE_PART_BUDGETS_FILE),1,0)

$(TILE)/eco.stamp: $(TILE)/final.stamp $(TILE_PART_BUDGETS_FILE) FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS) eco=$(TILE_ECO) budgets=$(TILE_ECO_BUDGETS),$< flow/tile/eco.tcl flow/tile/eco_procs.tcl flow/tile/eco_repair.tcl \
		flow/tile/extract.tcl $(TILE_FLOW) $(TILE_SDC_FILES) $(TILE_PART_BUDGETS_FILE) tools/tile_eco.tcl)

$(TILE)/final.odb: $(TILE)/eco.stamp | $(TILE)/routed.odb
	rm -f $(TILE)/final.def $(TILE)/final.v $(TILE)/reports/eco_budgets.rpt
	CORNERS="$(REPAIR_CORNERS)" TILE_PART_LIBS="$(TILE_PART_LIBS)" TILE_ECO=$(TILE_ECO) TILE_ECO_BUDGETS=$(TILE_ECO_BUDGETS) \
		$(call run_layout,flow/tile/eco.tcl,$(TILE)/eco.log)
	cat $(TILE)/reports/eco_before.rpt $(TILE)/reports/eco_after.rpt
	if [ -f $(TILE)/reports/eco_budgets.rpt ]; then head -n 3 $(TILE)/reports/eco_budgets.rpt; fi

# GDS, merged by KLayout from the routed DEF, the kit's cell layouts and the
# partition's own GDS, which stands in each of its placements. The memories
# have no layout in the kit and stay empty. The check compares the merged
# placements of the partition and its count of every via with the DEF.
TILE_ORIENTATIONS = $(shell sed -n 's/^set orientations {\(.*\)}/\1/p' flow/tile/config.tcl)

# $(call check_tile_gds,GDS,PARTITION_LEF,DEF), also run on the hand-off's copy
check_tile_gds = python3 flow/tile/gds.py check --gds $(1) --def $(3) --top spmm_tile --part spmm_part \
	--lef $(2) --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef --orientations $(TILE_ORIENTATIONS)

TILE_GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TILE_LEFS)
TILE_GDS_FILES = $(PART)/final.gds $(TILE_GDS_LEFS) $(GDS_MERGE_FILES) flow/tile/gds.py flow/tile/config.tcl

# $(call tile_gds,FOLDER,DEF): FOLDER/final.gds from a routed DEF of the tile
define tile_gds
	rm -rf $(1)/gds
	mkdir -p $(1)/gds
	python3 flow/tile/gds.py part --gds $(PART)/final.gds --top spmm_part --kit $(KIT_GDS) --out $(1)/gds/spmm_part.gds
	flow/common/merge_gds.sh spmm_tile $(1) $(2) "$(TILE_GDS_LEFS)" "$(KIT_GDS) $(1)/gds/spmm_part.gds"
	$(call check_tile_gds,$(1)/merged.gds,$(TILE_PART_LEF),$(2))
	mv $(1)/merged.gds $(1)/final.gds
endef

$(TILE)/gds.stamp: $(TILE)/final.odb $(PART)/final.gds FORCE
	$(call input_stamp,spmm_tile,$(TILE)/final.def $(TILE_GDS_FILES))

$(TILE)/final.gds: $(TILE)/gds.stamp
	$(call tile_gds,$(TILE),$(TILE)/final.def)

# OpenROAD draws no cells in a picture of the tile below about 1,300 pixels,
# so the picture is drawn at 1,400 and reduced.
doc/images/spmm_tile.png: $(TILE)/final.odb flow/tile/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(TILE_DIR)/final.def PICTURE=$(TILE_DIR)/final.png \
		$(call run_picture,flow/tile/picture.tcl,$(TILE)/final_picture.log)
	convert $(TILE)/final.png -resize 640x -strip -colors 64 $@

# static drop of the placed tile on the plan's power estimates

$(TILE)/reports/ir_estimate.rpt: $(TILE)/place.odb flow/tile/ir.tcl tools/tile_ir.tcl
	$(call run_layout,flow/tile/ir.tcl,$(TILE)/ir.log)
	cat $@

# Static drop of the routed tile with the partitions' current over their pins,
# on the power of the tile's sign-off run of the same layout and the
# partition's recorded power. It stands in for the sign-off's drop check at the
# partitions' pins, which injects each partition's current at the midpoints
# of its supply pins on its centre line.
TILE_POWER := $(BUILD)/signoff/spmm_tile/power/instances.tsv

tile-drop: $(TILE)/reports/drop.rpt

$(TILE)/reports/drop.rpt: $(TILE)/final.odb $(TILE_POWER) flow/tile/drop.tcl tools/tile_drop.tcl runs/signoff.csv
	rm -f $@
	TILE_POWER=$(CURDIR)/$(TILE_POWER) $(call run_layout,flow/tile/drop.tcl,$(TILE)/drop.log)
	cat $@

# floorplan targets, held on the placed design

$(TILE)/%.check: $(TILE)/%.odb checks/floorplan_tile.tcl
	CHECK_DEF=$(TILE_DIR)/$*.def $(call run_layout,checks/floorplan_tile.tcl,$(TILE)/$*.check.log)
	grep -h '^check' $(TILE)/$*.check.log
	touch $@

tile-clean:
	rm -rf $(TILE)

# none of the tile's targets becomes the default goal
.DEFAULT_GOAL :=
