Integration notes
=================

The tile ``spmm_tile`` holds four placements of the hardened partition
``spmm_part`` around a shared top. Chip integration receives both levels as
views built from the final databases: the tile as one block to place in the
chip, and the partition for timing and checks inside it. Both rely on the
partition boundary below, and so does the partition's own sign-off.

Partition boundary
------------------

Every partition port is driven by a register on one side and received by a
register on the other, with no logic gate on the path across the boundary.
The partition has no instance number: the top routes every bundle by column
block, so all four placements hold the same netlist.

=================== ===== =======================================================
Port                Dir   Protocol
=================== ===== =======================================================
``clk``             in    core clock
``rst_n``           in    the tile's synchronized core reset, active low,
                          registered once more inside the partition
``act_valid``       in    one-cycle pulse per activation, with ``act_value``,
                          ``act_hdr_start``, ``act_hdr_count`` and
                          ``act_val_offset``; sent only against a credit
``act_credit``      out   one-cycle pulse each time the activation queue pops
                          an entry; the top starts with four credits
``prod_valid``      out   product bundle valid, with ``prod_cblk`` (column
                          block) and ``prod_data`` (lane ``l`` in bits
                          ``16l+15:16l``)
``prod_ready``      in    registered in the top's receiving skid; a bundle moves
                          in each cycle in which ``prod_valid`` and
                          ``prod_ready`` are both high
``acc_valid``       in    one-cycle bundle for this partition, with
                          ``acc_cblk`` (local block, column block bits 7:2) and
                          ``acc_data``; always accepted
``acc_slot_req``    out   one-cycle pulse: a register access to the accumulators
                          is waiting for a slot; at most one is outstanding
``acc_slot``        in    one-cycle pulse granting the requested slot, never in
                          a cycle with ``acc_valid``; the access then passes the
                          bank pipeline in place of a bundle
``drain_start``     in    one-cycle pulse: read and clear all 1,024 sums
``drain_valid``     out   sum valid, with ``drain_data``; sums leave in local
                          order, block 0 lanes 0 to 15 first
``drain_ready``     in    registered in the top's receiving skid
``drain_idle``      out   high when the partition has no activation, bundle,
                          update or register access in flight and is neither
                          clearing nor draining
``reg_req``         in    one-cycle pulse with ``reg_we``, ``reg_addr`` (offset
                          in the partition space) and ``reg_wdata``; one access
                          outstanding at a time
``reg_ack``         out   one-cycle pulse ending the access, with ``reg_rdata``
``scan_en``         in    shift enable
``scan_in[3:0]``    in    chain inputs, all on ``clk``
``scan_out[3:0]``   out   chain outputs
=================== ===== =======================================================

Latency from the product register to the accumulator write is seven cycles for
every source and destination pair, the partition's own included:

===== =================================================== ==========
Edge  Register                                            Level
===== =================================================== ==========
0     product register (``mac_lanes``)                    source
1     product port register (``prod_out``)                source
2     crossbar input skid of the source                   top
3     crossbar output register of the destination         top
4     bundle port register (``acc_bank`` input)           destination
5     bank distribution register                          destination
6     bank read, address sampled by the macro             destination
7     bank write, result sampled by the macro             destination
===== =================================================== ==========

A bundle that loses arbitration or meets a full skid waits and arrives later;
the stages are the same.

Two inputs are registered on the top's side only: the partition's port
registers take ``prod_ready`` and ``drain_ready`` directly as their enable, so
the partition keeps the larger share of their period. ``clk`` and ``scan_en``
are not data ports. ``scan_en`` is held at 0 in ``func`` by case analysis. In
``shift`` it is timed like the scan inputs, with 60% of the 10 ns period for
the top, and the partition buffers it to the scan enable of every flop and
clock gate. Chain ``k`` of each partition is part of the
tile's chain ``k`` (0 to 3), as the note *Tile floorplan* gives in its section
Scan chains.

Clocks and resets
-----------------

The tile has two clocks and two resets:

