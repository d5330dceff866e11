tile-08: crossbar split by lane between the channels, loops through the strips
============================================================================

The partition's bus pins were split by lane (lanes 0 to 10 on the north edge,
11 to 15 on the east edge, bit ``i`` of products and bundles side by side),
the partition was hardened again, and the tile was laid out on its new
abstract with the crossbar loops of ``flow/tile/loops.tcl``. The change was
reviewed on paper before it was built (``doc/design_review.rst``, rows D1 to
D4). Slow corner; all tile figures rest on the partition's abstract and timing
views and the directory's typical-only memory model, and are estimates.

Starting point
--------------

Run tile-07 on the partition with products on the north edge and bundles on
the east edge: every arm overflowed in the global route, with 196,942
overflowing edges, and peak arm demand of south 1,171, north 1,126, west 770
and east 828 wires against 757, 757, 706 and 706 free tracks. Placed worst
slack -588.2 ps.

Steps
-----

Each step was judged at the global route from placement
(``flow/tile/route.tcl`` of tile-07, 25% of each layer kept back).

1. Pins five tracks apart (86 um of the north edge), one crossbar region per
   corner, loops inserted after the first global placement. The loop script
   found only 17 to 31 of the 176 nets of each source: timing-driven global
   placement had already buffered the rest, and the skids' cells filled the
   vertical halves too, because one region spanned both.
2. Regions split by bit (``corner_N`` and ``corner_N_vertical``) and the
   loops inserted with the floorplan, where each net is found by the bit of
   its registers and each buffer stands under the partitions' pins of that
   bit. All 176 nets of each source were found. The cells of the horizontal
   half spread over the whole arm while the pins spanned 86 um, so bit ``i``'s
   skid stood up to 40 um from its pins, and the wires ran along the arm.
3. Pins seven tracks apart (122 um of the north edge, 57 um of the east
   edge), so that the pins span the regions.
4. As 3, with 24 instead of 64 outer bits through the crossing. The mouths
   did not empty, because repair buffers on the loop nets were legalized near
   the crossing where the full arms had room, and timing was worse. Step 3's
   setting was kept.

======================= ========= ========= ========= ========= ========= ==========
Run                     south     north     west      east      overflow  worst slack
======================= ========= ========= ========= ========= ========= ==========
free tracks             757       757       706       706
tile-07                 1,171     1,126     770       828       196,942   -588.2 ps
step 2                  698       803       965       837       177,067   \-
step 3                  632       675       688       662       94,939    -202.9 ps
step 4                  728       763       695       649       98,747    -420.6 ps
======================= ========= ========= ========= ========= ========= ==========

Arm figures are the peak demand across the arm, from a route without track
limits. Slack is that of the global route before repair.

In step 3, 268 far branches go through the crossing (64 outer bits of each
source and those within 6 um of the corner), 164 through the south strip and
272 through the north strip. The arms' demand is now under their free tracks
everywhere, but above the 530 and 568 tracks that the router leaves after its
reserve, so the global route still overflows in every horizontal arm. Of the
wires across the west arm 60 um from the crossing, 125 were chains of setup
repair buffers and 46 more led to loop buffers: the arms are too full for
repair to place its buffers beside their drivers.

Clock tree
----------

The tree builder over the whole tile, on step 3's placement, ran its upper
levels up and down the vertical channel ten levels deep and legalized leaf
buffers up to 225 um from their registers, because the regions fence the
channels and a new buffer that belongs to none is pushed out of them. A
register in the south-west arm was clocked 1,283 ps after the root. The tree
was then split into six taps (west column, south strip, each arm), first with
the builder's subtrees under them and then with three levels built by the
flow, each buffer joined to the region where it stands
(``flow/tile/cts.tcl``). Same placement, before repair, SS:

============================ ============ ============ ============
Figure                       one tree     six taps,    six taps,
                                          builder      built
