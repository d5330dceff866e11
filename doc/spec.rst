Engine specification
====================

The engine multiplies a stream of INT8 activations by a block-sparse INT8
weight matrix of 4,096 rows and 4,096 columns and accumulates 4,096 INT32
column sums. It is built in ASAP7 as the tile ``spmm_tile``, which holds four
placements of one hardened partition, ``spmm_part``, around a shared top. The
core clock runs at 1.1 GHz (909 ps). What is seen at the tile's ports and
registers is given in the *Interface specification*, and the partition
boundary in the *Integration notes*.

Data flow
---------

An activation arrives from the router as one wavelet that carries an INT8
value and a row. ``fabric_in`` decodes its color, and ``directory`` reads the
row's entry, which gives the owning partition, the first header, the header
count and the byte offset of the row's values. ``dispatch`` sends the
activation with these fields to the owner while it holds a credit for that
partition's queue. Otherwise it holds the input, and activations leave in the
order in which they arrived.

In the partition, ``act_queue`` holds up to four activations. ``block_walker``
takes one at a time and walks the row's headers at one block per cycle, and it
moves on to the next row without an idle cycle. It keeps a running byte offset
that starts at the directory's offset and grows by the popcount of each
bitmap, so a header needs no stored offset. A block's bytes can straddle two
16-byte words. The value words are therefore split between two macros, even
words in one and odd words in the other, and ``value_store`` reads the word
that holds the block's first byte and the word after it in the same cycle.
``value_align`` rotates that 256-bit pair to the block's 128-bit window.

