tile-06: scan chains, regions for the register stages, and a first clock tree
=============================================================================

The flow at ``2fa8e4d`` on the RTL of rtl-top-01, with the present pin plan
(``TILE_PART_VIEWS=standin``) and the partition abstract's slow Liberty view,
kept for the run beside its outputs so that a new abstract could not change it
halfway. All figures rest on stand-in pins, an abstract timing view and the
directory's typical-only memory model, and are estimates.

The partition's own abstract
----------------------------

The abstract in the build still has its east-edge pins on two layers, 276 on M4
and 158 on M6, with the north edge on M5 alone. The floorplan now stops on such
a view before it places anything, and did so with the default views::

  partition pins on the east edge: M4, M6
  Error: floorplan.tcl, 51 partition view has pins on M4 and M6 on its east edge, and its mirrored copies can hold only one layer on track

The stand-in follows the pin plan, with M4 alone on the east edge and M5 alone
on the north edge, and passes the same test. The abstract is the default of
``make tile-place`` and ``make tile-check``, so CI fails there until the
partition's pins move to one layer per edge. The stand-in is taken only when
the command line names it. The switch to the real abstract is still to come.

Scan
----

The 4,648 flops of the top became scan twins after the floorplan, in their
regions. After the first global placement the stitch ordered them along a
Hilbert curve, cut the 4,555 ``clk`` flops into four shares and compared, for
each chain, the top wire with the share ahead of ``u_part_0`` and behind
``u_part_3``. Every share went behind::

  scan: chain 0 has 1138 top flops on clk after the partitions, 533 um of top wire to its ends
  scan: chain 3 has 1139 top flops on clk after the partitions, 237 um of top wire to its ends
  scan: chain 4 has 93 flops on cfg_clk

``make check-scan LEVEL=spmm_tile`` on the placed netlist and the partition's
routed netlist::

  check-scan spmm_tile: PASS, 5 chains of 4974, 4979, 4975, 4979, 93 flops shift a walking one and an alternating pattern at 100 MHz

Each partition carries 959 or 960 flops of each of its chains. Repair built the
``scan_en`` tree of 709 buffers and inverters, at most 29 pins a net.

Register stages
---------------

The link registers of each partition have a region in its half of the
vertical arm at its register pins, outward of the crossbar region, and the port
stage a region at the west edge beside the fabric output pins, which now take
the north 20 um of the fabric span. Two first tries failed:

* With ``port_ready`` in the port region, it fed the pop decision and the sum
  counter across the tile in one cycle (-356.0 ps to ``moved[10]``). It now
  stays free.
* With the port registers alone in the region, their multiplexers stayed with
  the drain side and each sum crossed the tile twice in one cycle
  (``fab_out_ready`` to ``fab_out_data[5]``, -440.9 ps). The region now takes
  every cell that feeds only the port stage or the output pins, 192 of them.

A third failure was in placement: repair buffers followed their drivers into
the small link regions and left detailed placement 880 sites short
(DPL-0036). The stage regions now take no repair buffers.

``make tile-check`` passed all eleven checks, two of them new::

  check link_registers: pass, 324 registers, the farthest reg_link\[3\].addr\[4\]$_DFF_P_ at 14.9 um from its partition's register pins, at most 30 um
  check port_stage: pass, 76 registers, the farthest u_drain_merge.spare_data\[14\]$_DFFE_PP_ at 8.0 um from a fabric output pin, at most 15 um

A copy of the placed DEF with ``reg_link[2].addr[0]`` moved to 60, 10 um and
``fab_out_data[3]`` to 100, 60 um failed both::

  check link_registers: FAIL, reg_link\[2\].addr\[0\]$_DFF_P_ is 344.9 um from the register pins of partition 2
  check port_stage: FAIL, 76 registers, the farthest u_drain_merge.fab_out_data\[3\]$_DFFE_PP_ at 147.1 um from a fabric output pin, at most 15 um

Results
-------

Slow corner, 5% derates, ideal clocks:

=============================================== ============= ============
Figure                                          tile-05       tile-06
=============================================== ============= ============
own cells, synthesized                          16,914        17,778
own cells after repair                          24,470        27,221
own cell area after repair                      3,135 um2     3,840 um2
port register to ``fab_out_*``                  -117.5 ps     +168.2 ps
``fab_out_ready`` to the port stage             \-            +219.5 ps
register bus into the north-west partition      -107.6 ps     +0.5 ps
                                                              into its link
worst placed slack                              -117.5 ps     -142.2 ps
total negative slack                            -0.88 ns      -6.13 ns
worst hold slack at placement                   \-            +13.0 ps
slack on global-route wires, worst and total    -105.5 ps,    -347.0 ps,
                                                -3.62 ns      -44.5 ns
