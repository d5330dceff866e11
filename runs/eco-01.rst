eco-01: STALL_COUNT as a functional ECO on the released tile
============================================================

Release 1.2 adds ``STALL_COUNT`` and version 2 of ``ID`` to the tile of
release 1.1 (partition run part-13, tile run tile-15) as an ECO on its routed
database (*Functional ECO: STALL_COUNT*). Every layout run here used four
threads. Flow figures are the flow's own extraction, sign-off figures say so.

Steps
-----

a. The repair stage's procedures and rounds moved into files of their own
   (``flow/tile/eco_procs.tcl``, ``flow/tile/eco_repair.tcl``) so that the
   functional ECO runs the same rounds, and their comments lost the run
   history. Rebuilt from the routed tile in a copy of the build, the released
   tile's DEF came out byte for byte that of run tile-15
   (``015e17ec...``, 18.5 minutes).
b. The synthesized difference (``scripts/eco_patch.py``): 32 changed ends,
   the data pins of ``u_tile_regs.access_rdata``, 34 new registers
   (``stall_count``, ``stall_seen``, ``clear_seen``), 328 cells in their
   cones and 103 released cells that only the changed ends read. Nothing else
   differed, although the two syntheses chose other cells and thresholds
   throughout the top.
c. First trials of the stage, in a scratch folder, before the configuration's
   goals were written: the stage ran in about 80 s, and the sign-off's
   equivalence, structure and frozen checks were tried on its result. Frozen
   failed on the 125 removed cells until they stood under ``except``, and
   the figures (367 added, 125 removed, none moved, 826 nets rerouted) were
   read then, so the goals of the ECO note were derived after these figures
   had been seen, though from the synthesized difference and the released
   tile's growth factor alone.
d. Two faults of the first trials. New registers were named with bare
   brackets where the database keeps the escaped ones of the released
   registers, so the sign-off's parasitics and power did not find them
   (``instance u_tile_regs.stall_count\[19\]$_SDFFE_PP0P_:CLK not found``, 78
   nets without parasitics). A new cone cell read ``fab_in_valid`` ahead of
   its port buffer (``port_buffers`` failed). The patch now writes the
   database's names, and a port that the flow buffered is read behind its
   buffer.
e. The stage on the committed flow (``make eco-final``): round 1 found setup
   at -91.1 ps on the new counter and 6 pins over a limit, repaired them
   with 4 new cells and routed clean; round 2 read setup +18.2 ps and no
   miss. The budget pass found no port path under its margin, and the slew
   read as the sign-off does found no pin over 320 ps.

Sign-off
--------

``signoff run signoff/spmm_tile_eco.toml --record`` on the ECO'd tile, after
the partition was signed off again on its GDS without time stamps (SIGNOFF
PASS spmm_part, setup +45.5 ps, hold +8.7 ps): **SIGNOFF OPEN spmm_tile_eco**,
29 passed, open only ``ir`` on its ``tool:`` row (4.65% on VDD at
``u_part_0`` and 4.64% on VSS at ``u_part_1``, the nodes of run tile-15).

============================== ================ =================
Figure                         tile-15          eco-01
============================== ================ =================
setup at SS, ``func``          +40.9 ps         +33.6 ps
hold at FF                     +5.4 ps          +5.4 ps
worst slew at SS               318.7 ps         318.7 ps (same pin)
port skew, clock slew          22.7, 43.9 ps    22.7, 43.9 ps
power at TT                    467.9 mW         468.0 mW
top's placed cells             32,781           33,016
DRC, LVS, routing              clean            clean
``make tile-drop`` / eco-drop  1.22%, 1.49%     1.22%, 1.49%
flat timing, ``func``          +40.2, +5.4 ps   +33.5, +5.4 ps
============================== ================ =================

The worst setup path is the new counter's carry, ``stall_count[0]`` to
``stall_count[31]``. The budget table passes with the scan link from
``u_part_1`` to ``u_part_2`` at 21.9 ps, as before.

Frozen figures against the goals of the ECO note: 366 cells added (goal 362
to 612), 125 removed (at most 175), none resized, none moved (at most 34),
921 nets rerouted (at most 1,400). Frozen keeps ports, pins, pin order,
outline and placement, with the 125 swept cells under ``except``.
Equivalence proves the ECO'd netlist against the patched copy's synthesis.
On the patched copy the bench passes all eleven runs, coverage reads 100% of
lines and 99.7% of branches, and 30 of 30 and 18 of 20 mutants are caught.

The project's checks on the ECO'd tile: scan shift passes on five chains of
5,143, 5,114, 5,109, 5,114 and 93 flops (the 34 new registers in chain 0),
the Vt mix is 5.6% SLVT in the top's own cells and 9.5% in the tile, the
four-state reset passes on the copy's RTL, the twelve floorplan checks pass,
and the latency on the copy's RTL is 7 cycles for all 16 pairs.

Not checked here: the stage's result was not simulated at gate level beyond
the sign-off's own runs, and the new counter's wrap was not exercised.