One bitmap both places the packed values on the lanes and gates the product
registers, as described in the reference digest, MaskPE article ("MaskPE: One
Mask, Two Roles: Weight Placement and MAC Gating in Systolic Arrays"), section
on innovations and implementation details. In ``lane_expand``, lane ``i``
takes byte ``popcount(bitmap[i-1:0])`` of the window when ``bitmap[i]`` is
set. In ``mac_lanes`` the product register of lane ``i`` is clock gated by
``valid & bitmap[i]``, and its output is masked to zero by the registered
bitmap bit. A gated lane still holds the product of an earlier block, and the
mask keeps that product from reaching a sum.

``prod_out`` sends the 16 INT16 products with their column block into the
crossbar, which delivers the bundle to the partition that owns the column
block. The crossbar stands in the north strip of the tile, above the
partitions. The skid of each source and the round-robin arbiter, 4:1
multiplexer and output register of each destination are spread along the strip
by bit, and their control stands at the middle of the strip (see `Tile`_).

Column block ``c`` is owned by partition ``c[1:0]`` and held there as local
block ``c[7:2]``. Sum ``16c + l`` lies in word ``c[7:2]`` of bank ``l/2``, in
bits 31:0 for an even lane and bits 63:32 for an odd one. A bundle therefore
updates one word in each of the eight banks of ``acc_bank``, which add the
products by read-modify-write and forward a result that is still being written
to the next update of the same word (see `Accumulate loop`_).

A drain wavelet ends the vector. When every earlier activation has been
applied and no update is in flight, ``drain_ctrl`` in each partition reads and
clears its 1,024 sums in local order. ``drain_merge`` takes 16 sums from each
partition in turn (local block 0 of partitions 0 to 3, then local block 1, and
so on), which is ascending column order, and sends one sum per cycle. A drain
takes 4,096 cycles when the output is not held.

Units
-----

The unit names are fixed. Macros, clock gates and synchronizers are
instantiated through wrappers (``sram_*``, ``rf_*``, ``clock_gate``,
``sync_2ff``), so that a change of kit touches only the wrappers.

Top (``spmm_tile``):

==================== ==========================================================
Unit                 Function
==================== ==========================================================
``fabric_in``        input port and color decode
``directory``        the two directory macros, row lookup and register access
``dispatch``         one credit counter and one activation link per partition
``crossbar``         4x4, a two-entry skid per source, and a round-robin
                     arbiter, 4:1 multiplexer and output register per
                     destination
``drain_merge``      collects the partitions' sums in column order onto the
                     output port
``cfg_bridge``       register-port handshake on ``cfg_clk`` and the crossing
                     into the core clock
``tile_regs``        colors, status and counters
reset synchronizers  one ``sync_2ff`` for each reset, in its own domain
==================== ==========================================================

Partition (``spmm_part``):

==================== ==========================================================
Unit                 Function
==================== ==========================================================
``act_queue``        activation FIFO of four entries and credit return
``block_walker``     header addresses, running value offset, row switch with
                     no idle cycle
``header_store``     header macro
``value_store``      even and odd value macros
``value_align``      byte rotation of the 256-bit pair to the block's window
``lane_expand``      places the packed bytes on the 16 lanes by bitmap
``mac_lanes``        16 INT8 multipliers and the INT16 product registers,
                     gated and masked by bitmap
``prod_out``         two-entry skid and product port register
``acc_bank``         eight instances, each one two-port macro, two INT32
                     adders and the forwarding register
``drain_ctrl``       drain read and clear, and the accumulator clear after
                     reset
``part_regs``        partition registers, staging registers and the routing
                     of register accesses to the macros
==================== ==========================================================

Memories
--------

All memories are macros of the ASAP7 kit. Sizes are the macros' outlines in
the kit's LEF.

============ ======================= =========== ========================== =============
Memory       Macro                   Count       Contents                   Size (um)
============ ======================= =========== ========================== =============
Directory    ``fakeram7_2048x39``    2 per tile  4,096 row entries, 2,048   20.33 x 166.6
                                                 per macro
Headers      ``fakeram_256x64``      1 per       512 headers, two per word  16.72 x 42
                                     partition
Values       ``fakeram_256x128``     2 per       8 KB of packed INT8        16.72 x 84
                                     partition   values, even words in one
                                                 macro, odd in the other
Accumulators ``fakeregfile_64x64``   8 per       1,024 INT32 sums, two per  8.36 x 28
                                     partition   word, separate read and
                                                 write ports
============ ======================= =========== ========================== =============

A partition holds 1 + 2 + 8 = 11 macros, and the tile 4 x 11 + 2 = 46. The
macro area of one partition is

* headers: 16.72 x 42 = 702.2 um2,
* values: 2 x 16.72 x 84 = 2,809.0 um2,
* accumulators: 8 x 8.36 x 28 = 1,872.6 um2,

which is 5,384 um2 in all. The two directory macros take 2 x 20.33 x 166.6 =
6,774 um2 of the top.

The header, value and directory macros have a single port and no write mask.
Each accumulator macro has a read port and a write port, both on the core
clock. The kit's macro models are typical-only, and the macro power figures
are estimates as well. The figures below that rest on a macro's timing or
power are therefore estimates.

Pipeline and latency
--------------------

The partition front end has one stage for each step:

===== ================ ===================================================
Stage Unit             Step
===== ================ ===================================================
1     ``block_walker`` header address sampled by the header macro
2     ``header_store`` header registered, byte offset of the block updated
3     ``value_store``  even and odd value words read
4     ``value_align``  128-bit window selected
5     ``lane_expand``  bytes placed on lanes
6     ``mac_lanes``    products registered (gated and masked)
===== ================ ===================================================

From the product register to the accumulator write a bundle takes seven
cycles. The stages are listed in the *Integration notes*, section Partition
boundary. All 16 source and destination pairs, the partition's own included,
pass the same stages, so the latency and the hazard window of the accumulate
loop are the same everywhere. The limit is nine cycles, which leaves two. A
stage added for placement is added to every pair, so that the latency stays
equal.

Accumulate loop
~~~~~~~~~~~~~~~

The bank distribution register presents the read address, and the macro
samples it at edge R (edge 6 of the latency table). The read data arrive at
the two INT32 adders of the bank, which add the sign-extended products of the
two lanes. The result goes straight to the write port and into a 64-bit
forwarding register, and both sample it at edge R+1. This loop from the read
data through the adders and the forwarding multiplexer to the write data must
close in one cycle. Its budget at the slow corner:

+-------------------------------------------------------+-----------+
| Item                                                  | Time (ps) |
+=======================================================+===========+
| clock period                                          | 909       |
+-------------------------------------------------------+-----------+
| setup uncertainty                                     | -30       |
+-------------------------------------------------------+-----------+
| macro read data after the edge (218 ps in the typical | -240      |
| model, with the Liberty derate)                       |           |
+-------------------------------------------------------+-----------+
| macro write data setup                                | -50       |
+-------------------------------------------------------+-----------+
| skew between the macro's read and write clock pins    | -10       |
+-------------------------------------------------------+-----------+
| left for adders, multiplexer and wire                 | about 580 |
+-------------------------------------------------------+-----------+

The 240 ps and 50 ps come from the typical-only macro model, so the 580 ps is
an estimate until the macro has a slow-corner model.

When the previous update hit the same word, that word is written at the edge
at which the next update reads it, and the next update takes the forwarding
register instead of the macro's read data. The address comparison is made one
stage earlier and registered, so the multiplexer select is a flop output and
only data passes through the loop. Because the forwarding register is taken
whenever the previous update wrote the word, the result does not depend on
what the macro returns for a read and a write of one word at the same edge.
Updates two or more cycles apart read the written word from the macro.
Back-to-back updates to one sum therefore run at full rate.

A register access to an accumulator passes through the same stage in place of
a bundle (see `Register port and resets`_).

Flow control and throughput
---------------------------

The top accepts one activation per cycle, and a directory lookup takes one
cycle of one macro. ``dispatch`` keeps one credit counter per partition, which
starts at four, the depth of ``act_queue``. It spends a credit for every
activation that it sends, and the partition returns one with ``act_credit``
when it pops an entry. A partition whose rows hold four or more blocks pops at
most one entry every four cycles, and four credits keep its queue from running
dry while the input has rows for it.

A destination accepts one bundle in every cycle, and ``acc_valid`` is not held
back. Two sources that meet on one destination in a cycle are resolved by that
destination's round-robin arbiter, and the loser waits in its skid. A ready
that crosses the partition boundary is registered once, in the receiving skid,
and the sender's port register takes it with no second register. The ready
round trip is then two cycles, and two skid entries carry one bundle per
cycle. The drain link follows the same rule. ``prod_out`` turns the registered
ready into a registered stall for the front end, which holds every stage with
one enable. A single-port macro re-reads the held address during a stall, so
its data are valid again when the stall ends.

Rotating owner order
~~~~~~~~~~~~~~~~~~~~

The tile reaches 64 MACs per cycle when every partition is busy and no two
sources meet on a destination. The weight layout that meets the second
condition, the rotating owner order, is stated in the *Interface
specification*, section Throughput, and the reference model's packer writes
it. It works as follows. Once every partition is busy, partition ``p`` sends
its blocks without a gap, one per cycle, and its ``j``-th block goes to
partition ``j mod 4``. If its first block leaves at cycle ``s(p)``, it sends
to partition ``(t - s(p)) mod 4`` at cycle ``t``. Rows owned round-robin and
offered one per cycle give ``s(p) = s(0) + p``, and the four sources then send
to four different destinations in each cycle.

The count ``j`` carries on from one row of a partition to the next. If it
restarted at every row, with block ``k`` of each row in partition ``k mod 4``,
rows of five blocks would fail. Partition 0 would then start its second row,
block 0 to partition 0, in the cycle in which partition 1 sends block 4 of its
first row, also to partition 0. With the count carried on, rows of five, six
and seven blocks keep every partition busy and reach 64 MACs per cycle, while
the input accepts 4/5, 4/6 and 4/7 of an activation per cycle. Rows of fewer
than four blocks cannot keep four partitions busy at one activation per cycle.

A stall of one front end (a register access to its headers or values, or a
lost arbitration) moves its phase against the others, and two sources can then
meet. No product is lost, and the rate under such traffic is not a target.

Throughput figure
~~~~~~~~~~~~~~~~~

The bench reports ``FIGURE macs_per_cycle`` from its workload run, rows of
four blocks owned round-robin and offered one activation per cycle in row
order. The figure is the rate at which activations are accepted over the
middle half of the run, times the blocks per row, times 16 MACs a block. All
16 lanes of a block count, gated or not, and a block counts as 16 MACs at
either lane count. The figure is therefore the rate while a vector is
computed. Its target is four times the lane count, 64 MACs per cycle at 16
lanes and 32 at 8. The drained sums of the run are checked against the
reference model.

The drain is outside that window. A vector that applies each of the 4,096 rows
once, with four blocks a row, takes 4,096 cycles of computation and 4,096
cycles of drain. Its whole-vector rate is about (4,096 rows x 64 MACs) / 8,192
cycles = 32 MACs per cycle. Beside the figure the bench reports
``FIGURE macs_per_cycle_vector``, the whole-vector rate of its own workload
(8,192 activations on rows of four blocks, then one drain), counted from the
first activation accepted to the last sum taken. It is 42.5 MACs per cycle in
the bench's ``workload`` test. Neither whole-vector rate is a target, and
neither are the rates of rows spread at random.

With 8 lanes (see `Size estimates`_) a block takes two cycles, and partitions
that start one cycle apart send to one destination at once. An 8-lane build
therefore offers its workload at one activation every two cycles.

Register port and resets
------------------------

``cfg_bridge`` has a config half on ``cfg_clk`` and a core half on ``clk``.
The config half takes a request from the port, captures the address, write
strobe and data, and passes the request to the core half as a level through
``sync_2ff``. The core half performs the access in the core clock and returns
an acknowledge level and the read data in the same way. The captured values
and the read data cross as qualified data. They are stable while the
synchronized level that qualifies them is high and need no synchronizer. The
behaviour seen at the port is given in the *Interface specification*, sections
Register port, Where accesses meet and Resets. It rests on the following
choices.

* The config half keeps its handshake state through a core reset, and only the
  core half is cleared. After the reset and the accumulator clear, the core
  half finds the request still raised and its own acknowledge low, performs
  the access and acknowledges it, so a pending request ends in exactly one
  acknowledge. A write that had already completed before the reset is
  performed again with the same data, which leaves the same result. The core
  half flags a request still raised when the reset ends, and while the flag
  stands a directory write takes a copy of ``DIR_HIGH`` that stopped at the
  reset, since the reset clears ``DIR_HIGH`` itself. The flag falls only when
  the sequence is back in IDLE with the request low, so an access that has
  started keeps the copy even where a config reset withdraws its request.
* Address, data and write strobe are captured in config-domain registers
  that have no reset and are loaded only when a request is taken. A config
  reset can arrive while the core half is sampling them. Because the reset
  leaves them alone and no new request is taken until the core half is idle,
  the core half sees stable values and a write cannot reach a wrong word.
* The core's busy flag, which the config half reads through a synchronizer,
  stays high from a core reset until the accumulator clear has finished, and
  the config half takes no new request while it is high. The clear owns the
  bank write ports, and a register write to an accumulator taken earlier
  could be lost or later zeroed by the clear.
* A register access to an accumulator passes through the same
  read-modify-write and forwarding stage as the updates. A write replaces only
  the addressed half of the word, takes the other half from the read data or
  the forwarding register, loads the forwarding register, and uses the same
  address comparison. An update to the same sum in the next slot therefore
  sees the written value.
* The access enters the bank as a fifth requester in the destination's
  round-robin arbiter (``acc_slot_req`` and ``acc_slot``), so it is served
  within five cycles even when the four sources fill every slot.
* A register access to a single-port macro (directory, header or value)
  takes two cycles of the unit that reads the macro: the access and a re-read
  of the held address. With one cycle, the stage behind the macro would take
  the register word as a block.

Each reset pin is asynchronous and passes a two-flop synchronizer in its own
domain. All registers then use the synchronized reset synchronously, because
ASAP7's scan flops have no asynchronous reset. Each port's ready, valid and
acknowledge are gated by the synchronized reset of their domain, so a
registered ready that is still high in the first cycle of a reset cannot
complete a transfer. In the core domain every unit of the tile takes the
synchronized reset through a register of its own beside it, so the reset
never crosses the tile in the cycle in which it is used, and every unit leaves
reset in the same cycle. The end of the accumulator clear reaches the units
through such registers too. The tile registers the reset twice on the way to
each partition, and the partition once more. After a core reset ``drain_ctrl`` writes zero to words 0 to
63 of all eight banks in parallel, which takes 64 cycles.

Clocks, modes and test
----------------------

=========== ====== ======== ======== =========== ===========
Clock       Source Period   Period   Setup       Hold
            edge   (func)   (shift)  uncertainty uncertainty
=========== ====== ======== ======== =========== ===========
``clk``     west   909 ps   10 ns    30 ps       8 ps
``cfg_clk`` south  5 ns     10 ns    150 ps      8 ps
=========== ====== ======== ======== =========== ===========

The two clocks are asynchronous. The only paths between them are the
synchronizer inputs and the qualified data of ``cfg_bridge``. Qualified data
are launched no later than the level that qualifies them, and the receiving
side uses them no earlier than one receiving cycle after its first
synchronizer flop can have sampled that level. That is the written reason for
constraining these paths by a maximum delay of one core clock period (909 ps),
the shorter of the two periods, instead of by the clock relation.

Port budgets, with a BUFx4 RVT driver model and a 4 fF load on every port:

===================================== ======= =========== =====================
Interface                             Edge    Clock       Input and output
                                                          delay
===================================== ======= =========== =====================
Fabric input and output               west    ``clk``     360 ps
Register port                         south   ``cfg_clk`` 2.75 ns
Test (shift mode)                     south   both        2.5 ns
===================================== ======= =========== =====================

The library set is RVT, LVT and SLVT, with SLVT on at most 32% of the cells.

There are two modes. In ``func`` the pin ``scan_en`` is held at 0. In
``shift`` both clocks run at 100 MHz and ``scan_en``, which is 1 while the
chains shift, is timed like the other test ports, so that its turn between
shift and capture reaches every scan enable within the period. Each partition has
four scan chains on ``clk``. The top joins chain ``i`` of each of the four
partitions with the top's core-clock flops into top chain ``i`` (0 to 3) and
balances the four in length. The config domain has a separate chain, top chain
4 on ``cfg_clk``, which gives five top chains. Each chain stays in one clock
domain and needs no lock-up latch. Synthesis maps to plain flops, and the
inverting scan flop SDFHx1 is swapped in after the floorplan. The chains are
stitched by location after the first global placement. Clock gates are ICGx1
with ``SE`` on ``scan_en``, so that gated registers shift.

Size estimates
--------------

========================== ================ ========
Level                      Cells (estimate) Macros
========================== ================ ========
partition (``spmm_part``)  26,000           11
top of ``spmm_tile``       15,000           2
tile in all                119,000          46
========================== ================ ========

The tile total is 4 x 26,000 + 15,000 = 119,000 cells. The number of lanes per
partition sets the size. ``LANES`` in ``spmm_pkg`` is 16, as planned. If trial
synthesis gives an area that calls for it, 8 is accepted, and a block then
takes two cycles. The throughput target follows the lane count (see
`Throughput figure`_).

Floorplan
---------

Partition
~~~~~~~~~

The partition is near-square and sized for 54% utilization, counted as
standard-cell plus macro area over the core area on the final placement, with
scan, hold, clock tree and repair cells included. The 26,000 cells take about
4,000 um2 once these are in (an estimate), and the macros 5,384 um2. The core
area is then (4,000 + 5,384) / 0.54 = 17,380 um2, a square of 132 um, or about
130 um on a side. The outline is fixed at RTL freeze from a placed scan
netlist with that allowance.

In the partition's own frame the ports are on the north and east edges, and
the port corner is the north-east one. The port list of the *Integration
notes* has 700 pins: activation 41, product 266, bundle and slot 265, drain
36, register 81, scan 9, and clock and reset 2. The 531 bus pins (product,
bundle and slot) stand on the north edge on M5, over about 110 um from the
port corner, so that every bus wire leaves into the horizontal channel in all
four placements. The 169 control pins (activation, drain, register, scan,
clock and reset) stand on the south half of the east edge on M4. The pin order
is given in the *Tile floorplan*, section Partition pins.

The eight accumulator banks stand in two columns of four near the port corner.
The west column is mirrored, so that the pins of both columns face a shared
channel that holds the adders and forwarding registers. The value and header
macros stand along the west and south edges, with their pins facing the
walker, align and multiplier logic in the middle. Macros are placed R0 or MY
only, because the kit's macros have their signal pins on one vertical edge in
M4. The macro positions are derived in the *Partition flow*, section
Floorplan.

Tile
~~~~

The tile is square. The two directory strips stand side by side in a west
column of 50 um, which also holds the input, dispatch and drain logic near the
fabric ports. The strips take 2 x 20.33 = 40.7 um of its width. The four
partitions sit east of the column as a 2 x 2 array with 12 um channels:

============ ============
Position     Orientation
============ ============
south-west   R0
south-east   MY
north-west   MX
north-east   R180
============ ============

The four port corners then face the channel crossing. The width of the tile is
50 + 132 + 12 + 132 = 326 um, about 330 um with the outline rounded up. A
square of that side leaves 326 - (132 + 12 + 132) = 50 um of height beside the
partitions. It is spent as a 15 um south strip, which holds the register and
test logic near their ports, and a 35 um north strip, which holds the
crossbar. The north strip is as high as the 35 x 35 um keep-out at the
north-east corner, so the keep-out lies wholly in the strip and the north-east
partition keeps its mirrored position. The keep-out is a placement blockage
and a routing blockage on M1 to M7. M8 and M9 power pass over it. In the west
column the directory strips stand above the horizontal channel, with their
bottoms level with the north partitions' south edge, so that the channel's
west end opens onto the column's logic and the wires between the column and
the array enter the channel on every layer. They leave the column's
157.7 um below them to the logic (*Tile floorplan*, section West column), and
their tops reach into the west column's part of the north strip, which holds
no crossbar cell.

A 4 x 4 crossbar of 264-bit buses carries 4 x 264 = 1,056 wires across each of
the two center lines of the array, whatever its structure, and a 12 um channel
has about 700 tracks along its length. The crossbar therefore stands in the
north strip, whose height is set by the keep-out and which holds nothing else,
and its buses run on M7 over the partitions, which route only up to M6. The
first layout of the tile placed the crossbar in the channel arms at the port
corners. About 800 crossbar flops per corner filled 52% of the arms' area, so
repair found no room beside its drivers. After repair the global route needed
93% to 135% of each arm's tracks, and the first drop map peaked at 20.9% at an
arm's mouth, where the repair buffers piled up (run tile-08 and the runs
before it, estimates).

