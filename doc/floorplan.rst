Tile floorplan
==============

The tile ``spmm_tile`` is a square of 328.32 um. Four placements of the
hardened partition ``spmm_part`` form a 2 x 2 array with 12 um channels, and
each partition turns its port corner to the channel crossing in the middle of
the array. The two directory strips stand in a column west of the array, next
to the fabric ports. A strip of 15 um south of the array holds the register and
test logic. The strip north of the array holds the crossbar and, at its east
end, the 35 x 35 um keep-out of the thermal diode and process monitor. The
crossbar's buses leave the partitions into the horizontal channel and run on
M7 over the north partitions into the strip.

The floorplan is built by ``flow/tile/floorplan.tcl``, which finds every macro
and partition by query and derives the positions below from their sizes. The
figures in this note are those of the partition's abstract of 131.76 um.

.. Picture of the final layout, redrawn by make tile-gds.

.. figure:: images/spmm_tile.png

   The routed tile of run tile-14 (``doc/images/spmm_tile.png``).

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

In every placement the partition's north edge faces the horizontal channel and
its east edge the vertical one. A mirror in y keeps a horizontal pin on its
track only when every horizontal pin layer has the same offset in the pitch
that both share. The platform's M4 tracks start at 0.012 um in a pitch of
0.048 um and its M6 tracks at 0.016 um in a pitch of 0.064 um, so MX and R180
copies cannot put both layers on track at once. The partition's east-edge pins
must therefore use one horizontal layer, M4. The floorplan stops with a
message when any edge of the partition's view carries pins on two layers, so
that no run places an abstract whose mirrored copies cannot hold their pins on
track.

Partition pins
--------------

Every bus pin of the partition stands on its north edge, from the port corner
outward, and the control pins stand on the south half of its east edge:

========= ====================================== ===== ===== =====================
Group     Pins                                   Count Edge  Place
========= ====================================== ===== ===== =====================
handshake ``prod_ready``, ``prod_valid``,        19    north nearest the port
          ``prod_cblk[7:0]``, ``acc_valid``,                 corner, in this
          ``acc_cblk[5:0]``, ``acc_slot``,                   order, on M5
          ``acc_slot_req``
bus data  ``prod_data[i]`` and ``acc_data[i]``   512   north after them, on M5
          side by side, for ``i`` from 0 to 255
control   ``act_*``, ``drain_*``, ``reg_*``,     169   east  south half, on M4
          ``scan_*``, ``clk``, ``rst_n``
========= ====================================== ===== ===== =====================

The 531 bus pins take about 110 um of the north edge, about 0.21 um apart. That
spacing is an average, because the pins stand on M5 tracks (0.048 um), four or
five tracks apart. The handshake, block and slot pins come first, next to the
crossbar's control at the middle of the strip, and both wires of a bit reach
the strip in one column.

West column
-----------

The two directory strips (fakeram7_2048x39, 20.33 x 166.6 um) stand side by side
with their bottoms level with the north partitions' south edge, from y =
158.76 um to 325.36 um, so that the horizontal channel's west mouth opens onto
the column's logic. The west strip is placed MY and the east strip R0, so that
the pins of both face a lookup channel of 7.18 um between them, which holds
the address and read-data registers of ``directory``. The strips keep 1.08 um
from the die's west edge and from the partitions, and 1.88 um from the core's
north edge. Below them, 157.7 um of the column hold ``fabric_in``,
``dispatch`` and the drain merge next to the fabric ports. The strips' read
data leave at their south end, next to that logic and the channel's mouth.

Up to run tile-12 and in steps a to d of run tile-13 the strips stood with
their tops level with the top of the array (from y = 123.94 um). They then
covered M1 to M4 over the whole height of the horizontal channel's west end,
so every net between the west column and the array came over them on M5 to
M7 and dropped into the channel in the 1.1 um between the east strip and the
partitions. About 230 of those nets broke their slew limit on the extracted
wires, and every repair of them stalled the detailed route at that mouth
(run tile-12, steps e to h, and run tile-13, steps b to d). With the strips
above the channel (run tile-13, step e) the ECO's repair of the nets over
their limit, 111 of 174 between the column and the array and 232 um long at
the median, routed clean in each round and left no pin over a limit on the
flow's extraction. The strips now take the west column's part of the north
strip, above the array's north edge, which held no crossbar cell: the
crossbar's slices start at the array's west edge.

