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

![The ECO'd tile spmm_tile of release 1.4 (run eco-02)](doc/images/spmm_tile_eco.png)

## Targets and results

Release 1.4 is the partition of run part-13 and the tile of release 1.3
(run tile-16) with the register port's replay flag mended as a functional ECO
on its routed database (run eco-02, `doc/eco.rst`). The released sources in
`rtl/`, `tb/`, `model/` and `tests/cases/` are those of release 1.3, which
hold release 1.2's `STALL_COUNT`, the first mend of the directory write that
the register port replays after a core reset, and `scan_en` timed in `shift`;
make applies release 1.4's patches in `eco/` to a copy (`doc/release.rst`).
Figures come from the runs named beside them, recorded in `runs/` and, for
sign-off, in `runs/signoff.csv`. The tile's are those of run eco-02, whose
layout `make` builds from commit `1d0a1a4` and whose sign-off and project
checks ran at `5471138`; run tile-16's layout, the ECO's start, is built from
`d488cbf` on. Power, drop and every slack through a memory rest on the
memories' typical-only views and the power that the specification gives
them, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, partition | 909 ps | +45.5 ps slack | part-13 sign-off, again in tile-16 |
| Hold at FF, partition | 0 ps | +8.7 ps slack | part-13 sign-off, again in tile-16 |
| Core clock, setup at SS, tile | 909 ps | +45.4 ps slack in `func`; +44.8 ps flat across both levels | eco-02 sign-off, `make flat-timing` |
| Hold at FF, tile | 0 ps | +7.3 ps slack (sign-off and flat) | eco-02 |
| Scan shift, setup at SS | 10 ns | +2,603.1 ps partition; +664.7 ps tile | tile-16 partition sign-off; eco-02 |
| `scan_en` to every scan enable in `shift`, setup at SS | arrival at 2.5 ns of the 10 ns at the tile's pin, at 6 ns at the partition's | +5.05 ns tile (+6.38 ns to the `cfg_clk` chain); +3.63 ns partition | tile-16 sign-offs |
| Slew at SS, tile | 320 ps (Liberty) | 0 pins over, the worst 319.4 ps | eco-02 sign-off |
| Clock slew at TT and port skew, tile | 60 ps; 45.45 ps | 50.2 ps; 40.2 ps | eco-02 sign-off |
| Static IR drop, partition share | 1.0% | 0.67% | part-13 sign-off |
| Static IR drop, top share | 1.5% | the top's own cells 1.35% (VDD) and 1.20% (VSS) in `make eco-drop` fed at the bumps alone; the sign-off's check itself reads **4.65%** at the partitions' pins, where it injects each partition's whole current | eco-02 |
| Partition port budgets, all four placements | hold on both sides | every port group and scan link inside its share on both sides; 25.1 ps on the scan link from `u_part_1` to `u_part_2` | eco-02, `make budget-table` |
| Tile DRC, LVS, routing | clean | 0 judged DRC markers, 0 router violations, LVS and routing checks passed | eco-02 sign-off |
| Tile power on the sustained workload | none | 468.0 mW at TT | eco-02 sign-off |
| Sustained rate, rows of four blocks in rotating owner order | 64 MACs/cycle | 64.0 | bench `workload` |
| Sustained rate, rows of five and eight blocks in rotating owner order | 64 MACs/cycle | 64.0 and 64.0 | bench `rows5`, `rows8` |
| Whole-vector rate with the drain (no target) | none | 42.5 MACs/cycle | bench `workload` |
| Product to accumulator latency, all 16 pairs and 8 banks | at most 9, equal | 7 cycles, equal | `tests/test_latency.py` on the patched RTL |
| Outline | 107,795 um2 tile, 17,361 um2 partition | 107,794 and 17,361 um2 | tile-16, part-13 sign-off |
| Channel width | at most 12 um | 11.976 um | `make tile-check` |
| Global route after the tree and repair | no overflow | 2,060 gcell edges over the router's 25% reserve, by 2,710 tracks, none short of its free tracks; the detailed route and every ECO round converge with no violation | tile-16 |
| Partition cells (estimate 26,000) | none | 17,366 synthesized, 21,493 routed | part-13 |
| Top cells (estimate 15,000) | none | 19,670 synthesized, 32,835 placed | eco-02 |
| ECO: cells added, removed, moved; nets rerouted | goals 7 to 12, at most 2, at most 1; at most 32 (`doc/eco.rst`) | 7, 1, 0; 19 | eco-02 sign-off (frozen) |

The ECO'd tile's sign-off in run eco-02 passed 29 checks and failed only the
drop check, on its `tool:` row; that run read `signoff/pending` before the
ECO'd tile's row was back in it, so it ended `SIGNOFF FAIL spmm_tile_eco` and
not `OPEN`. The partition's, on its unchanged DEF, is `SIGNOFF PASS
spmm_part` (runs tile-16 and signoff-10). Every project check passed on the ECO'd tile: scan
shift (chains of 5,120, 5,124, 5,120, 5,124 and 93 flops), four-state reset,
Vt mix (SLVT 11.1% of the partition, 5.9% of the top's own cells, 9.6% of the
tile), floorplan checks, flat timing, the budget table, `make eco-drop`,
`make released-check`, latency and the hand-off views, whose pin order is
that of release 1.3 (`runs/eco-02.rst`). A clean clone of `5471138` with an
empty build folder ran `make signoff` alone in 46 minutes: it rebuilt the
partition, the released tile and the ECO'd tile with the same DEFs and GDS
byte for byte, and failed no step of seventeen, ending `SIGNOFF PASS
spmm_part` and `SIGNOFF OPEN spmm_tile_eco` (29 passed, open: the drop check's
`tool:` row alone) with run eco-02's figures (run signoff-10). Under the
release bars the partition passes and the ECO'd tile fails on that drop check
alone (run release-1.4). CI (`.ci/run`, with an empty HOME) passed on a
clean clone of `314eb2b` in 8 minutes 20 seconds, with the function checks of
both the released sources and the ECO's patched copy.

## Status

Closed:

* The full-size RTL of both levels passes the tile bench in every run, with
  coverage and the mutant bars met. The bench's `core_reset` run writes the
  directory across a core reset at seven points, which fails on the RTL of
  release 1.2, and in release 1.4's bench patch cuts the replayed write with a
  config reset at 275 points, which fails on the RTL of release 1.3.
* `spmm_part` is signed off: `SIGNOFF PASS spmm_part`, whole, both modes
  (run part-13, signed off again in run tile-16 with `scan_en` timed in
  `shift`).
* Release 1.4's mend of the replay flag is made as a functional ECO on the
  routed tile of release 1.3, which keeps its ports, pins, pin order, outline
  and every other cell (`make eco-final`, `flow/tile_eco.mk`). Release 1.2's
  patches in `eco/` (`stall_count_*.patch`) stay in the tree outside the
  build and CI, and run, with the stages of that time, at commit `49bd370`.
* `scan_en` is timed in `shift` at both levels to every scan enable, with the
  test budget of the other test ports, and meets it.
* The partition port budgets hold in all four placements, every GDS is the
  same bytes from the same inputs, and a stage is redone only when its
  inputs' content changes.

Open (`signoff/pending`), each with its cause:

* **The tile is not signed off**: `SIGNOFF OPEN spmm_tile_eco` (29 passed,
  only the drop check's `tool:` row open) in run signoff-10, as for releases
  1.1 to 1.3.
* The sign-off's drop check injects each partition's whole current at the
  midpoints of its supply pins on its centre line and reads 4.65% at the
  partitions' pins. The pending row marks this `tool:`, and `make eco-drop`
  stands in for it.
* The global route of run tile-16 after the clock tree keeps 2,060 gcell
  edges over the router's reserve, which the detailed route closes.
* Release 1.3's layout moved 151 of the tile's 178 pins by up to 18 um along
  their edges from release 1.2 (same edges and layers); release 1.4 keeps
  them, and integration takes `doc/handoff/spmm_tile_pin_order.csv`.
* Releases 1.4, 1.3, 1.2, 1.1 and 1.0 are described in `doc/release.rst`.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the unit tests, the sign-off command's function checks (bench,
coverage, mutants) on the tile, the partition flow through global placement
with its floorplan check and the equivalence proof of that netlist against
the RTL, and the early sign-off of both levels; it also runs the function
checks on the ECO's patched copy. `make signoff` rebuilds every level from a
clean checkout to GDS, the released tile of release 1.3 and then its ECO,
runs the sign-off command on the partition and on the ECO'd tile and then the
project's own checks (`doc/checks.rst`). Each stage of the flow is a make
target (`doc/flow.rst`, `flow/tile.mk`, `flow/tile_eco.mk`). `make handoff`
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
| `doc/eco.rst` | the functional ECO of release 1.4 on the routed tile of release 1.3 |
| `doc/release.rst` | releases 1.4, 1.3, 1.2, 1.1 and 1.0: what is signed off, the figures, what is open |
| `runs/` | run table (`runs.csv`), run records, sign-off figures (`signoff.csv`) |