Every bus wire leaves its pin into the horizontal channel, climbs to M7 there
and runs north over the north-west or north-east partition into the strip. A
wire of a south partition crosses the channel on its way. The channels are 12
um wide, which is also their limit, and the vertical channel holds the control
links and no cell of the crossbar. About 150 wires of each side, those of the
pins nearest the port corners, jog up to 16 um along the horizontal channel
into the crossing and run up the north arm of the vertical channel instead,
which relieves M7 over the north partitions. In the north-east placement the
columns under the keep-out turn west on M2, M4 and M6 in the 2.8 um gap
between the partition and the keep-out before they enter the strip. The track
budget of each of these routes is given in the *Tile floorplan*, section Track
budgets.

Bit ``i`` of every source skid and every destination register stands in the
strip above the columns of bit ``i``, so the wires of a bit run along the
strip only between the west and the east pair of columns. The arbiters and the
skid control stand at the middle of the strip above the vertical channel,
within about 110 um of every bit. The strip holds about 3,200 flops (four
skids of 2 x 264 and four output registers of 264), about 2,200 um2 with their
multiplexers and buffers. That is near 25% of the strip east of the west
column, about 9,000 um2.

The crossbar keeps its stages, and the latency stays seven cycles for every
pair. Each top stage is one wire of at most about 250 um: from the source's
port register up to its skid, from the skid along the strip to the
destination's output register, and from there down to the destination's port
register. The partition port budgets are derived from these wires.

