Interface specification
=======================

The engine multiplies a stream of INT8 activations by a block-sparse INT8
weight matrix of 4,096 rows and 4,096 columns and accumulates 4,096 INT32
column sums. This document gives everything that is seen at the tile's ports
and registers. The data flow, floorplan and clocking are in the engine specification, and
the partition boundary is described in the integration notes.

Ports
-----

Every port is synchronous to the clock named in the table. The fabric ports
face the router on the west edge, and the register and test ports sit on the
south edge.

================== ===== ======= =================================================
Port               Dir   Clock   Function
================== ===== ======= =================================================
``clk``            in            core clock, 909 ps
``rst_n``          in    async   core reset, active low
``fab_in_valid``   in    clk     input wavelet valid
``fab_in_ready``   out   clk     input wavelet accepted when valid and ready
``fab_in_data``    in    clk     32-bit wavelet
``fab_in_color``   in    clk     5-bit wavelet color
``fab_out_valid``  out   clk     output wavelet valid
``fab_out_ready``  in    clk     output wavelet taken when valid and ready
``fab_out_data``   out   clk     one INT32 column sum
``fab_out_color``  out   clk     output color (``COLORS.OUT``)
``cfg_clk``        in            register-port clock, 5 ns, asynchronous to clk
``cfg_rst_n``      in    async   register-port reset, active low
``cfg_req``        in    cfg_clk request, four-phase
``cfg_we``         in    cfg_clk 1 for a write
``cfg_addr``       in    cfg_clk 18-bit word address
``cfg_wdata``      in    cfg_clk write data
``cfg_ack``        out   cfg_clk acknowledge, four-phase
``cfg_rdata``      out   cfg_clk read data, valid while ``cfg_ack`` is high
``scan_en``        in            scan shift enable, 0 in functional mode
``scan_in[4:0]``   in    clk,    chains 0 to 3 on clk, chain 4 on cfg_clk
                         cfg_clk
``scan_out[4:0]``  out   clk,    as ``scan_in``
                         cfg_clk
================== ===== ======= =================================================

Fabric input
------------

A wavelet is transferred in every cycle in which ``fab_in_valid`` and
``fab_in_ready`` are both high. ``fab_in_data`` and ``fab_in_color`` need to be
stable only in that cycle. The tile decodes the color as follows.

======================== ==================================================
Color                    Action
======================== ==================================================
``COLORS.ACT``           activation: value in bits 7:0 (INT8, two's
                         complement), row in bits 19:8; bits 31:20 ignored
``COLORS.DRAIN``         ends the vector: all sums are drained (see below);
                         data ignored
any other                dropped and counted in ``DROP_COUNT``
======================== ==================================================

If ``COLORS.ACT`` and ``COLORS.DRAIN`` are equal, the wavelet is an
activation. Activations are applied in the order in which they arrive, and
every activation accepted before a drain wavelet is included in the sums that
the drain sends. After a drain wavelet is accepted, ``fab_in_ready`` stays low
until the last sum of that drain has been taken on the output port.

An activation on row ``r`` adds ``a * W[r][n]`` to sum ``n`` for every nonzero
weight of the row, where ``a`` is the activation value. Products are exact
INT16 values, and sums wrap modulo 2^32. A row whose header count is zero
changes nothing but is still counted in ``ACT_COUNT``.

Fabric output
-------------

A drain sends the 4,096 sums in ascending column order, sum 0 first, one
wavelet each, with ``fab_out_data`` the sum as a two's complement INT32 and
``fab_out_color`` equal to ``COLORS.OUT``. Each sum is cleared to zero as it is
read, so the next vector starts from zero. ``fab_out_ready`` may be held low for
any number of cycles, and ``fab_out_valid``, ``fab_out_data`` and
``fab_out_color`` then hold. A write of ``COLORS.OUT`` during a drain takes
effect from one sum of that drain onward, and which sum is free. The tile never
sends a wavelet outside a drain.

Weight format
-------------

The weight matrix is stored as block lists. Column block ``c`` (0 to 255) is
columns ``16c`` to ``16c+15``, and lane ``l`` of the block is column ``16c+l``.
Each row has a list of nonzero blocks. A block is a header, which gives its
column block and a 16-bit bitmap with bit ``l`` set for every nonzero lane, and
its packed values, the nonzero INT8 weights in ascending lane order.

Row ``r`` is owned by one partition, which holds its headers and values. The
directory entry of row ``r`` gives the owner and where the row's block list
starts.

Directory entry (39 bits, one per row):

========= ====== ======================================================
Bits      Field  Meaning
========= ====== ======================================================
1:0       OWNER  partition that holds the row
10:2      HSTART index of the row's first header in the owner, 0 to 511
19:11     HCOUNT number of headers, 0 to 256
32:20     VOFF   byte offset of the row's first value in the owner
38:33            reserved, written as 0
========= ====== ======================================================

