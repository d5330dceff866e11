# functional ECO on the released tile: the patched copy of the sources, its
# synthesis, the ECO stage on the released tile's routed database and its GDS

ECO := $(BUILD)/spmm_tile_eco
ECO_SRC := $(ECO)/src
export ECO_DIR := $(CURDIR)/$(ECO)

# The released RTL, bench, model and cases stay as they are. The patches are
# applied in this order to a copy, and the copy's cases must be those that its
# own generator writes.
ECO_PATCHES := eco/replay_rtl.patch $(wildcard eco/replay_bench.patch)
ECO_SOURCES := $(TILE_RTL_FILES) tb/spmm_tile_tb.sv $(sort $(wildcard model/*.py)) $(sort $(wildcard tests/cases/*))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(TILE_RTL_FILES))

.PHONY: eco-copy eco-synth

eco-copy: $(ECO)/src.done
eco-synth: $(ECO)/synth/spmm_tile.v

$(ECO)/%: private THREADS := $(TILE_THREADS)

$(ECO)/src.stamp: FORCE
	$(call input_stamp,$(ECO_PATCHES),$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO)/src.done: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	rm -rf $(ECO)/cases
	cd $(ECO_SRC) && python3 -m model.gen_cases --out $(ECO_DIR)/cases > /dev/null
	diff -r -q $(ECO)/cases $(ECO_SRC)/tests/cases --exclude=README.rst || \
		{ echo "eco: the patched cases are not what the patched generator writes"; exit 1; }
	touch $@

# synthesis of the patched copy, by the tile's own script

# the copy's RTL alone, so that a change of its bench leaves the layout alone
$(ECO)/synth.stamp: $(ECO)/src.done $(TILE_VIEW_DIR)/spmm_part.lef FORCE
	$(call input_stamp,$(THREADS) $(SDC_MODE) $(TILE_RTL_FILES),$(ECO_RTL_FILES) $(TILE_SDC_FILES) $(TILE_PART_LEF) \
		$(TILE_PART_LIB) tools/tile_synth.tcl tools/tools.mk flow/common/libraries.tcl flow/common/cells.tcl)

$(ECO)/synth/spmm_tile.v: $(ECO)/synth.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(TILE_SDC) \
		$(call run_synthesis,tools/tile_synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt

# the difference of the two syntheses, as the cells and connections that the ECO adds

ECO_LIBERTY_FILES = $(foreach vt,RVT LVT SLVT,$(foreach entry,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz,$(KIT)/lib/NLDM/asap7sc7p5t_$(subst RVT,$(vt),$(entry))))

$(ECO)/patch.tcl: $(ECO)/synth/spmm_tile.v $(TILE)/synth/spmm_tile.v scripts/eco_patch.py scripts/netlist.py
	python3 scripts/eco_patch.py --old $(TILE)/synth/spmm_tile.v --new $(ECO)/synth/spmm_tile.v \
		--liberty $(ECO_LIBERTY_FILES) --tcl $@.next --report $(ECO)/patch.rpt
	mv $@.next $@

# ECO stage on the released tile's routed database

.PHONY: eco-final

eco-final: $(ECO)/final.odb

$(ECO)/eco.stamp: $(TILE)/eco.stamp $(ECO)/synth.stamp FORCE
	$(call input_stamp,$(THREADS) $(REPAIR_CORNERS) eco=$(TILE_ECO) budgets=$(TILE_ECO_BUDGETS),$(TILE)/eco.stamp $(ECO)/synth.stamp \
		scripts/eco_patch.py scripts/netlist.py flow/tile/functional_eco.tcl flow/tile/eco_procs.tcl flow/tile/eco_repair.tcl \
		flow/tile/extract.tcl $(TILE_FLOW) $(TILE_SDC_FILES) $(TILE_PART_BUDGETS_FILE) tools/tile_functional_eco.tcl)

$(ECO)/final.odb: $(ECO)/eco.stamp $(ECO)/patch.tcl | $(TILE)/final.odb
	rm -f $(ECO)/final.def $(ECO)/final.v
	mkdir -p $(ECO)/reports
	CORNERS="$(REPAIR_CORNERS)" TILE_PART_LIBS="$(TILE_PART_LIBS)" TILE_ECO=$(TILE_ECO) TILE_ECO_BUDGETS=$(TILE_ECO_BUDGETS) \
		ECO_PATCH=$(CURDIR)/$(ECO)/patch.tcl $(call run_layout,flow/tile/functional_eco.tcl,$(ECO)/eco.log)
	head -n 2 $(ECO)/reports/functional_eco.rpt
	cat $(ECO)/reports/eco_before.rpt $(ECO)/reports/eco_after.rpt

# the ECO's start must be the released tile of run tile-16, byte for byte
.PHONY: released-check

released-check: $(TILE)/final.odb
	sha256sum --check --strict eco/released_tile.sha256

# static drop of the ECO'd tile, as make tile-drop judges the released one

.PHONY: eco-drop

ECO_POWER := $(BUILD)/signoff/spmm_tile_eco/power/instances.tsv

eco-drop: $(ECO)/reports/drop.rpt

$(ECO)/reports/drop.rpt: $(ECO)/final.odb $(ECO_POWER) flow/tile/drop.tcl tools/tile_drop.tcl runs/signoff.csv
	rm -f $@
	TILE_DIR=$(ECO_DIR) TILE_POWER=$(CURDIR)/$(ECO_POWER) $(call run_layout,flow/tile/drop.tcl,$(ECO)/drop.log)
	cat $@

# floorplan targets on the ECO'd tile

$(ECO)/final.check: $(ECO)/final.odb checks/floorplan_tile.tcl
	CHECK_DEF=$(ECO_DIR)/final.def $(call run_layout,checks/floorplan_tile.tcl,$(ECO)/final.check.log)
	grep -h '^check' $(ECO)/final.check.log
	touch $@

# GDS and picture of the ECO'd tile, made as the released tile's

.PHONY: eco-gds

eco-gds: $(ECO)/final.gds doc/images/spmm_tile_eco.png

$(ECO)/gds.stamp: $(ECO)/final.odb $(PART)/final.gds FORCE
	$(call input_stamp,spmm_tile,$(ECO)/final.def $(TILE_GDS_FILES))

$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call tile_gds,$(ECO),$(ECO)/final.def)

doc/images/spmm_tile_eco.png: $(ECO)/final.odb flow/tile/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE=$(ECO_DIR)/final.png \
		$(call run_picture,flow/tile/picture.tcl,$(ECO)/final_picture.log)
	convert $(ECO)/final.png -resize 640x -strip -colors 64 $@