=============================================== ============= ============

Both paths for which rtl-top-01 added the stages now close. The worst of the
four links is the bus from the bridge in the south strip to the north links,
+0.3 ps and +0.5 ps across the tile, and every path out of a link has at
least +100 ps.

The worst placed ends lie in the drain merge:

+-------------------------------------------------+------------+--------------------------+
| Start and end                                   | Slack (ps) | Cause                    |
+=================================================+============+==========================+
| ``u_part_1`` to ``u_drain_merge.skid_data[69]`` | -142.2     | drain merge in the north |
|                                                 |            | strip, 250 um from the   |
|                                                 |            | south partitions         |
+-------------------------------------------------+------------+--------------------------+
| ``u_drain_merge.out_valid`` to ``out_color[4]`` | -124.9     | the same                 |
+-------------------------------------------------+------------+--------------------------+
| ``u_crossbar.u_source_1.request`` to            | -92.1      | arbitration across the   |
| ``u_crossbar.u_source_0.request``               |            | crossing, unchanged      |
+-------------------------------------------------+------------+--------------------------+

In tile-04 and tile-05 the drain merge's median cell stood at 190.2, 23.8 um, by the south
end of the vertical channel. In this run 763 of its 1,436 cells stand in the
north strip above the channel, median 188.0, 298.4 um. Its inputs come from
both far ends of the channel, and the placer chose the other end. On the global
route's wires the worst ends are the north-east and south-east partitions'
product buses into their skids (-347.0 ps to
``u_crossbar.u_source_3.entry_data[215]``), whose wires take the router's
detours round the full arms.

Global route
------------

Wires across each arm at its peak, against its free tracks (``arms.rpt``):

======== ====== =========== =========== ======== ========
Arm      Free   Demand,     Demand,     Share    Routed
                tile-05     tile-06
======== ====== =========== =========== ======== ========
south    758    1,273       1,240       164%     806
north    758    1,209       1,195       158%     819
west     706    807         909         129%     655
east     706    791         861         122%     666
======== ====== =========== =========== ======== ========

Overflow after the router's rounds, by layer:

======== ====== ====== ====== ====== ====== ====== =======
Run      M2     M3     M4     M5     M6     M7     Total
======== ====== ====== ====== ====== ====== ====== =======
tile-05  38,154 10,819 39,225 8,986  40,747 15,393 153,324
tile-06  45,359 18,871 46,615 14,876 44,794 21,617 192,132
======== ====== ====== ====== ====== ====== ====== =======

Every arm overflows, so the channel check of the design review still fails.
The vertical mouths carry a little less than before and the horizontal arms
about 100 and 70 wires more. ``congestion.png`` shows the horizontal channel
full along its length, the vertical channel full round the crossing and at its
two ends, where the links, the drain pins and the drain merge meet, and short
rows of horizontal overflow over the east partitions whose nets were not
traced. The total wire length of the route is 945,917 um.

Clock tree
----------

``make tile-cts`` on the placed tile, without timing repair:

========== ======= ============= =========== ============ ===============
Clock      Sinks   Tree cells    Latency     Skew, tree   Latency by the
                                 (ps)        (ps)         timer (ps)
========== ======= ============= =========== ============ ===============
clk        4,561   317           262 - 1,007 608          367 - 1,058
cfg_clk    93      6             73 - 81     8            64 - 85
========== ======= ============= =========== ============ ===============

The ``clk`` tree did not meet its 15 ps bound, although the tool's message
says that it passes. Latency at the sinks, where the partitions' own trees add
about 160 ps behind their clock pins:

====================== ========= ===============
Sinks                  Count     Latency (ps)
====================== ========= ===============
crossbar regions       4 x 807   425 - 1,058
register links         4 x 81    428 - 516
west column            330       462 - 729
port stage             76        481 - 623
partitions' clock pins 4         275 - 349
====================== ========= ===============

Most of the spread lies inside the crossbar regions, the long thin arms of
the channels, where the tree has up to twelve levels and single stages of up
to 132 ps. After the tree, without repair, setup is -750.3 ps and
hold -517.0 ps. The global route still starts from placement.

Picture
-------

``doc/images/spmm_tile.png`` is the placed tile of this run on the stand-in
partition views, drawn at 1,400 pixels by the placement stage and halved. The
layout tool's picture of the same tile drew no cells at 1,300 pixels and
below.

Not run or unchecked
--------------------

* The real abstract, for the reason above.
* The ``sliced`` pin plan.
* Timing repair after the clock tree, the fast corner, detailed routing,
  equivalence of the tile's netlist and any sign-off.
* ``make tile-ir`` on this placement.
* The nets behind the horizontal overflow over the east partitions.