M7 over the north partitions is the tightest resource. The first global route
of this floorplan measures it, the north arm, the gap and the middle of the
strip before anything else is settled. If M7 does not fit, a share of the
lanes moves to a crossbar slice of its own, either in the south strip with
those lanes' columns over the south partitions, or at the partitions' east
edges in the vertical arms. The skid control and arbiters of the slice then
run as a second copy in lock step with the first, on the same inputs, and the
testbench asserts in every cycle that the two copies agree.

Partitions route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry
only power.

Power
-----

The partition grid has M1/M2 rails and M5/M6 straps, and its M6 straps are its
supply pins. The top has an M8/M9 mesh over the whole tile, the keep-out
included, with vias down to the partitions' M6 straps and to the top's rows.

The tile draws about 250 mW. The macros account for 176 mW of it, from the
estimates per macro (6 mW per 256x128, 4 mW per 256x64, 3 mW per 64x64 and 8
mW per 2048x39):

* per partition: 2 x 6 + 4 + 8 x 3 = 40 mW, so 160 mW for four,
* directory: 2 x 8 = 16 mW.

Over 0.33 x 0.33 = 0.109 mm2 that is about 2.3 W/mm2 on average, and more in
the band of accumulator banks around the channel crossing. Power enters at M9
bump sites, at a 20 um pitch for each rail to start. The first drop analysis
sets the pitch and the mesh width over that band.

The static drop limit of 2.5% per rail covers the path from the bump to the
cell, and the drops of the two levels add along it. It is split as 1.0% inside
the partition and 1.5% at the top, because the top mesh carries the current of
the whole tile from the bumps while a partition grid carries only the
partition's current.

Sign-off levels
---------------

=============== ============================= ================================
Level           Configuration                 Contents
=============== ============================= ================================
``spmm_part``   ``signoff/spmm_part.toml``    11 macros, tested where it stands
                                              by the tile bench
``spmm_tile``   ``signoff/spmm_tile.toml``    2 macros and 4 partitions
=============== ============================= ================================

Both levels must meet timing at SS, 0.63 V, 100 C with 5% OCV, and hold must
also be met at FF. The project's own scripts cover what the sign-off command
does not: flat timing of the tile across both levels in both modes with
extracted parasitics, the scan shift simulation through every chain, the
four-state reset simulation, the floorplan checks (utilization, channel width,
keep-out, pin sides, macro orientation, routing layers), the Vt mix, and the
latency of all 16 pairs to every bank.