Header (24 bits, 512 per partition):

========= ====== ======================================================
Bits      Field  Meaning
========= ====== ======================================================
7:0       CBLK   column block
23:8      BITMAP bit ``l`` set when lane ``l`` has a nonzero weight
========= ====== ======================================================

The row's headers are ``HSTART``, ``HSTART+1`` and so on, modulo 512. Its values
start at byte ``VOFF`` of the owner's 8 KB value space and are packed in header
order with no gap: header ``k`` takes as many bytes as its bitmap has set bits,
and lane ``l`` of that block takes byte number ``popcount(BITMAP[l-1:0])`` of
the header's bytes. Byte addresses wrap modulo 8,192. A bitmap of zero is legal
and takes no bytes. A block of ``n`` bytes may straddle two 16-byte value words,
including words 511 and 0.

Column block ``c`` is accumulated in partition ``c mod 4``. A row's blocks may
name any column block, in any order, and a row may name one column block
twice. The throughput that the tile reaches depends on the order (see
Throughput), but the sums do not.

Throughput
----------

The tile accepts one activation per cycle and each partition processes one
block per cycle, so the tile reaches four blocks, 64 multiply-accumulates, per
cycle when every partition is busy and no two partitions send to the same
destination partition in one cycle. Weights meet the second condition when
they are written in rotating owner order:

* rows are owned round-robin, row ``r`` by partition ``r mod 4``;
* the ``j``-th block that a partition holds, counting through its rows in row
  order and through each row's headers in order, lies in a column block owned
  by partition ``j mod 4``.

For rows of four blocks, block ``k`` of every row then lies in partition ``k mod
4``. For rows of other lengths the rotation carries on from one row of a
partition to its next, so rows of five, six or seven blocks reach the same rate.
The reference model's packer writes this order.

When two partitions send to one destination in the same cycle, the
destination's arbiter takes them in round-robin order and the other waits. No
product is ever lost, and the sums are the same.

Drain
-----

