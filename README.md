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

![The routed tile spmm_tile (run tile-15)](doc/images/spmm_tile.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The partition's layout is that of run
part-13 (its product outputs give the top 72% of the period and its scan
inputs 60%). The tile's is that of run tile-15 (`runs/tile-15.rst`), built by
the flow of commit `caff969`. Bench, coverage and mutant figures are from
the tile's sign-off run of tile-15. Power, drop and every slack through a
memory rest on the memories' typical-only views and the power that the
specification gives them, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +45.5 ps slack | part-13 sign-off |
| Hold at FF, partition | 0 ps | +8.7 ps slack | part-13 sign-off |
| Core clock, setup at SS, tile | 909 ps | +40.9 ps slack in `func`; +40.2 ps flat across both levels | tile-15 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +5.4 ps slack (sign-off and flat) | tile-15 |
| Scan shift, setup at SS | 10 ns | +2,603.1 ps partition; +654.0 ps tile | part-13, tile-15 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 318.7 ps | tile-15 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 43.9 ps; 22.7 ps | tile-15 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-13 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.22% (VDD) and 1.49% (VSS) in `make tile-drop` fed at the bumps alone; the sign-off's check itself reads **4.65%** at the partitions' pins, where it injects each partition's whole current | tile-15 |
| Partition port budgets, all four placements | hold on both sides | every port group and scan link inside its share on both sides; least margins 19.7 ps (the top, drain) and 47.7 ps (the partition, `prod_ready`), 21.9 ps on the scan link from `u_part_1` to `u_part_2` | tile-15, `make budget-table` |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 nets open, 0 router violations | tile-15 sign-off |
| Tile power on the sustained workload | none | 467.9 mW at TT | tile-15 sign-off |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-15, part-13 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,132 gcell edges over the router's 25% reserve, by 2,866 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-15 |
| Partition cells (estimate 26,000) | none | 17,366 synthesized, 21,493 routed | part-13 |
| Top cells (estimate 15,000) | none | 32,781 placed: 3,300 crossbar flops, 1,887 other flops, 13,747 logic, 13,445 repair and flow buffers, 402 clock | tile-15, `scripts/cell_kinds.py` |

`make signoff` from a clean checkout of `557bb81` (run signoff-06, 56
minutes) rebuilt both layouts with the same DEFs as the runs of record, ended
`SIGNOFF PASS spmm_part` and `SIGNOFF OPEN spmm_tile` (29 passed, open: the
drop check's `tool:` row alone) with the same figures, and passed every
project check: scan shift, four-state reset, Vt mix (SLVT 11.1% of the
partition, 5.5% of the top's own cells, 9.5% of the tile), floorplan checks,
flat timing, the budget table, `make tile-drop`, latency and the 21 hand-off
views (`doc/checks.rst`, section Latest results). Run signoff-07, from a
clean checkout of `c523965`, which carries the note of release 1.1, gave the
same results in every step in 50 minutes; the later commits change only
records and documents. CI (`.ci/run`) passed on a clean clone
of `08f56cf` with an empty HOME in 7 minutes.

## Status

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-13), with every bus pin on its north edge and the product and
  scan inputs on their budgets from the tile's wires.
* The tile's crossbar stands in the north strip (`doc/floorplan.rst`,
  `doc/design_review.rst` rows N1 to N3), its buses on M7 over the north
  partitions, and the directory strips stand above the horizontal channel
  (rows W1 to W5). The tile routes clean (run tile-15), and its sign-off
  passes setup and hold in both modes at every corner, slew, capacitance and
  fanout, the clock checks, DRC, LVS, routing, power, the constraints and the
  function checks. The flat timing across both levels passes, and so does
  `make tile-drop`.
* The partition port budgets hold in all four placements: every port group
  on both sides, and every scan link between partitions, on the sign-off's
  parasitics (`make budget-table`, `doc/budgets.rst`). The tile's ECO stage
  ends with a pass that times the partitions at their budgets and speeds up
  the top's cells on every port path under 20 ps against them, and then reads
  slew as the sign-off does. Its route has no wall-time limit, so make
  rebuilds its layout exactly (run tile-15).

Open (`signoff/pending`), each with its cause:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile` (28 passed,
  only the drop check's `tool:` row open) in run tile-15.
* The sign-off's drop check injects each partition's whole current at the
  midpoints of its supply pins on its centre line, from where 74% of
  `u_part_0`'s reaches M7 through the two middle straps, and reads 4.65%
  at the partitions' pins, again with signoff 1.6d. The pending row marks
  this `tool:`, and `make tile-drop` stands in for it.
* The global route after the clock tree keeps 2,132 gcell edges over the
  router's reserve, which the detailed route closes.
* Release 1.1 (`doc/release.rst`, run release-1.1), the layouts built by
  commit `557bb81` with the records at the commit that carries its note, is
  made with these items open: under the sign-off's release bars the
  partition passes and the tile fails on the drop check's `tool:` row alone.
  Release 1.0 is the layouts of `94d5749` with the records at `5f0a574`.

## Building and testing
## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model and latency unit tests, the sign-off command's function
checks on the tile (bench, coverage, mutants), the partition flow through
global placement with its floorplan check and the equivalence proof of that
netlist against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds every level from a clean checkout to GDS, runs the sign-off command on
each level and then the project's own checks (`doc/checks.rst`). Each stage of
the flow is a make target (`doc/flow.rst`, `flow/tile.mk`). `make handoff`
builds the hand-off views of both levels from the final databases and the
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
| `doc/release.rst` | releases 1.1 and 1.0: what is signed off, the figures, what is open |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
