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

![The routed tile spmm_tile (run tile-14)](doc/images/spmm_tile.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The partition's layout is that of run
part-12 (its product outputs give the top 72% of the period). The tile's is
that of run tile-14, step b (`runs/tile-14.rst`, section Layout of record),
built by the flow of commit `91ccf00`. Bench, coverage and mutant
figures are from the tile's sign-off run of tile-14. Power, drop and every
slack through a memory rest on the memories' typical-only views and the power
that the specification gives them, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +32.3 ps slack | part-12 sign-off |
| Hold at FF, partition | 0 ps | +10.2 ps slack | part-12 sign-off |
| Core clock, setup at SS, tile | 909 ps | +35.7 ps slack in `func` (+105.3 ps at the outputs); +27.8 ps flat across both levels | tile-14 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +5.6 ps slack (sign-off and flat) | tile-14 |
| Scan shift, setup at SS | 10 ns | +2,591.5 ps partition; +671.7 ps tile | part-12, tile-14 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 308.6 ps | tile-14 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 42.3 ps; 25.9 ps | tile-14 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-12 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.29% (VDD) and 1.28% (VSS) in `make tile-drop` fed at the bumps alone, 1.23% and 1.07% in the sign-off's drop map; the sign-off's check itself reads **4.65%** at the node from which it draws each partition's whole current | tile-14, signoff-04 |
| Partition port budgets, all four placements | hold on both sides | the product holds (top keeps 27.4 ps, partition 103.8 ps); the top overruns `acc_slot_req` of `u_part_2` by **69.5 ps** and the drain of `u_part_1` by **7.9 ps** | tile-14, `doc/budgets.rst` |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 of 34,243 nets open, 0 router violations | tile-14 sign-off |
| Tile power on the sustained workload | none | 467.7 mW at TT | tile-14 sign-off |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-14, part-12 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 1,785 gcell edges over the router's 25% reserve, by 2,329 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-14 |
| Partition cells (estimate 26,000) | none | 17,366 synthesized, 21,354 routed | part-12, `scripts/cell_kinds.py` |
| Top cells (estimate 15,000) | none | 32,688 placed: 3,300 crossbar flops, 1,887 other flops, 13,745 logic, 13,361 repair and flow buffers, 395 clock | tile-14, `scripts/cell_kinds.py` |

`make signoff` from a clean checkout of `2c2e25e` (run signoff-04, 44
minutes) rebuilt both layouts with the same DEFs as the runs of record, ended
`SIGNOFF PASS spmm_part` and `SIGNOFF OPEN spmm_tile` with the same figures,
and passed every project check: scan shift, four-state reset, Vt mix (SLVT
6.8% of the partition, 6.0% of the top's own cells, 6.6% of the tile),
floorplan checks, flat timing, `make tile-drop` and latency. Its hand-off
step failed on the committed pin order of both levels, which was that of the
earlier layouts. With the pin order written again, `make signoff` from a
clean checkout of `94d5749` (run signoff-05, 42 minutes) ended with no failed
step of fourteen, the same DEFs and figures, and `make handoff` built all 21
hand-off views (`doc/checks.rst`, section Latest results).

## Status

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-12), with every bus pin on its north edge and the product
  outputs on their new budget.
* The tile's crossbar stands in the north strip (`doc/floorplan.rst`,
  `doc/design_review.rst` rows N1 to N3), its buses on M7 over the north
  partitions, and the directory strips stand above the horizontal channel
  (rows W1 to W5). The tile routes clean (run tile-14), and its sign-off
  passes setup and hold in both modes at every corner, slew, capacitance and
  fanout, the clock checks, DRC, LVS, routing, power, the constraints and the
  function checks: 28 checks pass in run tile-14, and 29 with the lock and the
  record in the clean checkout's run (signoff-04). The flat timing across
  both levels passes, and so does `make tile-drop`.
* The product bundle's budget holds on both sides in all four placements
  since its split was taken from the tile's wires (runs part-12 and
  tile-14).

Open (`signoff/pending`), each with its cause and the attempts in
`runs/tile-14.rst`:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile` (only the drop
  check's `tool:` row open) in runs tile-14 and signoff-04.
* The sign-off's drop check injects each partition's whole current at the
  midpoints of its supply pins on its centre line, from where 74% of
  `u_part_0`'s reaches M7 through the two middle straps, and reads 4.65%
  at the partitions' pins, again with signoff 1.6d. The pending row marks
  this `tool:`, and `make tile-drop` stands in for it.
* Partition port budgets: every port group meets its flat slack, but the top
  overruns its share of `acc_slot_req` of `u_part_2` by 69.5 ps and of the
  drain of `u_part_1` by 7.9 ps, which the partition's unused share covers.
  The top's flow repairs its paths against the partitions' real views, not
  their budgets. Timing the partitions at their budgets in the top's flow
  (`TILE_BUDGET_TIMING=1`) put every group inside its share on the flow's
  extraction, but its ECO rounds did not repeat and left a slew or setup
  miss, so it stays off.
* The global route after the clock tree keeps 1,785 gcell edges over the
  router's reserve, which the detailed route closes.
* Release 1.0 (`doc/release.rst`), the layouts built by commit `94d5749`
  with the records at `5f0a574`, is made with these items open:
  under the sign-off's release bars the partition passes and the tile fails
  on the drop check's `tool:` row alone (run release-1.0).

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
| `doc/release.rst` | release 1.0: what is signed off, the figures, what is open |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
