# kanazawa-spmm

A block-sparse INT8 matrix engine for the compute tile of a wafer-scale AI
processor, in ASAP7 at 1.1 GHz. It takes one activation per cycle from the
tile's fabric router, looks its row up in a 4,096-row directory, multiplies it
by the row's nonzero weight blocks in one of four partitions, and accumulates
4,096 INT32 column sums across a 4x4 crossbar. A drain sends the sums back to
the router. The tile `spmm_tile` holds four mirrored placements of one
hardened partition `spmm_part` (11 SRAM macros each) around a shared top with
two directory SRAMs; the crossbar stands in the north strip above the
partitions.

![The tile spmm_tile of release 1.3 (run tile-16)](doc/images/spmm_tile.png)

## Targets and results

Release 1.3 is the partition of run part-13 and the tile of run tile-16, laid
out from sources that hold release 1.2's `STALL_COUNT`, the mend of the
directory write that the register port replays after a core reset, and
`scan_en` timed in `shift` (`doc/release.rst`). Figures come from the runs
named beside them, recorded in `runs/` and, for sign-off, in
`runs/signoff.csv`. The tile's are those of run tile-16, whose layout `make`
builds from commit `d488cbf` and whose sign-off ran at `654ed1f`. Power, drop
and every slack through a memory rest on the memories' typical-only views and
the power that the specification gives them, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +45.5 ps slack | part-13 sign-off, again in tile-16 |
| Hold at FF, partition | 0 ps | +8.7 ps slack | part-13 sign-off, again in tile-16 |
| Core clock, setup at SS, tile | 909 ps | +45.4 ps slack in `func`; +44.8 ps flat across both levels | tile-16 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +7.3 ps slack (sign-off and flat) | tile-16 |
| Scan shift, setup at SS | 10 ns | +2,603.1 ps partition; +664.7 ps tile | tile-16 sign-offs |
| `scan_en` to every scan enable in `shift`, setup at SS | arrival at 2.5 ns of the 10 ns at the tile's pin, at 6 ns at the partition's | +5.05 ns tile (+6.38 ns to the `cfg_clk` chain); +3.63 ns partition | tile-16 sign-offs |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 319.4 ps | tile-16 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 50.2 ps; 40.2 ps | tile-16 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-13 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.35% (VDD) and 1.20% (VSS) in `make tile-drop` fed at the bumps alone; the sign-off's check itself reads **4.65%** at the partitions' pins, where it injects each partition's whole current | tile-16 |
| Partition port budgets, all four placements | hold on both sides | every port group and scan link inside its share on both sides; 25.1 ps on the scan link from `u_part_1` to `u_part_2` | tile-16, `make budget-table` |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 nets open, 0 router violations | tile-16 sign-off |
| Tile power on the sustained workload | none | 468.0 mW at TT | tile-16 sign-off |
| Sustained rate, rows of four blocks in rotating owner order | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks in rotating owner order | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-16, part-13 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,060 gcell edges over the router's 25% reserve, by 2,710 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-16 |
| Partition cells (estimate 26,000) | none | 17,366 synthesized, 21,493 routed | part-13 |
| Top cells (estimate 15,000) | none | 19,659 synthesized, 32,829 placed | tile-16 |

The tile's sign-off ended `SIGNOFF OPEN spmm_tile` (28 passed, open: the drop
check's `tool:` row alone), and the partition's, on its unchanged DEF,
`SIGNOFF PASS spmm_part`. Every project check passed on the tile: scan shift
(chains of 5,120, 5,124, 5,120, 5,124 and 93 flops), four-state reset, Vt mix
(SLVT 11.1% of the partition, 5.9% of the top's own cells, 9.6% of the tile),
floorplan checks, flat timing, the budget table, `make tile-drop`, latency and
the hand-off views (`runs/tile-16.rst`). CI (`.ci/run`) passed on a clean
clone of `654ed1f` in 5 minutes. A clean clone of `81ca1db` rebuilt both
layouts in 21 minutes with the same DEFs and GDS byte for byte, and `make
signoff` there then failed no step of seventeen with the same verdicts and
figures (run signoff-09, `runs/signoff-09.rst`). The release bars (`signoff
run --release`) were not run on release 1.3.

## Status

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met. The bench's `core_reset` run writes the
  directory across a core reset at seven points and fails on the RTL of
  release 1.2.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-13, signed off again in run tile-16 with `scan_en` timed in
  `shift`).
* Release 1.3's changes are in the sources and the tile is laid out from
  them. Release 1.2's functional ECO (the patches in `eco/`,
  `flow/tile_eco.mk`, `signoff/spmm_tile_eco.toml`, `doc/eco.rst`) stays in
  the tree outside the build and CI, and runs at commit `49bd370`.
* `scan_en` is timed in `shift` at both levels to every scan enable, with the
  test budget of the other test ports, and meets it.
* The partition port budgets hold in all four placements, every GDS is the
  same bytes from the same inputs, and a stage is redone only when its
  inputs' content changes.

Open (`signoff/pending`), each with its cause:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile` (28 passed, only
  the drop check's `tool:` row open) in run tile-16, as for releases 1.1 and
  1.2.
* The sign-off's drop check injects each partition's whole current at the
  midpoints of its supply pins on its centre line and reads 4.65% at the
  partitions' pins. The pending row marks this `tool:`, and `make tile-drop`
  stands in for it.
* The global route after the clock tree keeps 2,060 gcell edges over the
  router's reserve, which the detailed route closes.
* The new layout moved 151 of the tile's 178 pins by up to 18 um along their
  edges (same edges and layers); integration must take the new
  `doc/handoff/spmm_tile_pin_order.csv`.
* Releases 1.3, 1.2, 1.1 and 1.0 are described in `doc/release.rst`.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the unit tests, the sign-off command's function checks (bench,
coverage, mutants) on the tile, the partition flow through global placement
with its floorplan check and the equivalence proof of that netlist against
the RTL, and the early sign-off of both levels. `make signoff` rebuilds every
level from a clean checkout to GDS, runs the sign-off command on the
partition and on the tile and then the project's own checks
(`doc/checks.rst`). Each stage of the flow is a make target (`doc/flow.rst`,
`flow/tile.mk`). `make handoff` builds the hand-off views of both levels from
the final databases and the sign-off runs (`doc/integration.rst`). Release
1.2's functional ECO (`flow/tile_eco.mk`) is not included by the Makefile; it
runs at commit `49bd370`.

Tools needed: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The build folder is `build/`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | engine specification: data flow, units, pipeline, clocks, floorplan, power |
| `doc/interface.rst` | ports, register map, formats, resets, and every case where requests meet |
| `doc/integration.rst` | partition boundary, latency, clocks and resets, power join, drop, keep-out and the hand-off views |
| `doc/budgets.rst` | partition port budgets, with the flat timing in all four placements |
| `doc/floorplan.rst` | tile floorplan note: outline, placements, the north strip, channel tracks, grid |
| `doc/flow.rst` | flow stages and how to run them |
| `doc/verification.rst` | the reference model, the bench runs and what each covers |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/eco.rst` | the functional ECO of release 1.2, outside the build from release 1.3 (it runs at `49bd370`) |
| `doc/release.rst` | releases 1.3, 1.2, 1.1 and 1.0: what is signed off, the figures, what is open |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