A drain starts once every activation accepted before the drain wavelet has
been applied, with no update in flight. The partitions then read and clear
their sums, and the tile sends them in order at one per cycle while
``fab_out_ready`` is high. ``STATUS.DRAIN`` is high from the acceptance of the
drain wavelet until the last sum has been taken. ``VECTOR_COUNT`` increments
when it has.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The master sets
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. The tile
takes the request, performs it in the core clock and raises ``cfg_ack``, with
``cfg_rdata`` valid for a read. The master then lowers ``cfg_req`` and the tile
lowers ``cfg_ack``. The master holds ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` until ``cfg_ack`` rises.

An idle tile (``cfg_ack`` low and the core domain idle, that is not in reset,
not clearing accumulators and with no access pending, for four ``cfg_clk``
cycles) takes a request at the first rising edge of ``cfg_clk`` that samples
``cfg_req`` high. A request waits with ``cfg_req`` high until then.

Response time, from ``cfg_req`` rising to ``cfg_ack`` rising, with the core
domain idle at the request:

============================================== =====================================
Target                                         Bound
============================================== =====================================
tile registers, staging registers              8 cfg_clk cycles
``PART_STATUS``, unmapped addresses            8 cfg_clk cycles
directory, headers, values                     8 cfg_clk cycles
accumulators, outside their partition's drain  10 cfg_clk cycles, under any traffic
accumulators, during their partition's drain   after that drain ends
============================================== =====================================

Register map
~~~~~~~~~~~~

Addresses are 18-bit word addresses. Every access transfers 32 bits. A read of
an unmapped address returns 0. A write to an unmapped address or to a
read-only register is ignored. Every such access is acknowledged.

============================ ============= ==== ==========================================
Address                      Name          Acc  Contents
============================ ============= ==== ==========================================
0x00000                      ID            R    0x0002_0410: version 2 in 31:16, four
                                                partitions in 15:8, 16 lanes in 7:0
0x00001                      COLORS        RW   ACT in 4:0 (reset 0), DRAIN in 12:8
                                                (reset 31), OUT in 20:16 (reset 1)
0x00002                      STATUS        R    bit 0 CLEAR (accumulator clear after
                                                reset), bit 1 DRAIN, bit 2 BUSY (any
                                                activation or update in flight, and
                                                the partitions reading their sums in
                                                a drain)
0x00003                      DIR_HIGH      RW   bits 6:0 (reset 0): entry bits 38:32
                                                for directory writes, loaded by
                                                directory reads
0x00004                      ACT_COUNT     R    activations accepted, wraps
0x00005                      DROP_COUNT    R    wavelets of other colors, wraps
0x00006                      VECTOR_COUNT  R    drains finished, wraps
0x00007                      STALL_COUNT   R    cycles in which the tile holds the
                                                fabric off, wraps
0x01000 + r                  DIR[r]        RW   directory entry of row ``r`` (0 to 4095),
                                                bits 31:0
0x20000 + 0x4000 p + offset  partition p   RW   partition space, ``p`` = 0 to 3
                                                (offset below)
============================ ============= ==== ==========================================

The four counters are 32 bits wide and wrap from 0xFFFF_FFFF to 0.

``STALL_COUNT`` counts the rising edges of ``clk`` at which ``fab_in_valid`` is
high and ``fab_in_ready`` is low, whatever the reason (a full input queue, a
drain or an access to the directory). After a core reset it is zero, and it
counts no edge before ``fab_in_ready`` first rises again, so the reset and the
accumulator clear that follows it are never counted. The fabric's software
reads it to find the tiles that set the rate of a wafer.

Release 1.2 added ``STALL_COUNT`` and raised the version in ``ID`` from 1 to 2.
Releases 1.0 and 1.1 read 0x0001_0410 from ``ID`` and 0 from address 0x00007.

A directory write stores ``{DIR_HIGH[6:0], wdata}`` in the entry. A directory
read returns entry bits 31:0 and loads bits 38:32 into ``DIR_HIGH``.

Partition space (offset 0x0000 to 0x3FFF within each partition):

==================== ============= ==== ==========================================
Offset               Name          Acc  Contents
==================== ============= ==== ==========================================
0x0000               PART_STATUS   R    bit 0 IDLE, bit 1 CLEAR, bit 2 DRAIN
0x0001 to 0x0003     STAGE[0..2]   W    staging of a wide word's lower parts
0x0400 + 16 w + l    ACC[w][l]     RW   sum of column ``16 (4 w + p) + l``
                                        (``w`` 0 to 63, ``l`` 0 to 15)
0x0800 + i           HDR[i]        RW   header ``i`` (0 to 511) in bits 23:0,
                                        bits 31:24 read 0
0x1000 + k           VAL[k]        RW   value bytes ``4k`` to ``4k+3``, byte
                                        ``4k`` in bits 7:0 (``k`` 0 to 2047)
==================== ============= ==== ==========================================

Headers and values are stored in words wider than 32 bits (two headers to a
64-bit word, sixteen bytes to a 128-bit word), and their memories have no
write mask. A write to any part of such a word except its last part loads the
staging register of that part's position (``STAGE[0]`` for header ``2m`` and
for ``VAL[4m]``, ``STAGE[1]`` for ``VAL[4m+1]``, ``STAGE[2]`` for
``VAL[4m+2]``) and leaves the memory unchanged. A write to the last part (header
``2m+1``, ``VAL[4m+3]``) writes the whole word, made of the staging registers
and the written data. To write a word, software writes its parts in ascending
address order. Reads return the memory's contents and never the staging
registers. Writes to ``STAGE`` load the staging registers directly, and a read
of ``STAGE`` returns 0. The staging registers are shared by headers and values
and are not cleared by reset.

A header word is ``{8'h0, HDR[2m+1], 8'h0, HDR[2m]}``; a write of ``HDR[2m+1]``
takes ``HDR[2m]``'s 24 bits from ``STAGE[0]`` bits 23:0.

Accumulator writes replace one sum and leave its neighbour in the same word
unchanged.

Where accesses meet
-------------------

+-----------------------------------------------+------------------------------------------------+
| Case                                          | Outcome                                        |
+===============================================+================================================+
| Register access to the directory during       | The input pipeline stops for two cycles (the   |
| traffic                                       | access and a re-read of the held row). No      |
|                                               | activation is lost or applied twice. A write   |
|                                               | takes effect for every activation accepted     |
|                                               | after ``cfg_ack`` rises; for an activation in  |
|                                               | flight at the write the order is free.         |
+-----------------------------------------------+------------------------------------------------+
| Register access to headers or values during   | The owner's front end stops for two cycles in  |
| traffic                                       | the same way. A write takes effect for every   |
|                                               | activation accepted after ``cfg_ack`` rises.   |
+-----------------------------------------------+------------------------------------------------+
| Write of ``COLORS`` during traffic            | ``ACT`` and ``DRAIN`` take effect for every    |
|                                               | wavelet accepted after ``cfg_ack`` rises. For  |
|                                               | a wavelet in flight at the write the order is  |
|                                               | free. For ``OUT`` see Fabric output.           |
+-----------------------------------------------+------------------------------------------------+
| Register access to an accumulator during      | The access takes one empty slot of that        |
| traffic                                       | partition's crossbar port, granted round-robin |
|                                               | with the four sources, and passes through the  |
|                                               | same read-modify-write stage as the updates. A |
|                                               | read returns every update that reached the     |
|                                               | bank before it, and a write is followed by     |
|                                               | every later update. Which updates of the       |
|                                               | current vector come before the access is free. |
+-----------------------------------------------+------------------------------------------------+
| Two updates to one sum in consecutive cycles  | Both are applied (forwarding). The same holds  |
| or one cycle apart                            | for a register write and an update.            |
+-----------------------------------------------+------------------------------------------------+
| Register access to an accumulator during a    | From the start of that partition's drain       |
| drain                                         | (``PART_STATUS.DRAIN``) until it ends, the     |
|                                               | access waits, and a read then returns 0 or a   |
|                                               | later write's value. An access served between  |
|                                               | the drain wavelet's acceptance and that start  |
|                                               | belongs to the vector that the drain ends.     |
+-----------------------------------------------+------------------------------------------------+
| Drain wavelet while activations are in flight | Drained sums include every earlier activation. |
+-----------------------------------------------+------------------------------------------------+
| Activation after a drain wavelet              | Held (``fab_in_ready`` low) until the drain    |
|                                               | ends; it belongs to the next vector.           |
+-----------------------------------------------+------------------------------------------------+
| Read of ``ACT_COUNT``, ``DROP_COUNT``,        | The read returns the count at one ``clk``      |
| ``VECTOR_COUNT`` or ``STALL_COUNT`` in        | edge between the request being taken and       |
| traffic                                       | ``cfg_ack`` rising. Which edge is free, so     |
|                                               | the count is exact only when it does not       |
|                                               | change in that time.                           |
+-----------------------------------------------+------------------------------------------------+

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the config domain. Each is
asynchronous at its pin and is synchronized in its own domain; every register
then uses the synchronized reset synchronously. No port accepts a transfer
while the logic behind it is in reset: ``fab_in_ready``, ``fab_out_valid`` and
``cfg_ack`` are forced low while their domain's synchronized reset is
asserted. The config domain's synchronized reset asserts on the second or
third rising edge of ``cfg_clk`` after its pin falls and releases on the second
or third edge after the pin rises. The core domain's reset passes one more
register beside each unit, so it asserts and releases on the third or fourth
rising edge of ``clk``. A port may still complete a transfer in the two cycles
after ``cfg_rst_n`` falls, and in the three cycles after ``rst_n`` falls.

Core reset alone (``rst_n`` low, ``cfg_rst_n`` high):

* Every activation, update and drain in progress is discarded. Counters,
  ``COLORS`` and ``DIR_HIGH`` return to their reset values. A directory write
  whose request the tile took before or during the reset stores the
  ``DIR_HIGH`` that stood before the reset, so it is performed with the data
  of the request. A request raised while ``rst_n`` is low may be taken during
  the reset or after the clear. ``STALL_COUNT`` counts no edge until ``fab_in_ready`` rises
  after the clear, even with ``fab_in_valid`` held high throughout.
* The directory, headers and values keep their contents.
* After the reset ends, the tile writes zero to every accumulator word, which
  takes 64 cycles. ``STATUS.CLEAR`` is high and ``fab_in_ready`` low until then,
  and the register port takes no new request until it has finished.
  ``fab_in_ready`` is first high at the 94th or 95th rising edge of ``clk``
  after ``rst_n`` rises (the 94th in simulation).
* A register request that was taken before or during the reset and not yet
  acknowledged is acknowledged exactly once. If the core domain had not
  finished the access when the reset arrived, the access is performed once the
  clear has finished, and a read returns the value after the reset. If the core
  domain had finished it, the acknowledge that was already crossing completes
  the request, and a read returns the value from before the reset. At the rated
  clocks, which of the two applies is free for a reset in the last three
  cfg_clk cycles before ``cfg_ack`` rises. A write is never performed with
  other data or at another address.
* The first activation and the first register access after the clear are
  served normally.

Config reset alone (``cfg_rst_n`` low, ``rst_n`` high):

* ``cfg_ack`` falls and the register port takes no request until the reset has
  ended and the core domain has finished any access that it had started.
* An access that the core domain had started is completed with the captured
  address and data, so a write either takes effect whole or not at all and
  never reaches another address. It is not acknowledged.
* The core domain keeps running: activations, updates and drains continue.
* A request that the master still holds high when the reset ends, or raises
  in the first cfg_clk cycle after it, is taken as a new request as soon as
  the core domain is idle.

Both resets together: as a core reset, with no request pending.

A reset of one domain alone must be held low for at least four cycles of that
domain's clock. After power-up both resets must be asserted together for at
least four cycles of the slower clock. The directory, header and value
memories then hold unknown contents until they are written.
