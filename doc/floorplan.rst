Tile floorplan
==============

The tile ``spmm_tile`` is a square of 328.32 um. Four placements of the
hardened partition ``spmm_part`` form a 2 x 2 array with 12 um channels, and
each partition turns its port corner to the channel crossing in the middle of
the array. The two directory strips stand in a column west of the array, next
to the fabric ports. A strip of 15 um south of the array holds the register and
test logic, and a strip north of it holds the 35 x 35 um keep-out of the
thermal diode and process monitor. The crossbar stands in the channels around
the crossing, and only wires pass through the crossing itself.

The floorplan is built by ``flow/tile/floorplan.tcl``, which finds every macro
and partition by query and derives the positions below from their sizes. The
figures in this note are those of the partition's abstract of 131.76 um.

Outline
-------

The partition's outline is 127.44 um of core and 2.16 um of margin on each
side, 131.76 um in all. The width and the height of the tile are:

=============================== ============ ================================
Part                            Size (um)    Reason
=============================== ============ ================================
west column                     50.00        two strips of 20.33 um and the
                                             lookup channel between them
two partitions and a channel    275.52       2 x 131.76 + 12
width needed                    325.52
south strip                     15.00        register and test logic
two partitions and a channel    275.52
clearance to the keep-out       2.00         keeps the keep-out clear of the
                                             partition's edge
north strip                     35.00        the keep-out's height
height needed                   327.52
=============================== ============ ================================

The larger of the two, 327.52 um, is rounded up to 328.32 um, a multiple of
2.16 um. That step holds whole rows (0.27 um), sites (0.054 um) and M1 to M5
tracks. The width left over, 2.80 um, lies between the east partitions and the
east edge, and the height left over widens the clearance to the keep-out to
2.80 um. The rows start 1.08 um inside the die, so that the outermost rails and
their vias stay inside it.

Partitions
----------

Each partition's ports are on the north and east edges of its own frame. The
placements mirror that frame so that the port corner faces the crossing:

============ =========== =========== ==================== ====================
Instance     Position    Orientation Origin (um)          Port corner
============ =========== =========== ==================== ====================
``u_part_0`` south-west  R0          (50.016, 15.024)     north-east
``u_part_1`` south-east  MY          (193.752, 15.024)    north-west
``u_part_2`` north-west  MX          (50.016, 158.760)    south-east
``u_part_3`` north-east  R180        (193.752, 158.760)   south-west
============ =========== =========== ==================== ====================

The partition's number is the last number of its instance name, which is also
its crossbar port. ``place_macro`` snaps each copy so that its pins land on the
tile's tracks. The east column and the north row are aimed half an M5 pitch
inside the channel, because the snap can move a copy by up to that much, and
the floorplan stops if either channel then measures more than 12 um. Both
channels measure 11.976 um.

In every placement the partition's north edge faces a horizontal channel arm
and its east edge a vertical one. A mirror in y keeps a horizontal pin on its
track only when every horizontal pin layer has the same offset in the pitch
that both share. The platform's M4 tracks start at 0.012 um in a pitch of
0.048 um and its M6 tracks at 0.016 um in a pitch of 0.064 um, so MX and R180
copies cannot put both layers on track at once. The partition's east-edge pins
must therefore use one horizontal layer, M4. The floorplan stops with a
message when any edge of the partition's view carries pins on two layers, so
that no run places an abstract whose mirrored copies cannot hold their pins on
track.

West column
-----------

The two directory strips (fakeram7_2048x39, 20.33 x 166.6 um) stand side by side
with their tops level with the top of the partition array, from y = 123.94 um.
The west strip is placed MY and the east strip R0, so that the pins of both
face a lookup channel of 7.18 um between them, which holds the address and
read-data registers of ``directory``. The strips keep 1.08 um from the die's
west edge and from the partitions. Below them, 113 um of the column hold
``fabric_in`` and ``dispatch`` next to the fabric ports. The strips' read data
leave at their south end, next to that logic.

