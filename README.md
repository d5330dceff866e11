# kanazawa-spmm

A block-sparse INT8 matrix engine for the compute tile of a wafer-scale AI
processor, in ASAP7 at 1.1 GHz. It takes one activation per cycle from the
tile's fabric router, looks its row up in a 4,096-row directory, multiplies it
by the row's nonzero weight blocks in one of four partitions, and accumulates
4,096 INT32 column sums across a 4x4 crossbar. A drain sends the sums back to
the router. The tile `spmm_tile` holds four mirrored placements of one
hardened partition `spmm_part` (11 SRAM macros each) around a shared top with
two directory SRAMs.

![The routed partition spmm_part](doc/images/spmm_part.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/`. The
partition's sign-off figures are from the whole run of part-06 (layout of
`5329fbb`, recorded at `91a7946`), which passed again unchanged at `720b322`.
The bench figures are from that run's bench. Tile figures are placement and
global-route estimates, since the tile is not routed.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +29.0 ps slack | part-06 sign-off |
| Hold at FF, partition | 0 ps | +9.7 ps slack | part-06 sign-off |
| Scan shift, setup at SS, partition | 10 ns | +4,218 ps slack | part-06 sign-off |
| Core clock, tile (placed, ideal clocks) | 909 ps | -588 ps slack (-267 ps before the link stages) | tile-07 |
| Config clock, tile | 5 ns | not routed | open |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Randomly spread rows (no target) | none | 35.0 MACs/cycle | bench `random` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| SLVT share | at most 32% of cells | 7.9% partition (routed), 13.3% top's own cells and 9.3% whole tile (placed) | `make check-vt` at `720b322`, part-06 and tile-07 |
| Partition utilization, near-square | 54% | 53% by the floorplan's core, 127.44 um square (sign-off reads 62.1% by its rows) | part-06 |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Static IR drop, partition share | 1.0% | 0.67% (estimate) | part-06 sign-off |
| Static IR drop, top share | 1.5% | 1.27% (estimate, placed tile) | tile-05 |
| Tile global route, channel arms | no overflow | 196,942 overflowing edges, arms at 109% to 128% of their tracks | tile-07 |
| Partition cells (estimate 26,000) | none | 17,424 synthesized, 20,910 placed | part-06 |
| Top cells (estimate 15,000) | none | 17,778 synthesized, 29,715 placed with repair | tile-07 |

Power and drop rest on the memories' typical-only views and the power that the
specification gives for them, so they are estimates. So is every slack on a
path through a memory.

## Status

Closed:

* The full-size RTL of both levels (16 lanes, set from the first synthesis
  counts in `runs/lanes.rst`) passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is placed, routed and signed off: `SIGNOFF PASS spmm_part`,
  whole, in both modes (run part-06). Its hand-off views build with
  `make handoff-part`.
* The latency of all 16 pairs, the throughput on rotated rows, the scan shift
  through the partition's chains and the placed tile's chains, the four-state
  reset check and the Vt mix pass their own checks (`doc/checks.rst`).

Open:

* The tile does not route. Every channel arm between the partitions needs more
  tracks than its 12 um hold (review finding R2 fails, `doc/design_review.rst`).
  The plan's fallback does not cure it, because each crossbar source drives
  one bus to all four destinations. A change of the crossbar's structure is
  needed and has to be reviewed before it is built. A first candidate, a
  diagonal stage through the strips, was reviewed on paper and rejected; the
  review's findings and the two directions it favours are in
  `doc/design_review.rst`.
* The tile's placed timing misses by up to 588 ps. Register stages now give
  every link between the west column and a partition's control pins a cycle
  of its own, but the reset broadcast and the crossbar arbitration still cross
  the tile in one cycle, and the regions leave no free room in the arms (run
  tile-07). The first clock tree's skew is far over its bound (run tile-06).
* Because the tile is not routed, the tile's sign-off, its GDS, the flat
  timing across both levels and the tile's hand-off views are open. The first
  `make signoff` (run signoff-01) passed every step but those two: the tile's
  sign-off, whose checks after the function group cannot run without a routed
  database, and the flat timing, which has no tile parasitics and whose port
  query through a partition still has to be mended.
* RTL freeze is not declared, since the crossbar change above is still to come.
* The tile is **not signed off**. `signoff/pending` lists each of the tile's
  open checks and the flat timing, with their causes.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model and latency unit tests, the sign-off command's function
checks on the tile (bench, coverage, mutants), the partition flow through
global placement with its floorplan check and the equivalence proof of that
netlist against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds every level from a clean checkout to GDS, runs the sign-off command on
each level and then the project's own checks (`doc/checks.rst`). Each stage of
the flow is a make target (`doc/flow.rst`, `flow/tile.mk`).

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
| `doc/integration.rst` | partition boundary and the latency of every source and destination pair |
| `doc/budgets.rst` | partition port budgets for all four placements |
| `doc/floorplan.rst` | tile floorplan note: outline, placements, channel tracks, grid |
| `doc/flow.rst` | flow stages and how to run them |
| `doc/verification.rst` | the reference model, the bench runs and what each covers |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
