SIGNOFF_JOBS := 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test ci signoff

# unit tests of the model and the latency of every pair
test:
	python3 -m unittest discover -s tests -v

# what every landing runs: function of the released tile and of the ECO's
# patched copy, placement of the partition through global placement with its
# checks and equivalence, and the early sign-off of both levels. The tile is
# synthesized against the partition's stand-in views here, because its
# abstract needs the routed partition.
ci: test
	signoff run signoff/spmm_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) eco-copy
	signoff run signoff/spmm_tile_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_eco_function
	$(MAKE) part-gpl part-equivalence
	signoff run signoff/spmm_part.toml -j $(SIGNOFF_JOBS) --early $(PART)/gpl.def --out $(SIGNOFF_OUT)/ci_early_part
	$(MAKE) tile-synth TILE_PART_VIEWS=standin TILE_STANDIN_TIMING=standin
	signoff run signoff/spmm_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE)/synth/spmm_tile.v --out $(SIGNOFF_OUT)/ci_early_tile

# every level from a clean checkout to GDS, the released tile and then its
# ECO, the sign-off of the partition and of the ECO'd tile, and the project's
# own checks on them. Every step runs even after one has failed, so that one
# run lists every miss, and the target fails if any step did.
SIGNOFF_STEPS := \
	"$(MAKE) part-gds part-abstract" \
	"signoff run signoff/spmm_part.toml -j $(SIGNOFF_JOBS)" \
	"$(MAKE) tile-gds" \
	"$(MAKE) released-check" \
	"$(MAKE) eco-gds" \
	"signoff run signoff/spmm_tile_eco.toml -j $(SIGNOFF_JOBS)" \
	"$(MAKE) eco-drop" \
	"$(MAKE) check-scan LEVEL=spmm_part" \
	"$(MAKE) check-scan LEVEL=spmm_tile" \
	"$(MAKE) check-vt LEVEL=spmm_part" \
	"$(MAKE) check-vt LEVEL=spmm_tile" \
	"$(MAKE) check-xreset" \
	"$(MAKE) flat-timing" \
	"$(MAKE) budget-table" \
	"$(MAKE) part-check tile-check $(ECO)/final.check" \
	"env LATENCY_RTL=$(ECO_SRC)/rtl python3 -m unittest tests.test_latency" \
	"$(MAKE) handoff"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if ! $$step; then echo "== failed: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "== $$failed step(s) failed"; \
	test $$failed -eq 0

# hand-off views for chip integration, a folder for each level and a manifest
# of every file with the commit it came from
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff-logs
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-part handoff-tile

# The hand-off's own tool runs take four threads. The stages that it may start
# keep their own count, which their stamps hold.
handoff handoff-part handoff-tile: private THREADS := 4

# $(call handoff_parasitics,LEVEL,SIGNOFF,DEF): each corner's parasitics from
# the sign-off run of that name, which must have read the routed DEF of this
# layout
define handoff_parasitics
	for corner in $(HANDOFF_CORNERS); do \
		test -f $(SIGNOFF_OUT)/$(2)/parasitics/$$corner.spef || \
			{ echo "handoff: no $$corner parasitics of $(2) in $(SIGNOFF_OUT)/$(2): run its sign-off first"; exit 1; }; \
		cp $(SIGNOFF_OUT)/$(2)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done
	python3 scripts/handoff.py source --report $(SIGNOFF_OUT)/$(2)/report.json --file $(3)
endef

# $(call handoff_sdc,LEVEL,SCRIPT,SETTINGS): the constraints of each mode as the final database reads them
define handoff_sdc
	for mode in func shift; do \
		$(3) SIGNOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(1).$$mode.sdc \
			$(call run_layout,$(2),$(HANDOFF_LOGS)/$(1)/sdc_$$mode.log); \
	done
endef

# $(call handoff_pin_order,LEVEL,SOURCE): the pin order, which must be the one
# committed in doc/handoff
define handoff_pin_order
	python3 scripts/pin_order.py $(2) --out $(HANDOFF)/$(1)/$(1)_pin_order.csv
	cmp -s $(HANDOFF)/$(1)/$(1)_pin_order.csv doc/handoff/$(1)_pin_order.csv || \
		{ echo "handoff: doc/handoff/$(1)_pin_order.csv is not the pin order of this layout; copy the new one there"; \
		diff doc/handoff/$(1)_pin_order.csv $(HANDOFF)/$(1)/$(1)_pin_order.csv | head -n 20 || true; exit 1; }
endef

handoff-part: $(PART)/abstract/spmm_part.lef $(PART)/final.gds
	rm -rf $(HANDOFF)/spmm_part $(HANDOFF)/MANIFEST $(HANDOFF_LOGS)/spmm_part
	mkdir -p $(HANDOFF)/spmm_part $(HANDOFF_LOGS)/spmm_part
	cp $(PART)/abstract/spmm_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART)/abstract/spmm_part_$(corner).lib) \
		$(PART)/abstract/spmm_part_budgets.tcl $(HANDOFF)/spmm_part/
	cp $(PART)/final.gds $(HANDOFF)/spmm_part/spmm_part.gds
	cp $(PART)/final.v $(HANDOFF)/spmm_part/spmm_part.v
	$(call handoff_parasitics,spmm_part,spmm_part,$(PART)/final.def)
	$(call handoff_sdc,spmm_part,flow/part/handoff_sdc.tcl)
	$(call handoff_pin_order,spmm_part,--lef $(PART)/abstract/spmm_part.lef --macro spmm_part)
	ls -l $(HANDOFF)/spmm_part

# The tile's views are those of the ECO'd tile of release 1.4. The GDS check
# runs again on the copy that is shipped, against the partition's abstract.
HANDOFF_TILE := $(ECO)
HANDOFF_TILE_SIGNOFF := spmm_tile_eco

handoff-tile: $(HANDOFF_TILE)/final.gds $(PART)/abstract/spmm_part.lef
	rm -rf $(HANDOFF)/spmm_tile $(HANDOFF)/MANIFEST $(HANDOFF_LOGS)/spmm_tile
	mkdir -p $(HANDOFF)/spmm_tile $(HANDOFF_LOGS)/spmm_tile
	cp $(HANDOFF_TILE)/final.gds $(HANDOFF)/spmm_tile/spmm_tile.gds
	$(call check_tile_gds,$(HANDOFF)/spmm_tile/spmm_tile.gds,$(PART)/abstract/spmm_part.lef,$(HANDOFF_TILE)/final.def)
	cp $(HANDOFF_TILE)/final.v $(HANDOFF)/spmm_tile/spmm_tile.v
	$(call handoff_parasitics,spmm_tile,$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE)/final.def)
	$(call handoff_sdc,spmm_tile,flow/tile/handoff_sdc.tcl,TILE_DIR=$(CURDIR)/$(HANDOFF_TILE))
	$(call handoff_pin_order,spmm_tile,--def $(HANDOFF_TILE)/final.def)
	ls -l $(HANDOFF)/spmm_tile

handoff: handoff-part handoff-tile
	python3 scripts/handoff.py manifest --dir $(HANDOFF)
	python3 scripts/handoff.py check --dir $(HANDOFF)
	cat $(HANDOFF)/MANIFEST