A region holds ``fabric_in``, ``directory`` and ``dispatch`` below the strips and
in the lookup channel, because their link registers otherwise follow the
partitions' control pins and stretch the dispatch credit loop over the tile.
The drain merge's skids, sum counter, state and output register stand in a
region under the strips beside the port stage, and its quiet run, clear and
drain start stay free, because their inputs come from the crossbar and from
both ends of the vertical channel. A further region holds both halves of the
register bridge and ``tile_regs`` in the south strip under the south-west
partition, next to the register port.

Register stages
---------------

Each partition has three link stages at its control pins: the register stage
on its register bus (``reg_link[N]``), the activation stage (``act_link[N]``)
behind the dispatch registers, which also takes the returning credit, and the
receiving skid of its drain link (``drain_link[N]``) with the drain start and
idle flag, whose sums go on to a second skid in the drain merge by the port.
The fabric output has a port stage in the drain merge. Each stage has a region
beside the pins that it serves:

===================== ============================== ===================================
Region                Cells                          Place
===================== ============================== ===================================
``reg_link_N``        81 registers and their 84      the partition's half of the
                      output inverters               vertical arm, in a window
``act_link_N``        41 registers and 44 gates      centered on its control pins,
``drain_link_N``      71 registers and 183 gates     each link by its own pins
``port``              77 registers of the port stage the west edge beside the fabric
                      with ``port_ready``, and the   output pins, 20 um along the edge
                      194 cells that feed only them
                      or the output pins
``merge``             the drain merge but its clear  under the directory strips, east
                      flop, 1,207 cells              of the port stage
===================== ============================== ===================================

The abstract has its control pins on the south half of its east edge in its
own frame. In the tile the drain pins stand about 87 um from the crossing, the
register pins about 74 um and the activation pins about 68 um, all inside the
stretch of the vertical arm that the crossbar regions held. The floorplan finds
the pins by query. Each partition's window holds the area of its three links
at 40% density, 42 um of the arm, centered on the span of its control pins,
and each link takes a share of the window by its area, in the order of its
pins. The gates of the drain link carry no instance path, so they are found
by query too: every free gate whose loads or whose drivers all lie in the link.
The crossbar region's arm runs from the crossing to the window and continues
past the window's far end for the area that it still needs, so that the arm
holds no free room any more.

Repair buffers join the region of the cell that drives them. In the link and
port regions a buffer joins only when all its loads are inside too, because
the wires that leave them run across the tile and the small regions would
crowd. A buffer on a partition's output joins the region that holds all its
loads, which stands by the pins: with the arms full, free buffers found room
only outside the channels. The port stage's own logic is found by query: every
cell whose outputs reach only the stage's registers or the fabric output pins.
``port_ready`` joins the port stage now that the pop decision and the sum
counter that it feeds stand next to the port.

Pins
----

=========================== ======= ================================================
Ports                       Edge    Span
=========================== ======= ================================================
``clk``, ``rst_n``,         west    15.00 to 105.24 um, below the fabric output
``fab_in_*``
``fab_out_*``               west    106.24 to 126.24 um, below the directory strips
``cfg_*``, ``scan_*``       south   10.00 to 173.92 um, under the south-west
                                    partition
=========================== ======= ================================================

Pins are placed on M4 on the west edge and on M5 on the south edge.

Scan chains
-----------

The top's own flops are swapped for their scan twins after the floorplan and
keep their regions. After the first global placement, the flops of each clock
are ordered along a Hilbert curve over the die and cut into equal shares:

======= =========== ====================================================
Chain   Clock       Path
======= =========== ====================================================
0 to 3  ``clk``     ``scan_in[k]``, the four partitions' chain k in
                    order of their numbers, a quarter of the top's
                    ``clk`` flops ahead of them or behind them,
                    ``scan_out[k]``
4       ``cfg_clk`` ``scan_in[4]``, every ``cfg_clk`` flop, ``scan_out[4]``
======= =========== ====================================================

For each of chains 0 to 3 the stitch compares the top wire of the share ahead
of ``u_part_0`` and behind ``u_part_3``, in both directions, and takes the
shortest. No chain ends on the first stage of a synchronizer. Repair builds the
buffer tree of ``scan_en``.

Clock trees
-----------

