eco-02: the replay flag as a functional ECO on the released tile
=================================================================

Release 1.4 mends the register port's replay flag, which a config reset could
lower before the directory write that a core reset had left pending, as an ECO
on the routed tile of release 1.3 (partition run part-13, tile run tile-16;
*Functional ECO: the replay flag*). Every layout run here used four threads.
Flow figures are the flow's own extraction, sign-off figures say so.

Steps
-----

a. The bench patch (``eco/replay_bench.patch``, ``5f54e33``) adds to
   ``core_reset`` a directory write pending across a core reset whose request
   a config reset then withdraws: core resets of 6 to 16 ``clk`` cycles, and
   the config reset falling 60 to 125 ``clk`` cycles after ``rst_n`` rose in
   steps of half a ``cfg_clk`` cycle, 275 points. On release 1.3's RTL, built
   with the sign-off's simulator settings in a scratch folder, it failed at
   seeds 7, 11, 12 and 13 on 4, 5, 3 and 4 points, each with the config reset
   76.5 or 79.3 ``clk`` cycles after ``rst_n`` rose and bits 38:32 read 0.
   With the RTL patch (``eco/replay_rtl.patch``, ``38aae61``) all four seeds
   pass, with 256 to 269 writes performed and 6 to 19 withdrawn.
b. The first sweep also reported about twenty acknowledges with no request
   in every seed, on both RTLs, one or two ``cfg_clk`` edges after the config
   reset fell and the master lowered ``cfg_req``, as the interface allows
   (section Resets: a port may still complete a transfer in the two cycles
   after ``cfg_rst_n`` falls). The config monitor now accepts those. A scratch
   copy whose config half takes a request with ``cfg_req`` low still fails the
   narrowed check in ``regs``, ``core_reset`` and ``workload``.
c. The released tile in the build was that of run tile-16, and ``make
   released-check`` passed on its DEF (``c4214966...``).
d. The synthesized difference (``scripts/eco_patch.py``, 8 s): 1 changed end,
   the data pin of ``u_bridge_core.replay``; no new register; 7 cells in its
   cone (4 ``INVx1``, ``AND2x2``, ``AOI21x1``, ``AO32x1``); 5 cone inputs; 1
   released cell that only the changed end read. The patched copy's synthesis
   has 19,670 cells against the released 19,659.
e. The stage's first run stopped at the scan chains, where it divided by the
   number of new registers (``domain error: argument not in valid range``). A
   patch without new registers now leaves the chains alone (``e9fdfec``).
f. The stage on the committed flow (``make eco-final``, 59 s): 7 cells added,
   ``u_bridge_core._0664_`` swept, 15 nets with changed pins, 12 nets routed
   again; the route's first pass left 6 violations on M2 and V3 and the second
   none. Round 1 found no slew or capacitance miss, setup +24.1 ps and hold
   +7.9 ps at the flow's corners, as before the ECO; the budget pass swapped
   nothing (setup +22.5 ps against the budgets), and the slew read as the
   sign-off does found no pin over 320 ps.
g. The goals of the ECO note were written after step f had printed its
   figures (7 added, 1 removed), though derived from the synthesized
   difference and tile-16's growth factor alone.

Sign-off
--------

``signoff run signoff/spmm_tile_eco.toml -j 4 --record`` on the ECO'd tile
(36.7 minutes): 29 checks passed, and ``ir`` failed on its ``tool:`` row,
4.6494% on VDD at ``u_part_0`` and 4.6397% on VSS at ``u_part_1``, the nodes
and figures of run tile-16. The run read ``signoff/pending`` before the ECO'd
tile's row was back in it, so it ended **SIGNOFF FAIL spmm_tile_eco** and not
OPEN; run signoff-10 signs the same layout off with the row in place.

============================== ================ =================
Figure                         tile-16          eco-02
============================== ================ =================
setup at SS, ``func``          +45.4 ps         +45.4 ps
hold at FF                     +7.3 ps          +7.3 ps
setup at SS, ``shift``         +664.7 ps        +664.7 ps
worst slew at SS               319.4 ps         319.4 ps (same pin)
port skew, clock slew          40.2, 50.2 ps    40.2, 50.2 ps
power at TT                    468.0 mW         468.0 mW
top's placed cells             32,829           32,835
DRC, LVS, routing              clean            clean
``make tile-drop`` / eco-drop  1.35%, 1.20%     1.35%, 1.20%
flat timing, ``func``          +44.8, +7.3 ps   +44.8, +7.3 ps
============================== ================ =================

Frozen keeps ports, pins, pin order, outline and placement, with the swept
cell under ``except``. Its figures against the goals: 7 cells added (7 to 12),
1 removed (at most 2), none resized or moved (at most 1), 19 nets rerouted (at
most 32). Equivalence proves the ECO'd netlist against the patched copy's
synthesis. The bench's eleven runs pass in 4.0 s of simulation (``core_reset``
167,103 cycles); coverage is 100% of lines and 99.7% of branches; mutants are
caught 30 of 30 and 18 of 20 in control logic, the two survivors of release
1.3.

Project checks
--------------

All passed on the ECO'd tile: ``check-scan`` (chains of 5,120, 5,124, 5,120,
5,124 and 93 flops), ``check-xreset`` (3,371 samples in each run, on the
patched RTL), ``check-vt`` (SLVT 5.9% of the top's own 32,835 cells, 9.6% of
the tile), ``flat-timing`` (+44.8 ps setup, +7.3 ps hold, +658.3 ps in
``shift``), ``budget-table`` (the scan link from ``u_part_1`` to ``u_part_2``
at 25.1 ps), ``eco-drop`` (1.35% on VDD, 1.20% on VSS), the floorplan checks
on the routed ECO'd tile, ``released-check``, the latency test on the patched
RTL (7 cycles) and ``make handoff``, whose pin order is that of release 1.3.
