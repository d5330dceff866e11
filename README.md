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

![The routed tile spmm_tile (run tile-13)](doc/images/spmm_tile.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The partition's layout is that of commit
`1bd7bf6` (run part-11), built again and signed off again with the same
figures in run tile-13. The tile's is that of commit `7b79fd0` (run tile-13),
built by its flow (`runs/tile-13.rst`, section Layout of record). Bench, coverage and mutant figures are from the tile's sign-off run
of tile-13. Power, drop and every slack through a memory rest on the memories'
typical-only views and the power that the specification gives them, so they
are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +39.4 ps slack | part-11 sign-off |
| Hold at FF, partition | 0 ps | +6.6 ps slack | part-11 sign-off |
| Core clock, setup at SS, tile | 909 ps | +27.1 ps slack in `func` (+104.7 ps at the outputs); +29.1 ps flat across both levels | tile-13 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +7.1 ps slack (sign-off and flat) | tile-13 |
| Scan shift, setup at SS | 10 ns | +4,230 ps partition; +657.8 ps tile | part-11, tile-13 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 317.5 ps (220 over in tile-12, 1,047 in tile-11) | tile-13 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 43.9 ps; 25.2 ps | tile-13 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-11 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.23% (VDD) and 1.18% (VSS) in the sign-off's drop map, 1.22% and 1.28% in `make tile-drop` fed at the bumps alone; the sign-off's check itself reads **4.64%** at the node from which it draws each partition's whole current | tile-13 |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 of 34,653 nets open, 0 router violations | tile-13 sign-off |
| Tile power on the sustained workload | none | 467.1 mW at TT | tile-13 sign-off |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-13, part-11 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,570 gcell edges over the router's 25% reserve, by 3,031 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-13 |
| Partition cells (estimate 26,000) | none | 17,329 synthesized, 21,226 routed | part-11, `scripts/cell_kinds.py` |
| Top cells (estimate 15,000) | none | 33,097 placed: 3,300 crossbar flops, 1,887 other flops, 13,955 logic, 13,547 repair and flow buffers, 408 clock | tile-13, `scripts/cell_kinds.py` |

`make signoff` from a clean checkout of `8cf119e` (run signoff-03, 48
minutes) rebuilt both layouts with the same DEFs as the runs of record, ended
`SIGNOFF PASS spmm_part` and `SIGNOFF OPEN spmm_tile` with the same figures,
and passed every project check: scan shift, four-state reset, Vt mix (SLVT
8.9% of the partition, 4.4% of the top's own cells, 7.7% of the tile),
floorplan checks, flat timing, `make tile-drop`, latency and the hand-off
(`doc/checks.rst`, section Latest results).

## Status

The RTL is frozen at `003fc66` (`runs/rtl-freeze.rst`).

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-11, and again in run tile-13), with every bus pin on its north
  edge.
* The tile's crossbar stands in the north strip (`doc/floorplan.rst`,
  `doc/design_review.rst` rows N1 to N3), its buses on M7 over the north
  partitions, and the directory strips stand above the horizontal channel
  (rows W1 to W5). The tile routes clean (run tile-13), and its sign-off
  passes setup and hold in both modes at every corner, slew, capacitance and
  fanout, the clock checks, DRC, LVS, routing, power, the constraints and the
  function checks: 27 checks pass. `make tile-drop` passes, and so does the
  flat timing across both levels.
* `make signoff` from a clean checkout ends with no failed step (run
  signoff-03), and `make handoff` builds every hand-off view of both levels
  from those layouts and sign-off runs.

Open (`signoff/pending`), each with its cause and next step in
`runs/tile-13.rst`:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile` (27 checks pass;
  open: only the drop check's `tool:` row) in run tile-13.
* The sign-off's drop check draws each partition's whole current from the
  one grid node nearest its centre and reads 4.64% there, again with
  signoff 1.6d. The pending row marks this `tool:`, and `make tile-drop`
  stands in for it.
* Partition port budgets (`doc/budgets.rst`, with the flat timing of this
  layout): every port group meets its flat slack (the least +29.1 ps of
  setup, on the product of `u_part_3`, and +10.4 ps of hold), but the top
  overruns its 500 ps share on the product by up to 149.8 ps, which the
  partition's unused share covers. The partitions' registers are clocked
  late (their mean late arrival is 478 to 504 ps at SS), and no split of
  the period holds on both sides; the budgets are not split again.
* The global route after the clock tree keeps 2,570 gcell edges over the
  router's reserve, which the detailed route closes.
* Release 1.0 is not made, since the tile is not signed off. The budget and
  global-route items above stand as the project's own rows in
  `signoff/pending`.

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
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