``make tile-cts`` builds the trees of ``clk`` and ``cfg_clk`` on the placed
tile. The tree of ``clk`` has six taps, one for the west column, the south
strip and each arm of the channels, with three levels below each tap that
follow the long side of its group (``doc/flow.rst``). The partitions' clock
pins hang on the taps of the vertical arms. The first tree, built by the tree
builder over the whole tile, spread its latency over 608 ps, most of it inside
the crossbar regions, where it ran from 425 to 1,058 ps (``runs/tile-06.rst``).
The tree with taps holds the port registers within 63 ps and the partitions'
clock pins within 3 ps at SS before repair (run tile-08). The global route
starts from the tree and its repair.

Keep-out
--------

The keep-out covers x and y from 293.32 to 328.32 um. It is a placement
blockage and a routing obstruction on each of M1 to M7, and the rows are cut
back from it before the taps are placed, so that no end cap stands inside it.
The M8 and M9 mesh passes over it. The M7 straps stop at its edge.

Crossbar
--------

The crossbar is distributed. The source skid of each partition and the
arbiter, multiplexer and output register of each destination stand at that
partition's port corner, and the crossing carries only wires. The crossing is
a placement blockage, and its rows are cut out with those of the keep-out,
because repair buffers placed there would add their wires to every arm's mouth.

The partition's bus pins are split by lane. Lanes 0 to 10 of the product and
bundle buses stand on its north edge and lanes 11 to 15 on its east edge, with
bit ``i`` of both side by side and seven tracks between pins, spread from the
port corner over 122 um of the north edge and 57 um of the east edge. Each
channel therefore holds a complete 4 x 4 crossbar for its own bits. The
partitions that face one arm are mirror images across it, so bit ``i`` of both
stands at the same place along the arm.

Each partition's skid (``u_crossbar.u_source_N``) and destination
(``u_crossbar.u_dest_N``) stand in two regions. ``corner_N`` is the
partition's half of the horizontal arm, the whole arm long, and
``corner_N_vertical`` its half of the vertical arm, from the crossing to the
control window and past it for the area still needed. A cell goes to the half
on whose edge its bit stands. Registers carry their bit in their names
(``entry_data``, ``acc_data``), and the gates between them take the bit of the
nearest register along the data nets of at most six pins. Control cells, on
nets of more pins, stay in the horizontal half, which starts at the crossing
too. On the scan netlist the horizontal half is filled to 52%, so placement
runs at a density of 0.72.

Bits on the east edge cross the vertical channel directly. In the horizontal
channel each skid output feeds the two destinations in its own arm and the two
in the other arm. The far branch of the 64 outer bits of each source, and of
the few bits within 6 um of the corner, runs along the arm and through the
crossing. The far branch of every other bit is buffered twice by
``flow/tile/loops.tcl``: in the south or north strip straight below or above
the bit's pin, and again below or above the same bit's pins on the far side.
Each piece then has one short route, on M7 over a partition, along the strip,
and on M7 over the far partition into the far arm, and the horizontal mouths
carry only the outer bits. Three bits in eight go through the south strip and
the others through the north strip, and a bit whose loop would end under the
keep-out uses the south strip. The loop buffers (BUFx12f, LVT) are placed on free
sites of the strip rows nearest the partitions, firm and do-not-touch, so that
neither the place step nor repair moves them.

Channel tracks
--------------

The arms of the vertical channel run north and south from the crossing, and
the arms of the horizontal channel west and east. A wire runs along an arm on
the layers whose tracks run that way. Each arm is 11.976 um wide:

======== ========== =============== ============= =================================
Layer    Pitch (um) Vertical arm    Horizontal    Notes
                                    arm