============================ ============ ============ ============
worst setup                  -511.4 ps    -565.6 ps    -219.5 ps
total negative setup         -242.8 ns    -105.4 ns    -21.9 ns
worst hold                   -564.4 ps    -239.8 ps    -67.8 ps
port registers, spread       354.8 ps     164.9 ps     62.6 ps
partition clock pins, spread 68.1 ps      41.7 ps      2.8 ps
============================ ============ ============ ============

RTL
---

Two RTL changes followed from the placed and tree timing (``runs/rtl-freeze.rst``):
a copy of the skid's read pointer for each lane, and a register of the core
reset beside every unit. The loop buffers became BUFx12f LVT cells, since the
BUFx4f took 181 ps over a loop's first span. Placement of the new RTL, ideal
clocks: worst setup -188.7 ps and total -11.4 ns (step 3: -206.7 ps and
-13.5 ns), and no reset path among the worst; own cells 32,062 (4,646 um2).

Back end
--------

The final run (``make tile-gds`` at ``8d714ac`` on the RTL of ``003fc66``):

======================== ============ ============ ============
Figure                   clock tree   global route detailed
                         and repair   and repair   route, first
                                                   pass
======================== ============ ============ ============
worst setup, SS          -154.7 ps    -427.4 ps    -130.3 ps
total negative setup     -18.3 ns     -100.8 ns    -7.1 ns
worst hold, FF           +1.4 ps      -220.0 ps    -54.2 ps
overflow or violations   \-           122,171      91,372
======================== ============ ============ ============

The routed figures are the flow's own, on its extraction of a route with
opens, and are estimates.

After the tree and its repair the port registers of ``clk`` lie within 61.7 ps
at SS (mean 392.6 ps) and the partitions' clock pins within 3.0 ps
(``reports/cts_clocks.rpt``). The global route's detours around the full
horizontal arms cost 270 ps of setup, and its repair cannot win them back:
peak arm demand south 707, north 704, west 951 and east 842 wires against 757,
757, 706 and 706 free tracks. Horizontal wires were also routed over the east
partitions, where no horizontal layer is free.

One more placement was tried on this RTL without the site of padding on
either side of each cell, to leave room in the arms for repair buffers. It was
worse at every stage: placed setup -237.2 ps (against -188.7 ps), -245.0 ps
after the tree (against -154.7 ps), -496.5 ps and 129,597 overflowing tracks
after the global route (against -427.4 ps and 122,171), with the west arm at
982 wires. The padding stays.

A third try left out the setup repair of the placement stage, which had put
1,150 of its buffers into the south-west corner's horizontal half alone, so
that the tree's repair would place fewer with better wires. The placement held
885 fewer cells, but the tree's repair added them back where the arms had room:
-333.1 ps and -57.5 ns after the tree, then -621.8 ps and 169,192 overflowing
tracks after the global route, with the vertical arms at 117% and 130%. The
placement's setup repair stays.

Static drop
-----------

The sign-off's drop check could not run on the route (``signoff/pending``), so
the placed tile was analysed with ``make tile-ir`` (an estimate): the plan's
power for the partitions and the directory strips, the timing's default
activity for the top's own cells, 312 mW in all (245 mW in tile-07), fed at
the M9 bump sites at the slow corner's 0.63 V. The worst drop per 41 um square,
in mV:

VDD, worst 131.9 mV (20.9%):

=========== ===== ===== ===== ===== ===== ===== ===== =====
y \ x (um)      0    41    82   123   164   205   246   287
=========== ===== ===== ===== ===== ===== ===== ===== =====
287            40    16    24    25    58    25    24     2
246            24     -     -     -    64     -     -     3
205             6     -    11     -    26     -    12     2
164             7     -     -     -    17     -     -     3
123            12    24    18    49   132    65    19    26
82             13    24     -     -    23     -     -     1
41              3    13     8     -    18     -     7     2
0               7    34    19    21    52    17    17     3
=========== ===== ===== ===== ===== ===== ===== ===== =====

