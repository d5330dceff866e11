tile-15: the top's side of every port inside its share
======================================================

Run tile-14 left the tile signed off but for the drop check's tool row, with
the top over its share of two partition port groups in the flat timing on
the sign-off's parasitics: ``acc_slot_req`` of ``u_part_2`` by 69.5 ps and the
drain of ``u_part_1`` by 7.9 ps (*Timing budgets*, section Flat timing). The
cause was the top's flow, whose repair stops once a path meets the period
through the partitions' real views. Timing the partitions at their budgets
from placement on (run tile-14, steps c to f) had failed on two things, an
ECO route that did not repeat and a slew that the flow read lower than the
sign-off. Every build ran at four threads; flow figures are the flow's own
extraction and estimates, sign-off figures say so.

Steps
-----

a. A budget pass at the end of the ECO stage, tried first on the layout of
   release 1.0 (run tile-14, step b) from its final database. It times the
   partitions at their budgets at SS, as ``TILE_BUDGET_TIMING`` does, and
   works on every setup path that starts or ends at a partition with under
   20 ps against them. Against the budgets 45 such paths read down to
   -90.2 ps (``scan_in[1]`` of ``u_part_2``), with the slot flags of
   ``u_crossbar.u_dest_3`` and ``u_dest_2`` at -63.6 and -60.5 ps. 66
   threshold swaps (RVT to LVT to SLVT, the slowest cell of each path first,
   every wire kept) brought every path but the scan links into ``u_part_2``
   over 20 ps, and those to -26.2 ps. Sizing the cells of the four scan
   links (BUFx5 to BUFx12f, three buffers on ``scan_in[1]``) and routing the
   eight changed nets again took the worst to -2.1 ps (+0.5 ps when only the
   failing link was sized): 110 ps of wire and cells and 13 ps of skew,
   where the two partitions' 55% shares leave the link 121 ps. That is the
   wire's own need, so the scan inputs' split moved to 60% for the top (run
   part-13).
b. The extraction difference, read from both files of that layout. The two
   extractions put the same resistance and capacitance on a net, in other
   networks: the sign-off's lays a long straight wire as one resistor with
   its coupling capacitance at one end, the flow's cuts it into 48 ohm
   pieces with about 1 fF each. On ``acc_data[172]`` of ``u_part_1`` the
   sign-off's network has 1,803 ohms with 31.6 of the net's 41.0 fF behind
   it, an Elmore delay of 77.2 ps against the flow's 44.0 ps, and the slew at
   the pin read 234.2 against 162.1 ps. Over the 3,203 pins that both read
   above 150 ps, the sign-off read 0.83 to 1.44 times the flow's slew. None
   of the extraction engine's older versions changed that. A margin that
   covered 1.44 would judge slew against 222 ps everywhere. The open layout
   tool's extraction of the same DEF wrote the sign-off's file byte for byte
   but for its date, and its timer read the sign-off's worst pin to 0.01 ps,
   where the flow's timer read up to 49 ps less from that same file
   (``rebuffer1831/A``, 213.0 against 262.2 ps). So the ECO ends by reading
   slew in the open tool, and repairs each net over 320 ps there against the
   limit scaled by that net's own ratio of the two readings.
c. The ECO route's repeatability. The ECO's detailed route had a wall-time
   limit of 15 minutes a call. Under it the router stops re-routing late
   nets in the last quarter of the limit and spends the time on new starts
   while they gain, so a route went by the clock; with the same input the
   second round's route once left 5 violations and twice none (run tile-14,
   steps d and f). The limit is gone; a route now depends on its inputs and
   the thread count, which the stamp holds.
d. The tile built again on the partition of run part-13 (from synthesis, as
   its views changed). Routed setup +56.7 ps at SS, hold +5.7 ps at FF; the
   global route went over the router's reserve on 2,132 gcell edges, by
   2,866 tracks. The ECO's first round, judging slew against 288 ps, found
   645 pins over it and routed 1,376 nets again, and its route stopped after
   14.4 minutes with 66 violations, every one of them where the vertical
   channel meets the north strip (x = 190 to 194 um, y = 290 to 300 um),
   where about 500 cells stand in a box of 9 by 14 um, 74 of them BUFx12f.
   Routing the nets at the violations again made it worse (14,798
   violations at the start of the next call), and so did two variants in
   scratch runs, the new cells kept out of that mouth (41 left) and both
   (27 left). Judging slew against the cells' own 320 ps instead, the first
   round found 395 pins and routed 959 nets again, clean after about 14
   minutes; rounds 2 to 4 found 10, 1 and 0 pins. The budget pass then
   needed 4 threshold swaps on the scan link into ``u_part_2`` (-19.9 to
   +21.0 ps against the budgets), and the sign-off's reading found 6 pins
   over 320 ps (up to 345.9 ps), which 3 nets repaired against 253 ps
   cleared. Taken.