============== ===== ===== =====================================================
Pin            Edge  Layer Use
============== ===== ===== =====================================================
``clk``        west  M4    core clock, 909 ps in ``func``
``rst_n``      west  M4    core reset, active low, asynchronous
``cfg_clk``    south M5    register-port clock, 5 ns, asynchronous to ``clk``
``cfg_rst_n``  south M5    register-port reset, active low, asynchronous
============== ===== ===== =====================================================

The positions are in the tile's pin order. Each reset pin reaches only the
first flop of a two-flop synchronizer in its own domain, so the chip need not
time it against either clock. After power-up both resets must be held low
together for at least four cycles of the slower clock (*Interface
specification*, section Resets).

Each partition has one clock, ``clk``, and one reset, ``rst_n``. The tile
registers its synchronized core reset twice on the way to each partition, so
``rst_n`` is a registered port, timed like the others. The partition's timing
views carry its own clock tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, between about 126 ps and 165 ps at SS
for a sharp clock edge. The budgets assume that the port registers of both
levels are clocked together within 30 ps, so a top must drive the partition's
``clk`` earlier than its own registers by about that insertion delay. The tile
hangs the four clock pins on the taps of its tree, above the middle and leaf
buffers that clock its own registers.

Power
-----

The partition's supply pins are its M6 straps: horizontal, 0.288 um wide and
running from x = 2.16 um to 129.6 um, 31 for VDD and 31 for VSS, with each
net repeating every 4.32 um. Its grid ends on M6 and holds no via above it.
The tile's grid joins each partition from above:

====== =========== =========== ============ =====================================
Layer  Direction   Width (um)  Pitch (um)   Extent and joins
====== =========== =========== ============ =====================================
M7     vertical    0.288       10.8         the whole tile except the keep-out;
                                            vias to the partitions' M6 straps,
                                            to the top's M2 rails and to the
                                            directory memories' M4 rails
M8     horizontal  1.6         10           the whole tile, keep-out included
M9     vertical    1.6         10           the whole tile, keep-out included
====== =========== =========== ============ =====================================

Each pitch is that of one net, with VDD and VSS alternating at half of it.
Wherever an M7 strap crosses a partition's M6 strap of the same net, the tile
drops a via array with a cut pitch of 0.34 by 0.08 um, so each partition is
fed through 11 or 12 M7 straps of each net. The M8 to M9 vias have a cut
pitch of 0.114 um, as the kit's spacing rules need. The grid and its reasons
are given in *Tile floorplan*, section Power grid.

The tile's supply pins are bump sites on M9, 1.6 um squares centered where an
M9 strap of a net crosses an M8 strap of the same net. They stand on every
second strap of each net, so each net has a site every 20 um in x and in y:
VDD from (6.08, 6.08) um and VSS from (11.08, 11.08) um, 289 for VDD and 256
for VSS. Each site covers the whole width of both straps. The chip's bumps or
its own mesh meet the tile there. The routed layout also holds a supply pin
at each end of every M7, M8 and M9 strap that meets the die edge, which the
grid generator leaves. These are not bump sites, but the tile's drop analyses
feed the grid at them too, so a chip that feeds the tile at the bump sites
alone can see a larger drop near the tile's edges than the tile's figures
show. How much larger has not been measured.

The static drop limit of 2.5% for each net, measured from the bumps, is split
as 1.0% inside the partition and 1.5% at the top (*Engine specification*,
section Power). Both shares assume that every bump site is held at the
nominal supply, so any drop in the chip's grid or package up to the bump
sites is the chip's own and comes on top.

The sign-off's drop check gives each hardened partition its power as one
figure and injects it at the midpoints of the partition's supply pins, a line
of points on its vertical centre line. In run tile-10 it read 9.56% on VDD and
10.04% on VSS at the partitions' pins, and in run tile-14, 74% of
``u_part_0``'s 154.1 mA on VDD left M6 through the two M7 straps nearest that
line. That reading measures the spreading from the centre line over two
straps, not the grid as the partition's own cells load it. The tile therefore
provides ``make tile-drop`` (*Tile flow*, section Static drop), which spreads
each partition's current over its supply pins at the power that the
partition's own sign-off recorded, and takes the top's own cells at the power
of the tile's sign-off run of the same layout. It fails above 1.5% on either
net.

