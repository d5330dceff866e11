tile-16: the tile of release 1.3, laid out from the merged sources
==================================================================

Release 1.3 mends the directory write that the register port replays after a
core reset, times ``scan_en`` in ``shift`` at both levels, and sets the tile's
setup repair margin to 20 ps. Release 1.2's ``STALL_COUNT`` stood in patches
that a functional ECO laid onto the routed tile of run tile-15. The sources now
hold it, and the tile is laid out anew from them on the partition of run
part-13, whose routed DEF the unchanged build mode gives again byte for byte
(``173acd43c08f``). Every build ran at four threads. Flow figures are the
flow's own extraction and estimates, and sign-off figures say so.

Steps
-----

a. The first build on the new sources and the 20 ps margin. At the route
   stage, repair on the global routes started from -165.7 ps and accepted a
   buffering pass, 1,757 buffers for the crossbar's accumulator paths. The
   global route then left 1,012 gcell edges short of free tracks, up to 383%
   near (293.0, 288.4) um at ``u_part_3``'s product pins, and the detailed
   route rested after two starts with 8,939 violations. Stopped.
b. The cause, in two worktrees. The same sources with the old 5 ps margin
   inserted 1,740 buffers at the same step, left 86 edges short (144% near
   (182.4, 290.7) um) and rested at 6,031 violations, so the margin was not
   the cause. Release 1.2's sources at ``49bd370`` rebuilt run tile-15: the
   repair's buffering pass was taken back there, sizing alone reached
   +24.4 ps, the global route kept 2,132 edges over the reserve with none
   short, and the detailed route converged (+56.7 ps, as recorded).
c. The route stage repairs setup by sizing and threshold swaps alone
   (``e85738c``). The global route then read +39.4 ps with 2,060 edges over
   the reserve and none short, and the detailed route converged (setup
   +55.8 ps at SS, hold +8.0 ps at FF).
d. The ECO stage's rounds found 364, 12, 2 and 3 pins over 320 ps and the
   stage failed after its fourth. Each round's reroute moved its neighbours'
   wires, and the last misses stood under 0.4 ps over the limit on other
   nets each time. A 3% slew margin on the repaired nets gave the same
   counts and was not taken. With six rounds (``45c5ea0``) the fifth found
   none. The budget pass swapped 10 cells (-56.2 ps to 22.5 ps against the
   budgets), and the sign-off's reading found 5 pins over 320 ps, which it
   repaired.
e. A preview sign-off of that layout (slack, clocks, constraints) failed
   two checks. In ``shift``, ``scan_en`` reached the 93 flops of chain 4 as a
   crossing from ``clk``, bounded to 909 ps (-2.99 ns). The constraints now
   give it the test budget on ``cfg_clk`` too and bound its arrival on the
   other clock to one shift period (``4f2c799``). A false path there had
   failed the crossings check instead. The clock slew at TT read 85.1 ps on
   16 pins: two tile registers on the south strip's top row stood inside the
   1 um margin of the array, so the clock tree put them on the south arm's
   leaf 103 and 114 um away.
f. Moving those registers to the south strip's tree in the clock tree stage
   (``8cccddf``) changed the whole layout downstream. It routed (+33.8 ps,
   2,412 edges over the reserve), but the ECO stage's first detailed route
   stopped at the mouth of the vertical channel under the north strip
   (x = 190 to 194 um, y = 290 to 299 um) with 10 violations. Two further
   calls of the router kept the 10, and rerouting the nets near them raised
   them to 286, as in run tile-15. Reverted (``0d5e7c4``).
g. The ECO stage instead hangs a register more than 80 um from its leaf on
   the nearest leaf after its rounds, with only the two leaves' nets routed
   again (``d488cbf``). Every other register stands within 55 um of its
   leaf. The rounds are those of step d, and the two registers took the
   south strip's leaves 9.0 and 8.4 um away.

Layout of record
----------------

The partition of run part-13 and the tile that ``make tile-gds`` builds from
commit ``d488cbf`` (DEF ``c4214966fca4``). The global route keeps 2,060 gcell
edges over the router's 25% reserve, by 2,710 tracks, none short of its free
tracks, up to 141% near (112.9, 159.6) um in the west arm as in run tile-15.
The detailed route converged with no violation, at +55.8 ps setup (SS) and
+8.0 ps hold (FF). The ECO stage's rounds ended at +24.1 ps and +7.9 ps with
no pin over a limit.

The partition was signed off again on its unchanged DEF with ``--record``,
since ``shift`` now times ``scan_en`` (21,830 timed endpoints, from 17,976):
``SIGNOFF PASS spmm_part``, 28 passed, the record written. Its worst ``shift``
path runs from ``scan_en`` to a scan enable in ``u_drain_ctrl``, +3.63 ns at
SS. The tile's whole sign-off, ``-j 4 --record``::

  PASS  crossings    7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.6494 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6397 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  PASS  routing      6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN spmm_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
  faults, record

In ``shift`` the path from ``scan_en`` to the chain flops of ``clk`` has
+5.05 ns at SS and to those of ``cfg_clk`` +6.38 ns.

=================== ===================== ======================
Check               eco-01 (release 1.2)  tile-16 (release 1.3)
=================== ===================== ======================
setup, SS           +33.6 ps              +45.4 ps
hold, FF            +5.4 ps               +7.3 ps
setup, shift        +653.9 ps             +664.7 ps
``scan_en``, shift  not timed             +5.05 ns
worst slew, SS      318.7 ps              319.4 ps
port skew, SS       22.7 ps               40.2 ps (at most 45.45)
clock slew, TT      43.9 ps               50.2 ps
drop check          4.65%, 4.64%          4.65%, 4.64% (``tool:``)
``tile-drop``       1.22%, 1.49%          1.35%, 1.20%
DRC, LVS            clean                 clean
power, TT           468.0 mW              468.0 mW
own cells           33,016                32,829
global route        2,132 edges over the  2,060 edges, 2,710
                    reserve (tile-15)     tracks
=================== ===================== ======================

The project's checks passed on this layout: flat timing (``func`` +44.8 ps
setup at SS and +7.3 ps hold at FF; ``shift`` +658.3 ps and +7.3 ps), the
budget table (every group and link inside its share on both sides, the scan
link from ``u_part_1`` to ``u_part_2`` with 25.1 ps), ``make tile-drop``, scan
shift (the tile's chains of 5,120, 5,124, 5,120, 5,124 and 93 flops), the
four-state reset check (3,371 samples in each run), the Vt mix (SLVT 5.9% of
the top's own cells, 9.6% of the tile), the floorplan checks and the latency
test (7 cycles). ``make part-gds part-abstract`` and then ``make tile-gds`` in a clean clone
of ``81ca1db`` with an empty build folder took 21 minutes and gave the same
partition DEF (``173acd43c08f``), tile DEF (``c4214966fca4``) and tile GDS
(``a97dc9b3265f``) byte for byte. The release bars (``--release``) were not
run on this layout.
