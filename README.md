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

![The routed tile spmm_tile (run tile-12)](doc/images/spmm_tile.png)

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The partition's layout is that of commit
`1bd7bf6` (run part-11). The tile's is that of commit `e5909dc` (run
tile-12), built by its flow from the clock tree on, on the stages before that
of the same flow files (`runs/tile-12.rst`, section Layout of record). Bench,
coverage and mutant figures are from the tile's sign-off run of tile-12.
Power, drop and every slack through a memory rest on the memories'
typical-only views and the power that the specification gives them, so they
are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +39.4 ps slack | part-11 sign-off |
| Hold at FF, partition | 0 ps | +6.6 ps slack | part-11 sign-off |
| Core clock, setup at SS, tile | 909 ps | **-8.1 ps** on one output, `scan_out[1]` in `func`, all else met (sign-off); +39.4 ps flat across both levels | tile-12 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +5.1 ps slack (sign-off and flat) | tile-12 |
| Scan shift, setup at SS | 10 ns | +4,230 ps partition; +658.6 ps tile | part-11, tile-12 sign-off |
| Slew at SS, tile | 320 ps (Liberty) | **220 pins over** (1,047 in tile-11), the worst 613 ps | tile-12 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | **16 clock pins over 60 ps** (the worst 146.7 ps); **49.3 ps** of skew on one port register | tile-12 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-11 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.20% (VDD) and 1.27% (VSS) in the sign-off's drop map (1.85% in tile-11), 1.46% on VDD and **1.59%** on VSS at the south arm's leaves in `make tile-drop`; the sign-off's check itself reads **4.64%** at the node from which it draws each partition's whole current | tile-12 |
| Tile DRC, LVS, routing | clean | 0 markers of 258 rules, 0 shorts, 0 of 35,184 nets open, 0 router violations | tile-12 sign-off |
| Tile power on the sustained workload | none | 467.3 mW at TT, 430.8 mW of it in the four partitions | tile-12 sign-off |
| Sustained rate, rows of four blocks | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` |
| SLVT share | at most 32% of cells | 8.9% partition, 5.2% of the top's own cells, 7.9% of the whole tile | `make check-vt` |
| Partition utilization, near-square | 54% | 54% by the flow on the final placement | part-11 |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-12, part-11 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,378 gcell edges over the router's 25% reserve (3,901 in tile-11), none short of its free tracks; the detailed route converges with no violation | tile-12 |
| Partition cells (estimate 26,000) | none | 17,329 synthesized, 21,226 routed | part-11, `scripts/cell_kinds.py` |
| Top cells (estimate 15,000) | none | 33,628 placed: 3,300 crossbar flops, 1,887 other flops, 13,953 logic, 14,081 repair and flow buffers (1,048 behind the skid heads), 407 clock | tile-12, `scripts/cell_kinds.py` |

## Status

The RTL is frozen at `003fc66` (`runs/rtl-freeze.rst`).

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-11), with every bus pin on its north edge.
* The tile's crossbar stands in the north strip (`doc/floorplan.rst`,
  `doc/design_review.rst` rows N1 to N3), its buses on M7 over the north
  partitions. The tile routes clean (run tile-12): its sign-off passes hold
  in both modes at every corner, setup in `shift`, DRC, LVS, routing, power,
  the constraints and the function checks. The flat timing across both levels passes
  (+39.4 ps of setup, +5.1 ps of hold), and so do the scan shift, four-state
  reset, Vt mix, floorplan and latency checks. `make handoff` builds every
  hand-off view of both levels from these layouts and sign-off runs.
* The partition port budgets are derived for the north strip, with the flat
  timing's slack on each port group in each placement beside them
  (`doc/budgets.rst`, on the layout of run tile-10). On the product, bundle
  and slot request groups the top overruns its 500 ps share in some
  placements and the partition's margin covers it.

Open (`signoff/pending`), each with its cause and next step in
`runs/tile-12.rst`:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile` (25 checks pass; open: slew, setup at one output, clocks, and the drop check's `tool:` row) in the run of tile-12.
* Slew: 220 pins over their limit at SS (1,047 in tile-11). Buffers behind the
  skid heads cured the head nets. The rest are the top's long nets between
  the west column and the array, which all turn into the horizontal channel
  at its west mouth. The ECO stage on the routed tile (`flow/tile/eco.tcl`)
  repairs them on the extracted wires, but its detailed route stalls at that
  mouth, so the flow keeps the routed tile (`TILE_ECO=0`). Leaving those nets
  out of the repair closed its route and cut the misses to 143.
* Setup: -8.1 ps on one path, from the last flop of scan chain 1 to
  `scan_out[1]` in `func`. The flow's build mode drops setup to the scan
  outputs, so no stage repaired it. On the flow's own extraction in `func`,
  the repair cures it by resizing two cells.
* Clocks: 16 clock pins over the 60 ps slew limit at TT, and 49.3 ps of port
  skew on one port register against 45.45 ps. Both come from moving the
  leaf buffers onto the rails' feeds, up to 12 um.
* Static drop, the top's own share. The strip's clock leaves are now split by
  height, and every clock buffer stands between a VDD and a VSS feed of its
  own. The sign-off's drop map reads 1.20% on VDD and 1.27% on VSS at the
  top's own cells (1.85% on VDD in tile-11, there and in `make tile-drop`
  alike). `make tile-drop` feeds the
  grid at the bumps alone and reads 1.46% on VDD, but **1.59%** on VSS where
  the south arm's leaves meet the register links' flops.
* The sign-off's drop check draws each partition's whole current from the
  one grid node nearest its centre and reads 4.64% there. The pending row
  marks this `tool:`, and `make tile-drop` stands in for it (6.0 mV at the
  partitions' pins).
* The global route after the clock tree keeps 2,378 gcell edges over the
  router's reserve, which the detailed route closes.
* `make signoff` from a clean checkout was not run with this flow. Release
  1.0 is not made, since the tile is not signed off.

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
