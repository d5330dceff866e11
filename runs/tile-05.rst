tile-05: layer resistances after the database, and a first drop estimate
=========================================================================

The flow of tile-04 with the present pin plan (stand-in pins, the abstract's
slow Liberty view), with two changes. Figures are estimates.

Cause and fix
-------------

The first drop analysis stopped on ``PSM-0020``: M1 to M7 and their vias had
no resistance. The stages after the floorplan read the platform's layer
values before ``read_db``, which brings its own technology, so the values were
lost. Placement was not touched, because its estimates use the wire values
that ``set_wire_rc`` keeps apart from the database, but the global route chose
its layers without resistances and its timing read wires without them. The
wire values are now read after the database, as the partition's stages do.
The slack on global-route wires in tile-01 to tile-04 is withdrawn from their
records.

``make tile-ir`` is new. It gives M8 and M9 the extraction rules'
resistances, which the platform leaves out, sets the plan's power estimates on
the partitions (56 mW each, 40 of it memories) and the directory strips (8 mW
each), takes the top's own cells from timing, and feeds each net at its M9
bump sites alone.

Results
-------

======================================= ============== ==============
Figure                                  tile-04        tile-05
======================================= ============== ==============
placed slack, worst and total           -117.5 ps,     -117.5 ps,
                                        -0.88 ns       -0.88 ns
slack on global-route wires             not valid      -105.5 ps,
                                                       -3.62 ns
demand, south, north, west, east        1,272, 1,209,  1,273, 1,209,
                                        806, 793       807, 791
total overflow                          141,101        153,324
die above 100%                          10.9%          14.4%
======================================= ============== ==============

Overflow by layer: M2 38,154, M3 10,819, M4 39,225, M5 8,986, M6 40,747 and
M7 15,393. With resistances in view the router keeps more wires on the lower
horizontal layers, and the horizontal channel and the partitions' edges beside
the vertical arms carry more of the overflow.

The worst ends on global-route wires are the north-west partition's product
bus into its skid (-105.5 ps), whose wires take the router's detours round the
full arms, the arbitration loop from one skid's request through the arbiters
to another skid's request (-93.1 ps), and a skid's read pointer to a
destination's output register (-86.9 ps).

Static drop (``reports/ir_estimate.rpt``) at 0.63 V and 245 mW in all:

===== ========== ==================================================
Net   Worst drop Where
===== ========== ==================================================
VDD   5.7 mV,    the east partitions' supply pins
      0.91%
VSS   8.0 mV,    the west directory strip
      1.27%
===== ========== ==================================================

Both are within the top's share of 1.5%, with bumps every 20 um for each net
and 1.6 um M8 and M9 straps. They rest on the plan's power estimates and on a
placed, unrouted tile, and are estimates.

``make tile-check`` passed all nine checks. Not run: clock tree, detailed
routing and the whole sign-off, including its drop analysis.