Chip integration should take the top's share from ``make tile-drop``
(``reports/drop.rpt``) and not from the sign-off's drop check at the
partitions' pins, and the partition's share from the partition's sign-off
(0.67% on VDD and 0.66% on VSS in run part-11, an estimate). The two add
along the path from the bump to a partition's cells. A chip-level drop
analysis that takes the tile or its partitions as blocks should spread their
current over their supply pins in the same way, or it will repeat the
check's centre-line reading. The power of both levels rests on the memories'
typical-only views, so every drop figure of the tile is an estimate.

Keep-out
--------

A square of 35 x 35 um in the tile's north-east corner, x and y from
293.32 um to 328.32 um, is kept for the chip's thermal diode and process
monitor. It is a placement blockage and a routing obstruction on each of M1
to M7, and the tile's rows are cut back from it, so that no cell, end cap or
M7 strap of the tile stands inside. The M8 and M9 mesh and its bump sites pass
over it, and M1 to M7 inside it are left to the chip.

Routing layers
--------------

The partition routes signals on M1 to M6, and its abstract blocks M1 to M6
over its whole outline. The top routes signals on M1 to M7, so over the
partitions it has M7 alone, between its supply straps. M8 and M9 carry only
power. No layer over the tile is left free for the chip's own wires: M1 to M7
carry the tile's signals and M8 and M9 its mesh.

The abstract carries no ``SYMMETRY`` statement. The tile's flow places it R0,
MY, MX and R180 all the same, but a tool that reads a missing statement as R0
only will refuse the mirrored placements until ``SYMMETRY X Y`` is added.

Budgets
-------

Every partition port's period is split between the partition and the top,
and the tile's own ports take the budgets of the specification. The split,
the driver and load of every port, the reference clock arrival and the wire
estimates behind them are derived in *Timing budgets*, sections Tile and
Partition. A top other than this tile must route each partition port within
the top's share given there, counted from the same reference. The product
outputs give the top 72% of the period, the scan inputs 60%, the two readys
45% and every other port 55%. A scan link from one partition's ``scan_out``
to the next one's ``scan_in`` has no register of the top, so it must fit
between the two budgets (166.4 ps). ``spmm_part_budgets.tcl`` holds the same
figures for a top's flow, which can time its side of each port against them
as this tile's flow does at the end of its ECO stage (``flow/tile/budgets.tcl``,
``flow/tile/eco.tcl``).

Hand-off views
--------------

``make handoff`` builds the views of both levels from the committed files,
the final databases and each level's sign-off run into ``build/handoff/``, a
folder for each level. The logs of its tool runs go to
``build/handoff-logs/``, outside the views. The tile's views are those of the
ECO'd tile of release 1.4, from ``build/spmm_tile_eco`` and its sign-off run
``spmm_tile_eco``. The ECO keeps the ports, pin shapes, pin order and outline
of release 1.3 (run tile-16), in which every pin kept its edge and layer but
151 of the 178 pins stand up to 18 um along their edge from where releases 1.1
and 1.2 had them, as ``doc/handoff/spmm_tile_pin_order.csv`` gives.

===================================== ===============================================
File                                  Contents
===================================== ===============================================
``spmm_part/spmm_part.lef``           abstract: outline, pins, M6 supply straps,
                                      obstructions on M1 to M6