A region holds ``fabric_in``, ``directory`` and ``dispatch`` below the strips and
in the lookup channel, because their link registers otherwise follow the
partitions' control pins and stretch the dispatch credit loop over the tile.
The drain merge's skids, sum counter, state and output register stand in a
region under the strips beside the port stage, and its quiet run, clear and
drain start stay free, because their inputs come from the crossbar and from
both ends of the vertical channel. A further region holds both halves of the
register bridge and ``tile_regs`` in the south strip under the south-west
partition, next to the register port.

North strip
-----------

The crossbar stands in the north strip, 37.8 um tall between the partitions'
north edges (y = 290.52 um) and the die edge, from the west column, which the
directory strips fill up to y = 325.36 um, to the keep-out. East of the west column the strip has 243.3 x 37.8 = about 9,000 um2.
It holds the four source skids and the four destinations' arbiters,
multiplexers and output registers, about 3,200 scan flops (four skids of 2 x
264 and four output registers of 264) and about 2,200 um2 with their
multiplexers and buffers. The strip is then near 25% full.

Bit ``i`` of every skid and every destination stands above the columns of bit
``i``, so the wires of a bit run along the strip only between the west and the
east pair of columns. The arbiters and the skid control stand at the middle of
the strip above the vertical channel, within about 110 um of every bit. Each
top stage is one wire of at most about 250 um: from a partition's port
register up to the skid, from the skid along the strip to the destination's
output register, and from there down to the destination partition.

The first layout placed the crossbar in the channel arms at the port corners,
split by lane between the two channels, with the far branches of the inner
bits looped through the strips. The arms held about 800 crossbar flops per
corner at 52% of their area, so repair found no room beside its drivers, and
after repair the global route needed 93% to 135% of each arm's tracks (run
tile-08, estimates). The revised floorplan has no loops and no crossbar cell
in the channels.

Channels
--------

The horizontal channel carries hops. Each bus wire leaves its pin, climbs to
M7 within the channel and runs north over the north-west or north-east
partition into the strip. A wire of a south partition crosses the channel
first. The vertical channel holds the control links (section Register stages)
and no crossbar cell.

About 150 wires of each side, those of the pins nearest the port corner, jog
up to 16 um along the horizontal channel into the crossing and run up the north
arm of the vertical channel instead, so that M7 over the north partitions is
relieved. At 0.21 um a pin, 16 um holds about 75 pins of each of the side's two
partitions. The crossing is a placement blockage, and its rows are cut out with
those of the keep-out, because repair buffers placed there would add their
wires to every arm's mouth.

In the north-east placement the pins reach about 193.75 + 110 = 304 um, past
the keep-out's west edge at x = 293.32 um. About 10 um of pins, about 50 of the
north-east partition and 50 of the south-east one, lie under the keep-out. The
keep-out starts 2.8 um above the north-east partition, so M7 over the
partition's far 32.2 um is open. The columns under the keep-out run north on
it and turn west on M2, M4 and M6 in that 2.8 um gap before they enter the
strip.

Track budgets
-------------

Every layer is budgeted against 75% of its free tracks, which is what the
global router uses. A wire runs along a channel arm on the layers whose tracks
run that way, and over a partition on M7 only. Each arm is 11.976 um wide:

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

Each bit puts four wires over a north partition, the product and the bundle of
the south and of the north partition of that side, so about 1,060 bus wires
run north over each north partition. The top's M7 straps take about 7% of M7
there. Over the 99.6 um of the north-east partition west of the keep-out that
leaves about 1,430 free and 1,070 usable M7 tracks, and straight columns would
need 99% of them. The north arm takes about 150 wires of each side and the gap
under the keep-out about 100 of the east side, and the rest spread evenly over
the 99.6 um. Over the north-west partition the other wires, about 910, stand
in straight columns over the pins' 110 um. In the strip every bit sends four
wires across the line above the vertical channel, 1,056 in all. The plan's
budgets are:

================================ ====== ======= ========== ==========
Resource                         Free   Usable  Wires      Share of
                                                           usable
================================ ====== ======= ========== ==========
M7, north-east, straight columns 1,430  1,070   1,060      99%
M7, north-east, with the relief  1,430  1,070   about 810  near 75%
M7, north-west, over 110 um      1,600  1,200   about 910  76%
north arm                        758    568     300 jogged 53%
horizontal arm, inner 16 um      706    530     about 150  28%
                                                jogged
gap under the keep-out           165    120     about 100  83%
strip, above vertical channel    2,210  1,660   1,056      64%
================================ ====== ======= ========== ==========