======== ========== =============== ============= =================================
M1       0.036      332             \-            cell pins only, no routing
M2       0.036 [#]_ \-              310           41 tracks under the cell rails
M3       0.036      332             \-
M4       0.048      \-              250
M5       0.048      250             \-
M6       0.064      \-              187
M7       0.064      187             \-            11 tracks under two supply straps
free                758             706
======== ========== =============== ============= =================================

.. [#] Seven tracks in each 0.27 um row, one of which lies under the rail.

The plan counts 528 bus wires along each arm, two diagonal buses of 264 wires,
with the orthogonal pairs crossing an arm from side to side. That count holds
only if each arm carries the buses of one pair. Every destination reads all
four skids, so the wires that pass an arm's mouth follow from where the bus
pins stand:

* With the products on the north edge and the bundles on the east edge, as the
  partition's pins now stand, the skids stand in the horizontal arms and the
  destinations in the vertical arms. Each vertical arm then takes all four
  skids' buses, 4 x 264 = 1,056 wires, against 758 tracks, and each horizontal
  arm sends out its two skids' buses, 528 wires, against 706 tracks.
* With the low 128 bits of both buses on the north edge and the high 128 bits
  on the east edge, each product bit beside the bundle bit of the same lane,
  each channel holds a complete crossbar for half of the bits. Each mouth then
  passes two half buses out and two in, 4 x 128 = 512 wires, plus about 20 of
  request, grant and block.

Moving the diagonal buses to the strips, the plan's fallback, takes no wire
out of a mouth in either arrangement. A skid's output is one net that feeds
all four destinations, so an orthogonal destination behind the same mouth
keeps the net there.

The global router keeps 25% of each layer for detailed routing, which leaves
568 tracks in a vertical arm and 530 in a horizontal one. ``flow/tile/route.tcl``
measures every arm on each run: the wires across cuts every 5 um from the
crossing, in the real route and in a route without track limits, which gives
the demand. The first global routes, on stand-in partition pins and the
abstract's timing view, gave at the mouths (estimates):

=========================================== ======= ======= ======= =======
Pin plan                                    South   North   West    East
=========================================== ======= ======= ======= =======
free tracks                                 758     758     706     706
products north, bundles east                1,272   1,209   806     793
bit halves split between the edges          944     819     669     649
the same as the first, with scan and        1,240   1,195   909     861
the register stages
=========================================== ======= ======= ======= =======

With either plan every arm overflows in the global route, so the channel
check that the design review asked for fails. The crossbar split by lane with
its loops (section Crossbar) brought the peak demand from placement to 632,
675, 688 and 662 wires against the same tracks, but after the clock tree and
the repairs of the tree and the route it rose again to 707, 704, 951 and 842
(run tile-08), because the repairs' buffers find no room in the full arms. With the partition's present
pins the vertical arms need 60% to 70% more tracks than they have. Splitting
the buses by bit halves brings the mouths close to the 512 wires that the
buses need, and the rest is repair buffers, arbitration and the dispatch,
drain and register wires, which enter the vertical arms from the strips. Even
512 wires are 90% and 97% of the tracks that the global router leaves in a
vertical and a horizontal arm. The run records ``runs/tile-01.rst`` to
``runs/tile-06.rst`` give the figures by layer and the congestion pictures.

Power grid
----------

============ =========== =========== ============ ================================
Layer        Direction   Width (um)  Pitch (um)   Extent and joins
============ =========== =========== ============ ================================
M1, M2       horizontal  0.018       row rails    the top's rows
M7           vertical    0.288       10.8         whole tile but the keep-out;
                                                  vias to the M2 rails, to the
                                                  partitions' M6 straps and to
                                                  the strips' M4 rails
M8           horizontal  1.6         20           whole tile, keep-out included
M9           vertical    1.6         20           whole tile, keep-out included
============ =========== =========== ============ ================================

Each pitch is that of one net, and VDD and VSS alternate at half of it. The M7
offset follows the vertical channel, so that one VDD strap and one VSS strap
stand 2.7 um either side of its middle for the rows there and no third strap
takes its tracks. The horizontal channel's rows reach the M7 straps that cross
it.

Vias between M6 and M7 have a cut pitch of 0.34 by 0.08 um, and those between
M8 and M9 one of 0.114 um, as the kit's spacing rules need. The supply pins
are the bump sites on M9, 1.6 um squares on the straps, VDD from (5, 5) um and
VSS from (15, 15) um, each net every 20 um in x and y: 289 for VDD and 256 for
VSS. The drop analysis feeds the mesh at these sites only, not along whole
straps.

On the plan's power estimates, 245 mW in all, the placed tile drops 0.91% on
VDD and 1.27% on VSS (``make tile-ir``, an estimate before routing), within
the top's share of 1.5%. The worst VSS drop is at the west directory strip.
