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

![The routed tile spmm_tile (run tile-11)](doc/images/spmm_tile.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The partition's layout is that of commit
`1bd7bf6` (run part-11); the tile's is that of commit `7a46dbc` (run
tile-11), whose flow rebuilt it byte for byte from the power grid on. Bench,
coverage and mutant figures are from the tile's sign-off run of tile-11.
Power, drop and every slack through a memory rest on the memories'
typical-only views and the power that the specification gives them, so they
are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +39.4 ps slack | part-11 sign-off |
| Hold at FF, partition | 0 ps | +6.6 ps slack | part-11 sign-off |
| Core clock, setup at SS, tile | 909 ps | +48.1 ps slack (sign-off); +39.4 ps flat across both levels | tile-11 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +6.3 ps slack (sign-off and flat) | tile-11 |
| Scan shift, setup at SS | 10 ns | +4,230 ps partition; +649 ps tile, on the crossing between the clocks that stays bounded at 909 ps in shift | part-11, tile-11 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | **1,047 pins over**, the worst 585 ps | tile-11 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-11 sign-off |
| Static IR drop, top share | 1.5% | **4.64%** at the partitions' pins in sign-off, which draws each partition's current from one node; **1.85%** at the clock tree's root in `make tile-drop`, with the partitions' current over their pins | tile-11 |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 opens, 0 router violations | tile-11 sign-off |
| Tile power on the sustained workload | none | 467.1 mW at TT, 430.8 of it in the partitions | tile-11 sign-off |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| SLVT share | at most 32% of cells | 8.9% partition, 9.9% of the top's own cells, 9.2% of the whole tile | `make check-vt` |
| Partition utilization, near-square | 54% | 54% by the flow on the final placement | part-11 |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-11, part-11 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 3,901 gcell edges over the router's 25% reserve, in the strip's columns under the M7 straps; the detailed route converges with none | tile-11 |
| Partition cells (estimate 26,000) | none | 17,329 synthesized, 21,226 routed | part-11, `scripts/cell_kinds.py` |
| Top cells (estimate 15,000) | none | 33,381 placed: 3,300 crossbar flops, 1,887 other flops, 13,927 logic, 13,864 repair and flow buffers, 403 clock | tile-11, `scripts/cell_kinds.py` |

## Status

The RTL is frozen at `003fc66` (`runs/rtl-freeze.rst`).

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-11), with every bus pin on its north edge.
* The tile's crossbar stands in the north strip (`doc/floorplan.rst`,
  `doc/design_review.rst` rows N1 to N3), its buses on M7 over the north
  partitions. The tile routes clean, and its sign-off passes timing in both
  modes at every corner, DRC, LVS, routing, clocks, power, the constraints
  and the function checks (run tile-11). The flat timing across both levels
  passes, and so do the scan shift, four-state reset, Vt mix, floorplan and
  latency checks.
* The partition port budgets are derived again for the north strip, with the
  flat timing's slack on each port group in each placement beside them
  (`doc/budgets.rst`). Every flat slack is positive; on the product, bundle
  and slot request groups the top overruns its 500 ps share in some
  placements and the partition's margin covers it.

Open (`signoff/pending`):

* **The tile is not signed off**: `SIGNOFF FAIL spmm_tile` in the run of
  tile-11, which read the pending rows of the layout before. Every check but
  the two below passed there on its own figures, and those rows are gone.
* Slew: 1,047 pins over their limit at SS, on the skids' head nets along the
  strip and the top's long nets round the partitions. Buffers behind the skid
  heads and half way along the long nets cure most of them on the global
  routes (`TILE_SLEW_BUFFERS=1`), but their detailed route does not converge
  yet: the route of run tile-11 was stopped after 85 minutes with 35
  violations.
* Static drop: the sign-off's drop check draws each partition's current from
  one grid node and reads 4.64% at the partitions' pins; the flow's own check
  (`make tile-drop`), with that current spread over the pins, reads under 1% there
  but 1.85% at the clock tree's root buffers beside the crossing and about
  1.7% along the north strip's bottom rows, so the top's share is missed.
* The global route after the clock tree keeps 3,901 gcell edges over the
  router's reserve, which the detailed route closes.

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
