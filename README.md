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

Figures come from the runs named beside them, recorded in `runs/`. The last
`make signoff` (run signoff-02) rebuilt both levels from a clean checkout of
`95f5bf0` and gave the same routed layouts, byte for byte, as the runs below.
The partition's sign-off figures are from the whole run part-09 (recorded in
`runs/signoff.csv` at `8add7d2`), which signoff-02 matched within the record's
2%. Bench, coverage and mutant figures are from the function run at `003fc66`.
Tile figures are from run tile-08, on the partition's abstract and the
memories' typical-only views, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +9.0 ps slack | part-09 sign-off |
| Hold at FF, partition | 0 ps | +9.1 ps slack | part-09 sign-off |
| Scan shift, setup at SS, partition | 10 ns | +4,191 ps slack | part-09 sign-off |
| Core clock, tile, routed | 909 ps | not judged by sign-off (its extraction of the open route cannot be read back); -130.3 ps setup at SS and -54.2 ps hold at FF on the flow's own extraction (estimate) | tile-08 |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Randomly spread rows (no target) | none | 35.0 MACs/cycle | bench `random` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| Coverage at the tile | 90% lines and branches | 100% lines, 99.7% branches | function run |
| SLVT share | at most 32% of cells | 8.0% partition, 16.2% of the top's own cells, 10.4% of the whole tile (routed) | `make check-vt` |
| Partition utilization, near-square | 54% | 54% by the flow on the final placement, 127.44 um square core (sign-off reads 62.4% by its rows) | part-07, part-09 |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Static IR drop, partition share | 1.0% | 0.67% (estimate) | part-09 sign-off |
| Static IR drop, top share | 1.5% | 20.9% on VDD at the east arm's mouth (placed tile, default activity, estimate); not judged by sign-off | tile-08 |
| Tile global route, channel arms | no overflow | 122,171 overflowing tracks; peak arm demand 707, 704, 951 and 842 wires against 757, 757, 706 and 706 | tile-08 |
| Partition cells (estimate 26,000) | none | 17,424 synthesized, 21,328 routed | part-09 |
| Top cells (estimate 15,000) | none | 32,062 placed with repair and loops | tile-08 |

Power and drop rest on the memories' typical-only views and the power that the
specification gives for them, so they are estimates. So is every slack on a
path through a memory.

## Status

The RTL is frozen at `003fc66` (`runs/rtl-freeze.rst`).

Closed:

* The full-size RTL of both levels (16 lanes, set from the first synthesis
  counts in `runs/lanes.rst`) passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is placed, routed and signed off: `SIGNOFF PASS spmm_part`,
  whole, in both modes (run part-09). Its bus pins are split by lane between
  its two crossbar edges (run part-07).
* The tile is carried to a merged GDS with the partition's GDS in its four
  placements (`make tile-gds`), with a clock tree built by the flow under six
  taps that holds the port registers within 62 ps before routing. `make
  signoff` rebuilds both levels from a clean checkout to the same layouts.
* Both levels' hand-off views build with `make handoff` into
  `build/handoff/`, with a manifest of every file and the commit it came from
  (*Integration notes*, section Hand-off views). The tile's views come from
  its open layout.
* The latency of all 16 pairs, the throughput on rotated rows, the scan shift
  through every chain of both routed levels, the four-state reset check and
  the Vt mix pass their own checks (`doc/checks.rst`).

Open:

* The tile does not route clean. The crossbar was split by lane between the
  two channels and the far branches of the inner bits looped over the
  partitions through the strips (`doc/design_review.rst`, rows D1 to D4, run
  tile-08). That brought the arms from 109%-128% of their tracks to 86%-109%
  of them in the global route from placement, but after the clock tree and
  repair the horizontal arms again need up to 135%, because repair buffers
  find no room beside their drivers in the full arms. The detailed route is
  kept after its first pass and leaves 91,372 violations.
* The tile misses timing: -130 ps of setup at SS and -54 ps of hold at FF on
  the flow's extraction of that route, most of the setup on the crossbar's
  loop paths. The sign-off's timing, power and drop checks and the flat
  timing across both levels could not judge it, because the route leaves nets
  open. The first drop analysis of this layout, on the placed tile, reaches
  20.9% at the east arm's mouth, where the repair buffers pile up (estimate).
* The tile is **not signed off**. The last `make signoff` (run signoff-02)
  ended with `SIGNOFF PASS spmm_part` and `SIGNOFF OPEN spmm_tile`: the tile
  passed the function, equivalence, structure, crossings, placement, grid,
  macro and levels checks and the gate-level simulation of the routed
  netlist, while routing, LVS, DRC and every check that reads its parasitics
  fail. `signoff/pending` lists each with its figure and cause, and the flat
  timing, the one project check of that run that failed.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model and latency unit tests, the sign-off command's function
checks on the tile (bench, coverage, mutants), the partition flow through
global placement with its floorplan check and the equivalence proof of that
netlist against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds every level from a clean checkout to GDS, runs the sign-off command on
each level and then the project's own checks (`doc/checks.rst`), in about 70
minutes on 8 threads (run signoff-02). Each stage of the flow is a make target
(`doc/flow.rst`, `flow/tile.mk`). A picture of the routed tile is in
`doc/images/spmm_tile.png`.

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
| `doc/integration.rst` | partition boundary, latency, clocks and resets, power join, keep-out and the hand-off views |
| `doc/budgets.rst` | partition port budgets for all four placements |
| `doc/floorplan.rst` | tile floorplan note: outline, placements, channel tracks, grid |
| `doc/flow.rst` | flow stages and how to run them |
| `doc/verification.rst` | the reference model, the bench runs and what each covers |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
