SIGNOFF_JOBS := 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test ci signoff

# unit tests of the model and the latency of every pair
test:
	python3 -m unittest discover -s tests -v

# what every landing runs: function, placement of the partition through global
# placement with its checks and equivalence, and the early sign-off of both
# levels. The tile is synthesized against the partition's stand-in views here,
# because its abstract needs the routed partition.
ci: test
	signoff run signoff/spmm_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) part-gpl part-equivalence
	signoff run signoff/spmm_part.toml -j $(SIGNOFF_JOBS) --early $(PART)/gpl.def --out $(SIGNOFF_OUT)/ci_early_part
	$(MAKE) tile-synth TILE_PART_VIEWS=standin TILE_STANDIN_TIMING=standin
	signoff run signoff/spmm_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE)/synth/spmm_tile.v --out $(SIGNOFF_OUT)/ci_early_tile

# every level from a clean checkout to GDS, the sign-off of each, and the
# project's own checks. Every step runs even after one has failed, so that one
# run lists every miss, and the target fails if any step did.
SIGNOFF_STEPS := \
	"$(MAKE) part-gds part-abstract" \
	"signoff run signoff/spmm_part.toml -j $(SIGNOFF_JOBS)" \
	"$(MAKE) tile-gds" \
	"signoff run signoff/spmm_tile.toml -j $(SIGNOFF_JOBS)" \
	"$(MAKE) check-scan LEVEL=spmm_part" \
	"$(MAKE) check-scan LEVEL=spmm_tile" \
	"$(MAKE) check-vt LEVEL=spmm_part" \
	"$(MAKE) check-vt LEVEL=spmm_tile" \
	"$(MAKE) check-xreset" \
	"$(MAKE) flat-timing" \
	"$(MAKE) part-check tile-check $(TILE)/final.check" \
	"python3 -m unittest tests.test_latency" \
	"$(MAKE) handoff-part handoff-tile"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if ! $$step; then echo "== failed: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "== $$failed step(s) failed"; \
	test $$failed -eq 0

# hand-off views of the partition: abstract, GDS, Liberty by corner, netlist,
# parasitics, constraints by mode and the pin order
HANDOFF := $(BUILD)/handoff

.PHONY: handoff-part handoff-tile

handoff-part: $(PART)/abstract/spmm_part.lef
	rm -rf $(HANDOFF)/spmm_part
	mkdir -p $(HANDOFF)/spmm_part
	cp $(PART)/abstract/spmm_part.lef $(PART)/abstract/spmm_part.spef $(PART)/abstract/spmm_part_*.lib $(HANDOFF)/spmm_part/
	cp $(PART)/final.gds $(HANDOFF)/spmm_part/spmm_part.gds
	cp $(PART)/final.v $(HANDOFF)/spmm_part/spmm_part.v
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/spmm_part/spmm_part.$$mode.sdc \
			$(call run_layout,flow/part/handoff_sdc.tcl,$(HANDOFF)/spmm_part/sdc_$$mode.log); \
	done
	python3 scripts/pin_order.py --lef $(PART)/abstract/spmm_part.lef --macro spmm_part --out $(HANDOFF)/spmm_part/pin_order.csv
	ls $(HANDOFF)/spmm_part

# hand-off views of the tile: assembled GDS, netlist, parasitics of each
# corner from its sign-off run, constraints by mode and the pin order
TILE_SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/spmm_tile/parasitics

handoff-tile: $(TILE)/final.gds
	rm -rf $(HANDOFF)/spmm_tile
	mkdir -p $(HANDOFF)/spmm_tile
	cp $(TILE)/final.gds $(HANDOFF)/spmm_tile/spmm_tile.gds
	cp $(TILE)/final.v $(HANDOFF)/spmm_tile/spmm_tile.v
	for corner in SS TT FF; do \
		test -f $(TILE_SIGNOFF_PARASITICS)/$$corner.spef || { echo "no $$corner parasitics of the tile: run its sign-off first"; exit 1; }; \
		cp $(TILE_SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF)/spmm_tile/spmm_tile_$$corner.spef; \
	done
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/spmm_tile/spmm_tile.$$mode.sdc \
			$(call run_layout,flow/tile/handoff_sdc.tcl,$(HANDOFF)/spmm_tile/sdc_$$mode.log); \
	done
	python3 scripts/pin_order.py --def $(TILE)/final.def --out $(HANDOFF)/spmm_tile/pin_order.csv
	ls $(HANDOFF)/spmm_tile