The north arm keeps about 270 usable tracks for the control links, whose own
wires there are not counted yet. The free tracks of the strip are counted over
its 36.7 um of rows, and those of the strip and the gap leave out the M2
tracks under the rails.

If the top's M8 straps land on the partitions' M6 straps through stacked vias,
in all four placements, the M7 straps can stop at the partitions' edges and
give their 7% of M7 back.

The route stage's channel report (*Tile flow*, section Global route)
measures these cuts, as the demand of a route without track limits against
75% of the free tracks. Run tile-09 (run g) measured the placed tile on a
stand-in abstract with the new pins before the clock tree, and run tile-10 the
tile on the hardened partition after the tree and its repair:

================================ ========== ============ ============
Cut                              Plan       tile-09      tile-10
================================ ========== ============ ============
M7, north-west                   76%        70-75%       70-76%
M7, north-east                   near 75%   90-91%       88-89%
north arm                        53%        30%          33-50%
gap under the keep-out           83%        26%          26%
strip, above vertical channel    64%        86%          83%
strip, west quarter              \-         51%          54%
strip, east quarter              \-         55%          56%
================================ ========== ============ ============

M7 fits over both north partitions, so the plan's fallback of a lane slice in
the south strip or the vertical arms is not taken. The middle of the strip
carries more than the plan's 1,056 wires (1,375 in run tile-10), because the
crossbar's control and every skid's head nets meet there. Both runs had the
M7 straps 21.6 um apart, which take half the M7 tracks of the present grid's
straps. With the straps at 10.8 um (run tile-11) the demand over the
north-east is 91% of its usable tracks and over the north-west 77%, and the
strip's middle 83%.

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
register pins about 74 um and the activation pins about 68 um. The floorplan
finds the pins by query. Each partition's window holds the area of its three
links at 40% density, 42 um of the arm, centered on the span of its control
pins, and each link takes a share of the window by its area, in the order of
its pins. The gates of the drain link carry no instance path, so they are
found by query too: every free gate whose loads or whose drivers all lie in
the link. In the north arm the windows stand beside the bus wires that climb
from the crossing.

Repair buffers join the region of the cell that drives them. In the link and
port regions a buffer joins only when all its loads are inside too, because
the wires that leave them run across the tile and the small regions would
crowd. A buffer on a partition's output joins the region that holds all its
loads, which stands by the pins. A cell whose loads all stand in one crossbar
slice joins that slice before any of these rules apply, and the buffers that
split the long nets of the top join no region (*Tile flow*, section
Placement). The port stage's own logic is found by query:
every cell whose outputs reach only the stage's registers or the fabric output
pins. ``port_ready`` joins the port stage, because the pop decision and the
sum counter that it feeds stand next to the port.

Tile pins
---------

================================ ======= ================================================
Ports                            Edge    Span
================================ ======= ================================================
``clk``, ``rst_n``, ``fab_in_*`` west    15.00 to 135.76 um, below the fabric output
``fab_out_*``                    west    136.76 to 156.76 um, below the directory strips
``cfg_*``, ``scan_*``            south   10.00 to 173.92 um, under the south-west
                                         partition
================================ ======= ================================================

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
tile. The tree of ``clk`` has a tap for each of nine groups of sinks, with
three levels below each tap that follow the long side of its group (*Tile
flow*, section Clock trees). The groups are the west column, the south strip,
each half of the horizontal channel, each vertical arm and three equal parts
of the north strip, from the array's west edge to the keep-out, which hold
the crossbar's flops. The partitions' clock pins hang on the taps of the
vertical arms. A single tree over the whole tile had spread its latency over
608 ps (run tile-06). In the sign-off of run tile-10 the port registers were
clocked within 32.0 ps of their mean at SS, against a bar of 45.5 ps.

Keep-out
--------

The keep-out covers x and y from 293.32 to 328.32 um. It is a placement
blockage and a routing obstruction on each of M1 to M7, and the rows are cut
back from it before the taps are placed, so that no end cap stands inside it.
The M8 and M9 mesh passes over it. The M7 straps stop at its edge. The routed
tile is held to the same keep-out on every layer through M7 by the floorplan
check, so the columns that turn west below it must stay in the gap.

Power grid
----------