e. The same ECO stage on the same routed tile, run twice: once in a scratch
   folder beside two other ECO runs (twelve threads busy), once by ``make``
   alone. Both wrote the same ``final.def`` byte for byte (sha256
   ``015e17ec31b5...``).
f. The layout of release 1.0 built again in a worktree on the constraints of
   part-12 (``make part-gds part-abstract``, then ``make tile-gds``, with this
   run's flow otherwise). The partition's DEF came out byte for byte that of
   part-12, and the ECO's four rounds gave release 1.0's figures (476, 17, 5
   and 1 pins over 288 ps; setup -8.8, -10.3 and +19.3 ps), so the route
   without its time limit changed nothing there. Its budget pass ended with
   the scan link into ``u_part_2`` at -2.1 ps against the budgets, as in
   step a, and the sign-off's reading found no pin over 320 ps. Not taken:
   the scan link needs the split of part-13.

Layout of record
----------------

The partition of run part-13 and the tile of step d, as ``make`` builds them
from commit ``caff969`` (the ECO's rounds judging slew at 320 ps). The ECO's
rounds took 395 pins over 320 ps to 10, 1 and 0; setup +26.8 ps at SS and
hold +5.7 ps at FF at the stage's end, no pin over a limit (flow). Its budget
pass and the sign-off's reading are those of step d.

The first whole sign-off of this layout ended ``SIGNOFF FAIL spmm_tile`` on
the ``levels`` check (``spmm_part: no run of its own has judged this GDS``):
a second ``make`` had built the partition's GDS again after the partition's
sign-off, by its date and with a new time stamp inside, so the tile's
sign-off no longer found the partition's own run, gave each partition 0 mW
and passed the drop check on the top's own 36.3 mW (1.20%). The partition was
signed off again on the same DEF (``SIGNOFF PASS spmm_part``, the same
figures, run part-13) and then the tile, whole, ``-j 8 --record``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.6493 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6397 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN spmm_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
  faults, record

=============== ===================== =====================
Check           tile-14 (release 1.0) tile-15
=============== ===================== =====================
setup, SS       +35.7 ps              +40.9 ps
hold, FF        +5.6 ps               +5.4 ps
setup, shift    +671.7 ps             +654.0 ps
worst slew, SS  308.6 ps              318.7 ps
port skew, SS   25.9 ps               22.7 ps
clock slew, TT  42.3 ps               43.9 ps
drop check      4.65%, 4.64%          4.65%, 4.64% (``tool:``)
``tile-drop``   1.29%, 1.28%          1.22%, 1.49%
DRC, LVS        clean                 clean
power, TT       467.7 mW              467.9 mW
own cells       32,688                32,781
global route    1,785 edges, 2,329    2,132 edges, 2,866
                tracks over reserve   tracks over reserve
=============== ===================== =====================

The flat timing on this layout's sign-off parasitics passed (+40.2 ps,
+5.4 ps in ``func``), and ``make budget-table`` passed: every port group
inside its share on both sides in all four placements, the least margins
19.7 ps for the top (the drain) and 47.7 ps for the partition
(``prod_ready``), and every scan link, the least 21.9 ps on chain 1 from
``u_part_1`` to ``u_part_2`` (*Timing budgets*, section Flat timing). The
drop check's current file gives ``u_part_0`` 154.2 mA on VDD, 74% of it
through the two M7 straps nearest its centre line, as in run tile-14. The
tile's south pin order (the register port) came out in another order, and
``doc/handoff/spmm_tile_pin_order.csv`` was written again.

Weaknesses found
~~~~~~~~~~~~~~~~

* The tile's ECO depends on the partition more than its figures show: the
  partition of part-13 changed the top's repair so that about 500 cells
  stand at the vertical channel's north mouth, and the ECO's first round
  stalled there at 288 ps. At 320 ps it routed clean, but in about 14
  minutes against 2 for run tile-14's.
* The slew margin is now 1.3 ps at the worst pin (318.7 ps), where the ECO
  read it as the sign-off does.
* The partition's GDS is built by date and holds a time stamp, so a second
  ``make`` after a rebuild of the partition's database writes a GDS that its
  sign-off run no longer matches (the first whole sign-off of this layout).
  ``make signoff`` builds and signs off in order, so a clean checkout is not
  affected.
* ``make tile-drop`` reads 1.49% on VSS against its 1.5%, at a link register
  of ``u_part_0``'s register bus in the vertical channel.
* The sizing of the budget pass repeats its repair up to three times even
  when a try changes nothing, at a cost of a few seconds.
