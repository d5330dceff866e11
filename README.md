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

![The ECO'd tile spmm_tile of release 1.2 (run eco-01)](doc/images/spmm_tile_eco.png)

## Targets and results

Release 1.2 is the partition of run part-13 and the tile of run tile-15 with
the register `STALL_COUNT` added as a functional ECO on its routed database
(run eco-01, `doc/eco.rst`). Figures come from the runs named beside them,
recorded in `runs/` and, for sign-off, in `runs/signoff.csv`; the ECO'd
tile's are those of run eco-01 (commit `92af531`), which `make signoff` from a
clean checkout of `7577618` repeated (run signoff-08). Power, drop and every
slack through a memory rest on the memories' typical-only views and the power
that the specification gives them, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +45.5 ps slack | part-13 sign-off |
| Hold at FF, partition | 0 ps | +8.7 ps slack | part-13 sign-off |
| Core clock, setup at SS, tile | 909 ps | +33.6 ps slack in `func` (the new counter's carry); +33.5 ps flat across both levels | eco-01 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +5.4 ps slack (sign-off and flat) | eco-01 |
| Scan shift, setup at SS | 10 ns | +2,603.1 ps partition; +653.9 ps tile | part-13, eco-01 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 318.7 ps | eco-01 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 43.9 ps; 22.7 ps | eco-01 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-13 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.22% (VDD) and 1.49% (VSS) in `make eco-drop` fed at the bumps alone; the sign-off's check itself reads **4.65%** at the partitions' pins, where it injects each partition's whole current | eco-01 |
| Partition port budgets, all four placements | hold on both sides | every port group and scan link inside its share on both sides; 21.9 ps on the scan link from `u_part_1` to `u_part_2` | eco-01, `make budget-table` |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 nets open, 0 router violations | eco-01 sign-off |
| ECO's frozen figures | goals of `doc/eco.rst` | 366 cells added, 125 removed, none moved, 921 nets rerouted; ports, pins, pin order, outline and placement kept | eco-01 sign-off |
| Tile power on the sustained workload | none | 468.0 mW at TT | eco-01 sign-off |
| Sustained rate, rows of four blocks in rotating owner order | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks in rotating owner order | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` on the ECO's RTL |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | eco-01, part-13 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,132 gcell edges over the router's 25% reserve, by 2,866 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-15 |
| Partition cells (estimate 26,000) | none | 17,366 synthesized, 21,493 routed | part-13 |
| Top cells (estimate 15,000) | none | 33,016 placed (32,781 released) | eco-01 |

`make signoff` from a clean checkout of `7577618` (run signoff-08, 51
minutes, `runs/signoff-08.rst`) failed no step of seventeen. It rebuilt the
partition with run part-13's DEF and the released tile with run tile-15's,
byte for byte, then the ECO with run eco-01's DEF, and ended `SIGNOFF PASS
spmm_part` (29 passed) and `SIGNOFF OPEN spmm_tile_eco` (30 passed, open: the
drop check's `tool:` row alone) with the figures above. Every project check
passed on the ECO'd tile: scan shift (chains of 5,143, 5,114, 5,109, 5,114 and
93 flops), four-state reset, Vt mix (SLVT 11.1% of the partition, 5.6% of the
top's own cells, 9.5% of the tile), floorplan checks, flat timing, the budget
table, `make eco-drop`, latency on the ECO's RTL and the 21 hand-off views
(`doc/checks.rst`, section Latest results). A second make of every layout
straight after ran no tool. CI (`.ci/run`) passed on a clean clone of
`7577618` with an empty HOME in 8 minutes.

## Status

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met, for the released sources and for the
  ECO's patched copy.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-13, and again on its GDS without time stamps).
* Release 1.2's change, `STALL_COUNT` and version 2 of `ID`
  (`doc/interface.rst`), is an ECO on the released tile: the released RTL,
  bench and scripts stay as they are, the change is patches in `eco/`, and
  the ECO'd tile has its own sign-off configuration with a frozen start and
  goals. Make rebuilds the released tile byte for byte (run tile-15) before
  the ECO. The ECO'd tile passes every check that release 1.1's tile passed,
  with equivalence against the patched copy's synthesis, frozen and the goals
  added.
* The partition port budgets hold in all four placements, every GDS is the
  same bytes from the same inputs, and a stage is redone only when its
  inputs' content changes.

Open (`signoff/pending`), each with its cause:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile_eco` (29 passed,
  only the drop check's `tool:` row open) in run eco-01, as
  `SIGNOFF OPEN spmm_tile` was for release 1.1.
* The sign-off's drop check injects each partition's whole current at the
  midpoints of its supply pins on its centre line and reads 4.65% at the
  partitions' pins. The pending rows mark this `tool:`, and `make eco-drop`
  stands in for it.
* The global route after the clock tree keeps 2,132 gcell edges over the
  router's reserve, which the detailed route closes.
* Releases 1.2, 1.1 and 1.0 are described in `doc/release.rst`.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the unit tests, the sign-off command's function checks (bench,
coverage, mutants) on the released tile and on the ECO's patched copy, the
partition flow through global placement with its floorplan check and the
equivalence proof of that netlist against the RTL, and the early sign-off of
both levels. `make signoff` rebuilds every level from a clean checkout to GDS,
the released tile and then its ECO, runs the sign-off command on the
partition and on the ECO'd tile and then the project's own checks
(`doc/checks.rst`). Each stage of the flow is a make target (`doc/flow.rst`,
`flow/tile.mk`, `flow/tile_eco.mk`). `make handoff` builds the hand-off views
of the partition and of the ECO'd tile from the final databases and the
sign-off runs (`doc/integration.rst`).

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
| `doc/eco.rst` | the functional ECO of release 1.2: patches, stage and its targets |
| `doc/release.rst` | releases 1.2, 1.1 and 1.0: what is signed off, the figures, what is open |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