``spmm_part/spmm_part.gds``           layout with the kit's cells, memories empty
``spmm_part/spmm_part_CORNER.lib``    timing view of the routed partition with the
                                      boundary timing of its port registers and its
                                      clock tree, one for each of SS (0.63 V,
                                      100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``spmm_part/spmm_part.v``             routed netlist, flat, with tap and fill cells
                                      and without supply pins
``spmm_part/spmm_part_CORNER.spef``   parasitics, one file for each corner
``spmm_part/spmm_part.MODE.sdc``      constraints of ``func`` and of ``shift``, with
                                      the clock propagated and the port delays
                                      counted from their reference pins
``spmm_part/spmm_part_pin_order.csv`` signal pins in order around the outline
``spmm_part/spmm_part_budgets.tcl``   port budgets: each port's top share, the
                                      mean clock arrival at the registers at SS
                                      from which they count, the period and the
                                      partition's setup uncertainty, as Tcl
``spmm_tile/spmm_tile.gds``           the tile, with the partition's own GDS in each
                                      of its four placements and the directory
                                      memories empty
``spmm_tile/spmm_tile.v``             routed netlist of the top, with the partition
                                      as four instances
``spmm_tile/spmm_tile_CORNER.spef``   parasitics, one file for each corner
``spmm_tile/spmm_tile.MODE.sdc``      constraints of ``func`` and of ``shift``
``spmm_tile/spmm_tile_pin_order.csv`` signal pins in order around the outline
``MANIFEST``                          every file with its sha256 and size, and the
                                      commit that it was built from
===================================== ===============================================

Each timing view of the partition is written in a session that loads its
corner alone. The parasitics are those of each level's sign-off run. The
target stops with a message when a corner's file is missing, and when the
run's report names a routed DEF other than the one from which the netlist and
GDS come. The kit has one set of extraction rules, so the three parasitics
files of a level are the same file. The pin order lists one signal pin a row,
with its edge, direction, layer and position, counter-clockwise from the
south-west corner. The copies in ``doc/handoff/`` are the committed
reference, and the target stops when the pin order that it builds differs
from them.

The manifest's ``commit`` line gives the hash of the commit, followed by the
word ``modified`` when the checkout held changes, and each change is then
listed on a ``changed`` line. The number of files follows, and a line for
each file with its sha256, its size in bytes and its path in the folder. ``python3
scripts/handoff.py check --dir FOLDER`` checks a copy of the views against
it, and fails on any file that is missing, changed or not listed, and on any
line that it cannot read. Each level's target removes the manifest before it
starts, so a folder without one is not a complete hand-off.

The target also runs the tile's GDS check (``flow/tile/gds.py check``) again on
the copy that it ships. The check compares the placements of the partition in
the GDS with the routed DEF and with the floorplan's orientations by number,
and counts every via of the DEF's nets against those drawn. It does not
compare the partition's cell in the tile's GDS with ``spmm_part.gds``.

Paths through the memories rest on their typical-only views, so every figure
of the timing views on those paths is an estimate. The tile is not signed
off, so its netlist, parasitics and GDS show where the tile stands, not a
finished block.

Each of the target's checks was seen to fail on a bad input:

=========== ==================================== ===========================================
Check       Bad input                            Result
=========== ==================================== ===========================================
manifest    a copy of the views with one byte    ``spmm_part/spmm_part.lef does not match
            of ``spmm_part.lef`` changed         its sha256``
manifest    the same copy with one parasitics    ``spmm_tile/notes.txt is not listed`` and
            file removed and a file added        ``spmm_tile/spmm_tile_TT.spef is listed
                                                 and missing``
manifest    the manifest with the size dropped   ``line 22 unreadable``, and the file that
            from one line                        it named not listed
GDS         a copy of ``spmm_tile.gds`` with     ``u_part_1 MY at 193.752, 15.024 um:
            ``u_part_1`` moved east by 0.048 um  missing`` and ``FAIL, u_part_1 MY not
                                                 placed as in the DEF``
parasitics  the partition's ``final.def`` with   the sign-off run read ``316cff4942e9``,
            one comment line added               not ``b21aeb28e705``
parasitics  the report of an older sign-off run  the run read ``c1f198bca06d``, not
            of the partition                     ``316cff4942e9``
parasitics  an empty sign-off folder             ``no SS parasitics of spmm_part``, and
                                                 ``make handoff-part`` stopped
pin order   the committed partition pin order    ``doc/handoff/spmm_part_pin_order.csv is
            with two rows swapped                not the pin order of this layout``, with
                                                 the diff, and ``make handoff-part``
                                                 stopped
=========== ==================================== ===========================================