============ =========== =========== ============ ================================
Layer        Direction   Width (um)  Pitch (um)   Extent and joins
============ =========== =========== ============ ================================
M1, M2       horizontal  0.018       row rails    the top's rows
M7           vertical    0.288       10.8         whole tile but the keep-out;
                                                  vias to the partitions' M6
                                                  straps, to the strips' M4
                                                  rails and to the M2 rails
M8           horizontal  1.6         10           whole tile, keep-out included
M9           vertical    1.6         10           whole tile, keep-out included
============ =========== =========== ============ ================================

Each pitch is that of one rail, and VDD and VSS alternate at half of it. The
M7 offset follows the vertical channel, so that one VDD strap and one VSS
strap stand 2.7 um either side of its middle for the rows there and no third
strap takes its tracks. The horizontal channel's rows reach the M7 straps that
cross it. The M8 and M9 straps of VDD are centered 6.08 um from the die's
south and west edges plus a multiple of 10 um, and those of VSS 11.08 um.

Each partition draws about 108 mW through its M6 straps. In run tile-10 the
flow's drop estimate, with the partitions at 107.7 mW in place of the plan's
56 mW, gave 25.7 mV at the partitions' pins with M7 at 21.6 um and the mesh at
20 um, and 6.0 mV with this grid, so both pitches were halved. Wider straps
helped less (18.5 mV for M7 at 0.576 um, 24.0 mV for a 2 um mesh).

The partitions join from their M6 straps to M7, because their grid ends on
M6, and the directory strips join from their M4 rails to M7. Vias between M6
and M7, and those from M7 down to M4 and to the M2 rails, have a cut pitch of
0.34 by 0.08 um, and those between M8 and M9 one of 0.114 um, as the kit's
spacing rules need.

In the north strip only every second M7 strap of each rail drops to the
rails, those 21.6 um apart in line with the vertical channel's pair, together
with the last two straps of each rail, within 16.2 um of the keep-out's west
edge, which feed the east ends of the rows. Since the directory strips cut
the strip's rows at the west column, the rows' west ends are fed only from
the east, by VDD at 55.46 um and VSS at 60.86 um; the strip's first two
slices there hold no crossbar cell. Every horizontal bus of the
strip crosses each strap that drops, and each via stack blocks 120 of the
strip's 667 M4 tracks and 142 of its 500 M6 tracks there (run tile-10). The
stage builds the whole grid and then takes the vias and patches of the other
stacks out of the strip, from the array's west edge to the keep-out. Over the
west column every strap keeps its stack.

The VSS strap over the 1.1 um between the west column and the partitions
keeps no stack in the horizontal channel. While the directory strips covered
M1 to M4 over the channel's height (until run tile-13), the top's nets between
the west column and the channel dropped into it there, its stacks to every
rail walled that gap on M3 to M6, and the detailed route of the ECO stage
stalled on it (run tile-12). The rails of the channel's west end are fed by
the next two straps, 5.4 and 10.8 um east.

Each feed of a rail is a stack of single vias from M2 to M7, about 66 ohms, so
the cells that draw most stand between a VDD and a VSS feed of their row, each
on rails of its own. The clock tree's stage moves every clock buffer but the
leaves there (*Tile flow*, section Clock tree), and splits the north strip's
leaves by height, whose band at the strip's middle had dropped 12.4 mV (run
tile-12).

The supply pins are the bump sites on M9, 1.6 um squares centered where an M9
strap of a rail crosses an M8 strap of the same rail, on every second strap of
each, so each rail keeps a bump every 20 um in x and y. The sites of VDD start
at (6.08, 6.08) um and those of VSS at (11.08, 11.08) um, 289 for VDD and 256
for VSS. The pitch of 20 um is the specification's, and a site on the straps'
centers covers their whole width. The grid generator also leaves a supply pin
at each end of every M7, M8 and M9 strap that meets the die edge, where the
specification has no supply. The drop analyses (``make tile-ir`` and ``make
tile-drop``) feed the grid at the bump sites alone since run tile-13; the
sign-off's drop check also feeds it at the M9 pins on the die's edge.

The sign-off's drop check of run tile-10 read 9.56% on VDD and 10.04% on VSS
at the partitions' pins, against the top's 1.5%, but it injects each
partition's current at the midpoints of its supply pins on the partition's
centre line, from where most of it reaches M7 through two straps (*Tile
flow*, section Static drop).
``make tile-drop`` analyses the routed tile with that current spread over the
partitions' pins. ``make tile-ir`` estimates the drop of the placed tile at
0.63 V on the plan's power, 56 mW for each partition and 8 mW for each
directory memory.