VSS, worst 85.6 mV (13.6%):

=========== ===== ===== ===== ===== ===== ===== ===== =====
y \ x (um)      0    41    82   123   164   205   246   287
=========== ===== ===== ===== ===== ===== ===== ===== =====
287            53    19    22    23    59    23    24     8
246            34     -     -     -    67     -     -     3
205             9     -     6     -    23     -     9     2
164             8     -     -     -    14     -     -     3
123            37    24    18    29    86    47    18    37
82             21    10     -     -    16     -     -     2
41              3     7    11     -    16     -     9     2
0               4    38    18    19    53    14    15     1
=========== ===== ===== ===== ===== ===== ===== ===== =====

The drop was 0.91% and 1.27% on the placement of tile-07. It now peaks at the
mouth of the east arm (193.8, 153.1 um), where repair buffers that found no
room beside their drivers pile up at the end of the arm's rows, next to the
crossing, which has no rows and no rails. Both the drop and the routing
overflow call for room in the arms.

Detailed route and sign-off
---------------------------

The first pass of the detailed route left 65,862 violations, and the next
iteration raised them to 761,217 in 19 minutes, so the route is kept after the
first pass (``TILE_ROUTE_ITERATIONS``). The stage wrote 91,372 violations,
the GDS merge placed the partition in its four orientations with every via of
the DEF, and the whole sign-off run of the tile (``signoff run
signoff/spmm_tile.toml``, 70 minutes) gave:

+--------------------------+-----------------------------------------------------------+
| Check                    | Result                                                    |
+==========================+===========================================================+
| lock, size, design,      | pass                                                      |
| bench, coverage, mutants |                                                           |
+--------------------------+-----------------------------------------------------------+
| equiv, rtl, structure    | pass, the routed netlist proved equal to the RTL          |
+--------------------------+-----------------------------------------------------------+
| crossings                | failed on a shift-mode entry that matched nothing; with   |
|                          | it taken out of the configuration, a run of the check     |
|                          | alone passed                                              |
+--------------------------+-----------------------------------------------------------+
| gatesim                  | pass, the bench on the routed netlist                     |
+--------------------------+-----------------------------------------------------------+
| placement, grid, macros  | pass                                                      |
+--------------------------+-----------------------------------------------------------+
| routing                  | 3 of 49 items, 1,325 open signal nets                     |
+--------------------------+-----------------------------------------------------------+
| lvs                      | 253 shorts (VDD to VSS among them) and 1,280 open nets    |
+--------------------------+-----------------------------------------------------------+
| drc                      | 5,125 violations in 12 rule classes, 4,721 of them in the |
|                          | horizontal channel                                        |
+--------------------------+-----------------------------------------------------------+
| parasitics and timing,   | not judged: the extraction writes two nets whose metal    |
| power, ir                | reaches none of their pins with an empty connection       |
|                          | section, and the timer stops there (STA-1670)             |
+--------------------------+-----------------------------------------------------------+
| levels                   | the partition's run had judged another build of its GDS   |
+--------------------------+-----------------------------------------------------------+
| record                   | no row of the tile in ``runs/signoff.csv``                |
+--------------------------+-----------------------------------------------------------+

Every miss stands in ``signoff/pending`` with its figure. The flat timing
across both levels stops at 34 loads of 21 nets across the partitions' edges
that the route leaves open.

Open
----

* The horizontal arms: the crossbar's cells fill 52% of each half, and the
  placement's repair added 1,640 buffers to the south-west corner's half
  (1,150 of them from setup repair), so repair and clock buffers find no room
  beside their drivers. The arms overflow, the route
  detours and the drop peaks at their mouths. The next step has to give the
  arms room, for which the channels' width leaves no margin.
* The loop paths: about 400 um of wire between the skid and the destination's
  register in one cycle.
