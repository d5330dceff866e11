Partition flow
==============

The hardened partition ``spmm_part`` is built by make, one script a stage,
and every stage saves its database under ``build/spmm_part/``. A stage starts
from the database of the stage before it, so any stage can be run again alone.
Each stage has a stamp file that holds a hash of its scripts, settings and
inputs, and of the stamp of the stage before it. The stamp is rewritten only
when the hash changes, so a stage is redone when the content of its inputs
changes and never because of a file's date.

The programs behind each step, and their versions, are listed in
``tools/README.rst``.

Stages
------

===================== ============================== ====================================
Target                Script                         Result
===================== ============================== ====================================
``part-synth``        ``tools/synth.tcl``            ``synth/spmm_part.v``,
                                                     ``synth/summary.txt``
``part-floorplan``    ``flow/part/floorplan.tcl``    ``floorplan.odb``
``part-pdn``          ``flow/part/pdn.tcl``          ``pdn.odb``
``part-scan``         ``flow/part/scan_swap.tcl``    ``scan.odb``
``part-gpl``          ``flow/part/global_place.tcl`` ``gpl.odb``, ``gpl.def``, ``gpl.v``
``part-place``        ``flow/part/place.tcl``        ``place.odb``, ``place.def``,
                                                     ``place.png``, ``reports/``
``part-cts``          ``flow/part/cts.tcl``          ``cts.odb``, ``cts.def``,
                                                     ``reports/cts_clock.rpt``
``part-route``        ``flow/part/route.tcl``        ``grt.odb``, ``final.odb``,
                                                     ``final.def``, ``final.v``
``part-gds``          ``flow/common/merge_gds.sh``   ``final.gds``,
                                                     ``doc/images/spmm_part.png``
``part-abstract``     ``flow/part/abstract.tcl``     ``abstract/spmm_part.lef``, one
                                                     Liberty view a corner and
                                                     ``abstract/spmm_part.spef``
``part-equivalence``  ``tools/equivalence.tcl``      ``equivalence/proved``
===================== ============================== ====================================

``part-gpl`` and ``part-place`` also run ``checks/floorplan_part.tcl`` on the
stage's DEF. ``make clean`` removes ``build/spmm_part``. Settings that several
stages share are in ``flow/part/config.tcl``, and the platform, the corners
and the wire values in ``flow/common/``, which the tile's flow reads as well.

CI runs ``make part-gpl``, ``make part-equivalence`` and ``make part-early``. The
first fails on an unconstrained endpoint, a constraint that matches nothing,
an unconnected supply, an illegal macro or a miss of the floorplan and scan
targets. The second proves the stitched netlist of ``part-gpl`` equal to the
RTL, from four cycles of reset, with ``scan_en`` held at 0 and the scan
outputs removed. The third runs the early sign-off on ``gpl.def``.

Synthesis
---------

Synthesis reads the full RTL with ``rtl/spmm_pkg.sv`` first, the slow corner of
the RVT, LVT and SLVT cells and the memories' views, and the partition's
constraints in the ``build`` mode, in which ``scan_en`` is free so that shift
paths are placed and repaired too. Flops map only to cells that have a scan
twin, registers keep their RTL names and the instantiated clock gates stay.

Floorplan
---------

The outline is a square sized for 54% utilization, counted as standard-cell
and macro area over the core area on the final placement, with scan, hold,
clock tree and repair cells included. The floorplan stage computes it from the
synthesized netlist:

* the standard-cell area of the netlist,
* the area that scan adds, which is the difference between each flop and its
  scan twin,
* 1.4 BUFx2 for hold on every macro input that logic drives,
* 4.2% of the cell area for repair at placement, 3.9% for timing repair after
  the clock tree and 1.5% for the tree itself,
* taps and end caps, 0.5% of the core.

The hold and repair allowances are those measured on the routed partition of
``runs/part-04.rst`` and ``runs/part-05.rst``: 1,363 hold buffers on 977
driven macro inputs, and 9.6% of the synthesized cell area for repair and the
tree together. The first outline allowed five hold buffers an input and 13%,
and the routed partition then filled 51.6% of its core.

The core side is the square root of that area plus the 5,384 um2 of macros
over 0.54 less the taps' share, rounded up to 2.16 um, the step that rows
(0.27 um) and M4 tracks (0.048 um) share. The die adds a margin of 2.16 um on
each side. The west edge must also hold a value macro and the header macro
stacked, 126.24 um.

For the RTL of ``ae38d21`` that gives:

=============================== ============
Part                            Area (um2)
=============================== ============
synthesized cells               2,575.1
scan                            279.8
hold, 977 driven macro inputs   99.7
repair and clock tree, 9.6%     246.9
final cells                     3,201.8
macros                          5,383.8
=============================== ============

(3,201.8 + 5,383.8) / (0.54 - 0.005) = 16,048 um2 is a square of 126.7 um,
so the core is 127.44 um a side and the die 131.76 um. The placed design
fills 52.1% of that core, and 53.7% once the allowances still to come are
added.

The eleven macros are found by their kit names. The eight accumulator banks
(fakeregfile_64x64) stand in two columns of four along the east edge, from
the south edge up, so that the north-east corner is left to the product and
bundle port registers. The west column is mirrored (MY), so the pins of both
columns face a channel of about 14 um that holds the adders, the forwarding
registers and the hold buffers of the bank inputs. The two value macros
(fakeram_256x128) stand on the south edge at the south-west corner, and the
header macro (fakeram_256x64) stands on the west one. All three are mirrored,
so their pins face the walker, align and lane logic in the middle. The 6.5 um
channel behind the south value macro leaves room for the wires and hold
buffers of the west one. Every macro is R0 or MY, because its pins are on one
vertical edge in M4. Macro origins are on a 0.432 um step in x and a 2.16 um
step in y, so every macro pin lies on an M4 track, and rows are cut 1.08 um
around each macro.

Pins are placed on the north and east edges only, in groups by interface.
Product output (``prod_``) takes the east end of the north edge and bundle
input (``acc_``) the north end of the east edge, the corner that faces the
crossbar in every placement. The activation, drain, register, scan, clock and
reset pins share the south half of the east edge, which lies next to the
strips that carry dispatch, drain and register wires in all four placements.
North pins are on M5 and east pins on M4. A mirrored copy in the tile moves
the M4 and M6 track offsets differently, so no placement of the copy could
keep pins on both layers on track, and the east edge therefore uses M4
alone.

Power grid
----------

The grid has M1 and M2 rails on the rows, M5 straps and M6 straps, and the M6
straps are the partition's supply pins, onto which the top drops vias from its
M7 to M9 mesh. The M5 straps (0.12 um) repeat every 2.16 um, so each 8.36 um
accumulator bank has four straps of each net over its M4 supply pins, which a
macro grid joins to M5. The M6 straps (0.288 um) repeat every 4.32 um. The
banks draw their current through M4 pins 0.096 um wide, and with half as many
straps of each kind their static drop was 1.8% against the partition's 1.0%
(``runs/part-04.rst``). Taps
stand every 25 um in each row and at both ends of every row piece. The stage
fails if ``check_power_grid`` finds an unconnected shape on VDD or VSS.

The grid ends on M6, so it has none of the M6 to M7 and M8 to M9 via arrays
whose cut pitch the kit's spacing rules bound (0.078 um on V6 and 0.114 um on
V8). Those are the top's. The V5 arrays between M5 and M6 keep the technology
LEF's 34 nm between cuts, which the kit's 33 nm rule allows.

Scan
----

After the power grid every flop is replaced by its scan twin under the same
name (SDFHx1 for DFFHQNx1, and so on). SDFH has only an inverting output, so
the data path keeps ``QN`` and the chains invert from flop to flop. Every
``SE`` pin, including the clock gates' test enables, is on ``scan_en``, and
the serial inputs are tied low until the chains are stitched.

After the first global placement the flops are stitched into four chains by
location, from ``scan_in[k]`` to ``scan_out[k]``. The flops are split into four
horizontal bands of equal count. Each chain runs west along the lower half of
its band and back east along the upper half, in 4 um columns of alternating
direction, so that both ends stay near the scan pins. No chain ends on the
first stage of a synchronizer. The final global placement then continues
from the first.

Placement
---------

Placement is timing driven with the platform's wire values, and clock wires
are estimated on M5. Every port that meets a gate or a flop directly gets a
BUFx4 between them, held with ``set_dont_touch`` so that later repair keeps
it, because sign-off wants a buffer at each port. ``repair_design`` fixes
slew, load and fanout and builds
the buffer tree of ``scan_en``, and the cells are then legalized and checked.
The stage reports the worst and total slack at the slow corner with the
constraints' derates and uncertainty, the 20 worst endpoints, the limits and
the utilization under ``build/spmm_part/reports/``, and draws
``build/spmm_part/place.png``. A trial global route then reports the
congestion of the placement, and its guides are not kept.

Clock tree
----------

The clock tree is built from the placed design with the slow and fast corners
loaded together. Each corner reads its own run-time copy of the memories'
single Liberty view under ``build/kit/``, because a library name can be read
only once in a session.

The memories' 19 clock pins (``rclk`` and ``wclk`` of each accumulator bank,
``clk`` of the value and header macros) are taken off ``clk`` before the tree
is built. Left on it, the tree builder gives them a macro tree of their own,
which clocks them well ahead of the registers. The register tree is then built
from a BUFx16f root with BUFx8 and BUFx12f LVT buffers, at most 20 sinks and
30 um a cluster, skew bounded at 15 ps, and a non-default rule on the root
net. Its wires are estimated on M5 (``flow/common/rc.tcl``), where the tree is
routed. The builder balances the 16 lane clock gates' branches against the
free ones, so the gated product registers sit within a few picoseconds of the
mean. Each macro clock pin then gets a buffer of the leaf type, fed from the
net that feeds the nearest leaf buffer and placed beside it, so the memory is
clocked at the depth of the registers around it and adds its 25 fF to no
register's leaf.

The constraints are then read again with ``::clock_tree_built`` set, which
propagates the clock and moves every port budget to the mean arrival at the
registers through its reference pin. Setup is repaired with a 5 ps margin and
hold with a 6 ps margin, the one at the slow corner and the other at the fast
one, and the cells are legalized again. The ``scan_en`` buffer tree that
repair built at placement is counted in the log.

``reports/cts_clock.rpt`` holds the clock arrival at the input and output
port registers, the free and the lane gated registers and the macro clock
pins at each corner, with the skew report of each corner. For the outline of
``runs/part-06.rst``:

====== ====================== ======== ============ ========
Corner Group                  Mean     Early, late  Spread
====== ====================== ======== ============ ========
SS     port registers         166.5 ps 164.1, 172.2 8.1 ps
SS     lane gated registers   164.9 ps 162.5, 170.4 7.9 ps
SS     macro clock pins       181.8 ps 178.1, 197.4 19.3 ps
FF     port registers         96.7 ps  93.6, 100.6  7.0 ps
FF     lane gated registers   96.4 ps  94.5, 99.8   5.3 ps
FF     macro clock pins       106.6 ps 102.7, 126.4 23.7 ps
====== ====================== ======== ============ ========

The macro clock pins come about 15 ps after the registers, because each
macro buffer drives a 25 fF pin. The header macro's pin is the latest.

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6, and global routing keeps
15% of each layer's tracks in reserve. Global routing stops the stage where a
gcell edge has no free track. Edges that only use part of the reserve are
listed in ``reports/route_congestion.rpt`` and pass. Timing is repaired on
the global routes at both corners with the margins of the clock tree stage,
and the stage stops before detailed routing if setup still misses by more
than 20 ps there.

Detailed routing is followed by a repair round on extracted wires that
routes its changes again (``tools/hooks/route_repair.tcl``). The kit states
no antenna rules, so the antenna check finds nothing and the stage stops if
it ever does. Gaps in the rows are filled with FILLER and FILLERxp5 cells of
each threshold flavour, since each flavour has its own implant layer. The
database, the DEF and the netlist are written before extraction, which would
drop the router's patches. The stage then reports setup, total negative slack
and hold at each corner on extracted wires in ``reports/route_timing.rpt``.

GDS
---

``part-gds`` merges ``final.def`` with the kit's cell layouts in KLayout
(``flow/common/merge_gds.sh``), through the flow's ``def2stream.py`` and a
technology file generated under ``build/spmm_part/gds/`` whose LEF paths
count from the DEF's folder. The kit ships no layout of the memories, so
their cells stay empty (``GDS_ALLOW_EMPTY``) and sign-off treats them as black
boxes. Pins stay on the kit's pin datatype (251) with their labels on
datatype 2.

``def2stream.py`` writes the time of writing into the dates of the library
and of every structure, and it takes no writer options. The merge script
therefore sets those dates to zero (``flow/common/gds_dates.py``), as KLayout
writes them when it is told to write no time stamps, so the same DEF and kit
give the same GDS byte for byte. The script reads every record up to ENDLIB
and stops on a stream that it cannot read to its end. It was seen to stop on
a GDS cut short, on a DEF, on an empty file and on a GDS with bytes after
ENDLIB.

The GDS has a stamp of its own, ``gds.stamp``, which hashes ``final.def``
itself, the kit's LEFs and cell layouts, the KLayout technology template and
the merge scripts. The router can write another DEF from the same inputs, so
the stamp reads the DEF rather than the route's stamp.

The layout picture ``doc/images/spmm_part.png`` is drawn by OpenROAD from the
same DEF and reduced to 64 colours without metadata, so that it is the same
file for the same layout.

Abstract
--------

``part-abstract`` writes a LEF abstract of the routed partition and one
Liberty timing view for each of the slow, typical and fast corners, from
``final.odb`` with extracted wires and the built clock tree. Each view is
written in a session with that corner alone and from the constraints without
port drivers, because a driver on the clock port would be counted into every
arc. The slow session also writes the LEF and the extracted wires as SPEF,
for flat timing of the tile. The kit has one set of RC rules, so one SPEF
serves every corner. Paths through the memories rest on their typical-only
views, so the views' figures on those paths are estimates.

The slow session also writes ``spmm_part_budgets.tcl``: the period, the
partition's setup uncertainty, the mean late clock arrival at its 3,849
registers (157.4 ps from ``clk`` at SS in run part-12), and each port's
budget, the top's share of the period as ``constraints/spmm_part.sdc`` sets
it. The tile's flow can time the partitions against it (section Tile flow).

Sign-off
--------

``signoff run signoff/spmm_part.toml -j 8`` judges the partition in both
modes from ``synth/spmm_part.v``, ``final.def`` and ``final.gds``, after
``make part-gds``. A whole run takes about 20 minutes on eight cores. It
passed on the outline of ``runs/part-06.rst`` with these figures:

=========================== ============
Figure                      Sign-off
=========================== ============
setup slack, func SS        +29.0 ps
hold slack, func FF         +9.7 ps
setup slack, shift SS       +4,218 ps
clock latency               159.1 ps
clock skew                  19.8 ps
port skew                   9.3 ps
static drop                 0.67%
router violations           0
placed cells                20,910
=========================== ============

Sign-off measures the core by its rows, which the west column of macros cuts
short, so its utilization (62.1%) is not the floorplan's (53%).

Slack on paths through the memories, the power and the drop rest on the
memories' typical-only views, so they are estimates.

Floorplan check
---------------

``checks/floorplan_part.tcl`` reads a DEF and fails if the design misses a
floorplan or scan target: utilization within two points of 54% once the
remaining repair, clock tree and hold cells are counted, a square outline,
eleven macros in R0 or MY inside the core, on grid and apart, pins on the
north and east edges only and on M1 to M6, the flow's signal layers within M1
to M6 (M2 to M6, as M1 is left to the cells' pins), every supply pin on VDD
or VSS, the SLVT share of at most 32%, and four scan chains on ``clk`` that
hold every flop exactly once and differ in length by at most one flop. The
check was seen to fail on edited copies of a DEF (``runs/part-ci-faults.rst``).

Tile flow
=========

The tile ``spmm_tile`` is built by the rules of ``flow/tile.mk`` under
``build/spmm_tile/``, with stamps as in the partition's flow. Each layout
stage takes four threads. The floorplan, the power grid and the scan chains
are described in the note *Tile floorplan*, and the placement and the stages
after it below.

Stages
------

====================== ================================ =====================================
Target                 Script                           Result
====================== ================================ =====================================
``tile-synth``         ``tools/tile_synth.tcl``         ``synth/spmm_tile.v``
``tile-floorplan``     ``flow/tile/floorplan.tcl``      ``floorplan.odb``
``tile-pdn``           ``flow/tile/pdn.tcl``            ``pdn.odb``
``tile-scan``          ``flow/tile/scan_swap.tcl``      ``scan.odb``
``tile-place``         ``flow/tile/place.tcl``,         ``place.odb``, ``place.def``,
                       ``flow/tile/scan_stitch.tcl``    ``place.png``, ``place.check``
``tile-place-route``   ``flow/tile/place_route.tcl``    ``reports/place_channels.rpt``
``tile-cts``           ``flow/tile/cts.tcl``            ``cts.odb``, ``cts.def``,
                                                        ``reports/cts_clocks.rpt``
``tile-route``         ``flow/tile/route.tcl``          ``route.odb``,
                                                        ``reports/channels.rpt``,
                                                        ``reports/slew_left.rpt``,
                                                        ``congestion.png``
``tile-final``         ``flow/tile/final.tcl``,         ``routed.odb``,
                       ``flow/tile/eco.tcl``            ``reports/route_timing.rpt``,
                                                        ``final.odb``, ``final.def``,
                                                        ``final.v``,
                                                        ``reports/eco_after.rpt``
``tile-gds``           ``flow/tile/gds.py``,            ``final.gds``,
                       ``flow/common/merge_gds.sh``     ``gds/spmm_part.gds``,
                                                        ``doc/images/spmm_tile.png``
``tile-ir``            ``flow/tile/ir.tcl``             ``reports/ir_estimate.rpt``
``tile-drop``          ``flow/tile/drop.tcl``           ``reports/drop.rpt``
``tile-check``         ``checks/floorplan_tile.tcl``    ``place.check``
====================== ================================ =====================================

The floorplan check also runs on the routed tile as the target
``build/spmm_tile/final.check``, which ``make signoff`` builds.
``tile-place-route`` and ``tile-ir`` measure the placed tile and keep no
database. ``tile-drop`` reads the power report of the tile's sign-off run of
the same layout.

From the clock tree on, every stage loads the slow and fast corners
(``REPAIR_CORNERS``), each with the partition's timing view of that corner
(``spmm_part_SS.lib`` and ``spmm_part_FF.lib`` of the abstract). The
stand-in's view of fixed delays has no fast corner, so these stages need
``TILE_STANDIN_TIMING=abstract``. Setup is repaired at the slow corner with a
20 ps margin and hold at the fast one with a 6 ps margin, as in the partition
and in the ECO stage's rounds. The sign-off's extraction reads the worst setup
path about 13 ps worse than the flow's (run tile-13).

``TILE_BUDGET_TIMING=1`` times the partitions at their port budgets at the
slow corner in the stages from placement to the route
(``flow/tile/budgets.tcl``, with the partition's ``spmm_part_budgets.tcl``):
each output of a partition reaches its pin at the partition's share of the
period after the partition's mean clock arrival, less the partition's 30 ps
of setup uncertainty, and each input must reach its pin within the top's
share after it. The delays from a partition's clock pin to its outputs and
the setup checks at its inputs are assigned for the slow corner alone; the
constraints' late derate of 5% is measured on one output and divided out.
Hold keeps the views' own timing, and so do the ECO stage, the sign-off and
the flat timing. The top's side of every port is so repaired against its
share rather than against what the partition's layout leaves over. The
flow's choice is 0, the partitions timed by their views alone: with the
budgets, the routed tile had every port group inside its share in the flat
timing of the flow's extraction, but the ECO's rounds left one pin over its
slew limit by the sign-off's extraction or, in another run of the same
rounds, setup misses (run tile-14, steps c to f). The ECO stage's budget
pass times the partitions at their budgets once more at its end, on the
routed tile (section Port budgets). The stand-ins have no budgets.

Placement
---------

Signal wires are estimated on M6 and clock wires on M5. The tile's long wires
run on M6 and M7, and with the platform's average of the thin layers,
placement repair buffered every bus wire and stacked the buffers in the
vertical channel (run tile-09).

Before global placement, every net from a source skid of the crossbar
(``u_crossbar.u_source_N``) whose loads are all in destinations
(``u_crossbar.u_dest_N``) is kept whole, because repair had given each
destination a buffered branch of its own and doubled the wires across the
middle of the strip. Where such a head net is driven by a gate, a BUFx12f is
inserted beside the driver and joins the driver's slice, and the net behind
the buffer is the one kept. The skid's output multiplexer (AO32x2 at most)
cannot drive a head net, up to about 240 um along the strip, within the slew
limit of 320 ps at SS. ``TILE_SLEW_BUFFERS=heads`` is the flow's setting;
``none`` leaves the head nets unbuffered (run tile-11, step a), and ``all``
also splits each long net of the top outside the strip half way by a
BUFx12f, whose detailed route stalled at the horizontal channel's west mouth
(run tile-11, steps f to h).

Global placement is timing and routability driven at a target density of
0.72, with one site kept free on either side of each cell for the pin access
of the bus wires that pass in the strip. The scan chains are stitched after
the first pass, and a second pass continues from it.

Every signal port but ``clk`` and ``cfg_clk`` that meets a gate or a flop
directly then gets a BUFx4, behind an input or ahead of an output, held with
``set_dont_touch`` so that later repair keeps it. Sign-off wants a buffer at
each port, and 48 ports of run tile-10 had none.

``repair_design`` fixes slew, load and fanout and builds the buffer tree of
``scan_en``. Repair cells then join regions, in this order:

* a cell whose loads all stand in one crossbar slice joins that slice,
* a gate with several inputs that repair built joins the region of all its
  loads,
* a buffer joins the region of its driver, or in a link or port region only
  when all its loads are inside too,
* a buffer driven from a partition's pin or from a cell of no region joins the
  region that holds all its loads, counted through chains of buffers and
  inverters.

The cells are legalized and setup is repaired. A net of the top whose driver
and farthest load both stand below the north strip, 150 um or more apart, is
then split half way between the two by a BUFx12f that joins no region. The
placement judges these wires on M6, but they run on M2 to M4 round the
partitions. In run tile-10 the drain links' multiplexers each drove about
250 um to the merge with up to 1,060 ps of slew at SS on the global routes.
Nets with a port, nets kept whole and nets driven from a partition's pin are
not split, and the strip's own nets are left to the slew rounds of the route
stage.

The new cells join regions by the same rules, and the cells are legalized and
checked. The stage reports the slack at the slow corner in
``reports/place_timing.rpt`` and the cell counts in
``reports/place_summary.txt``, and draws ``place.png``.

Clock trees
-----------

The tree of ``clk`` is built in two parts. Its sinks are split by where they
stand into nine groups: the west column, the south strip, each half of the
horizontal channel, each vertical arm, and three equal parts of the north
strip between the array's west edge and the keep-out. Below each group's tap
the script builds three levels itself: a BUFx4f leaf for every 16 sinks in
order along the group's long side, a BUFx8 middle buffer for every 8 leaves,
and a BUFx16f tap, each at the center of its loads and each joined to the
region in which it stands, since the regions fence the channels. The
partitions' clock pins hang on the tap of their vertical arm, because their
own trees (about 130 ps at SS in their views) take about as long as the two
levels below a tap. The trunk from the port to the nine taps, and the whole
tree of ``cfg_clk``, are then left to the tree builder with a BUFx16f root,
BUFx8 and BUFx12f LVT buffers, at most 20 sinks and 30 um a cluster, skew
bounded at 15 ps and a non-default rule on the root net. One tree over the
whole tile had put its upper levels wherever the channels left room, run them
up and down the vertical channel ten levels deep, and legalized leaf buffers
up to 225 um from their registers.

In the three groups of the north strip each 32 sinks in order along the strip
are split by height into two leaves, one on the lower and one on the upper
half: leaves of 16 in order all stood in one band at the strip's middle,
which drew two to four times the current of the other rows and dropped
12.4 mV (run tile-12). Once the trunk is built, every clock buffer moves to
the middle of a VDD and a VSS feed of its row (the points where an M7 strap
of each rail stacks down to it), on rails that no other moved buffer uses,
within 4 um of its row and 12 um of its place, the largest buffers first. A
leaf, which drives registers, moves at most 1.5 um up or down and 3 um
along: moved up to 12 um, leaves had lengthened their nets past the 60 ps
clock slew limit at TT on 16 pins and moved one port register's arrival
49.3 ps ahead of the mean (run tile-12).
Each feed is a stack of single vias of about 66 ohms, so buffers that share
one add their drop. A buffer of no region joins the region that holds its new
place, since a fenced region's rows push any other cell out; a buffer in a
region stays in it, up to 1.5 um to its own side of the pair's middle, where
the two register links of a vertical arm meet. The trunk's buffers draw the
most current of the top's cells, and at row ends beyond a rail's last feed
they had dropped 12 to 17 mV; three leaves, a middle buffer and the tap of
the south arm on one rail's feed 15.9 mV. The stage prints how many moved and
how many found no free pair.

The clock pins of the two directory memories are taken off ``clk`` before the
tree is built, because the builder would otherwise put them on one macro tree
with the partitions and clock them far ahead of the registers beside them.
Once the tree stands, each gets a buffer of the leaf type, fed from the net
that feeds the nearest leaf buffer of ``clk`` and placed beside it, before
the clock buffers move to their feed pairs, so that these two take pairs of
their own too: hung after the move, both stood on one point of a VSS rail at
the north strip's west end and dropped 13.3 mV (1.90%, run tile-13).

The constraints are then read again with ``::clock_tree_built`` set, which
propagates the clocks and moves the port budgets to the mean arrival at the
registers. They choose the register nearest that mean when they are read, so
they are read after the placement's estimates of the tree's wires, and every
later stage reads them again once its own estimates or extracted wires
stand: read before any parasitics they chose a register 39 ps ahead of the
mean of the extracted tree, and the flow judged the fabric inputs 52 ps
better than the sign-off did (run tile-13). Setup and hold are repaired and the cells legalized.
``reports/cts_clocks.rpt`` holds the clock arrival at each corner and for each
clock at these groups, with their mean, earliest, latest and spread:

* the four partitions' clock pins, and each pin alone,
* the registers behind the input ports and ahead of the output ports, apart
  and together, without the clock, reset and ``scan_en`` pins,
* the directory memories' clock pins.

It ends with the latency and skew reports of each corner, in which the
partitions' own trees are added to their pins. The slack before and after
repair, the worst paths and the limits are in ``reports/cts_*.rpt``.

Global route
------------

The global route starts from the clock tree's database, on M2 to M7 for
signals and M4 to M7 for the clock, with 25% of each layer's tracks in
reserve. It is kept with any overflow against that reserve, since the
detailed route of the next stage fails on any violation that it leaves.
``reports/congestion.rpt`` lists the overflowing edges and ``congestion.png``
draws them over the partitions. In run tile-10, 2,681 edges overflowed,
nearly all in columns of the strip at the M7 straps' via stacks, and the
detailed route closed them.

Slew is then fixed on the global routes in rounds. Each round lists the pins
over their slew limit in ``reports/slew_round_N.rpt`` and makes the driver of
each of their nets the next stronger cell of its kind, in place. That is the
same function and threshold flavour at the next drive strength, or the fast
cell of the same strength (BUFx12f becomes BUFx16f, and BUFx4 becomes
BUFx4f). Partitions, cells held with ``set_dont_touch`` and cells without a
stronger kind (AO32x2) stay as they are. After each round the cells are
legalized and the changed nets routed again. There are at most four rounds,
and they stop after a round that changes no cell. ``reports/slew_left.rpt``
lists the pins still over their limit before timing repair. Repair's own
buffering was not used here because on the global routes of run tile-10 it
added 42,607 buffers and left the rows 3,324 sites short.

Timing is then repaired on the global routes at both corners with the margins
above, setup by sizing and threshold swaps alone, and the nets that the repair
and the legalization touched are routed again. Buffers for setup at this point
land among the crossbar's accumulator paths in the north strip. On the RTL of
release 1.3 the repair added about 1,750 of them, the global route then left
86 to 1,012 gcell edges short of free tracks, and the detailed route did not
converge (run tile-16). The slack before and after repair is in
``reports/grt_timing_before.rpt`` and ``reports/grt_timing.rpt``.

Once ``route.odb`` is written, a second route without track limits gives the
demand on each channel and on the strip. Its layers mean nothing, because
unlimited routes all climb to the fastest layer, but the number of wires that
cross a cut is what the cut must carry. ``flow/tile/tracks.tcl`` counts at
each cut the tracks of each layer that no supply wire covers within the
layer's spacing (free), the wires of the kept route (routed) and those of the
unlimited route (demand). It gives the demand as a share of the usable
tracks, 75% of the free ones, which is what the router uses and what the plan
budgets. The cuts are:

* M7 over the north-west partition, over the north-east partition west of the
  keep-out, and over its part east of the keep-out's west edge, each 10 um
  inside the partition's south edge, at its middle and 10 um inside its north
  edge,
* the north and south arms of the vertical channel on M3, M5 and M7, and the
  west and east arms of the horizontal channel on M2, M4 and M6, every 20 um
  from 5 um off the crossing,
* the gap between the north-east partition and the keep-out on M2, M4 and M6,
  2, 15 and 30 um east of the keep-out's west edge,
* the strip on M2, M4 and M6 above the middle of the vertical channel, and
  half way from there to the array's west edge and to the keep-out.

The report is written to ``reports/channels.rpt`` and judges nothing. Neither
the second route nor the count changes the database. ``make tile-place-route``
writes the same report for the placed tile before the clock tree, as
``reports/place_channels.rpt``, with the congestion of its route in
``reports/place_congestion.rpt`` and the setup slack on its routes in
``reports/place_route_timing.rpt``, and keeps no database.

Detailed route and fill
-----------------------

``tile-final`` routes ``route.odb`` in detail through all of the router's
iterations and counts the violations left in ``reports/route_drc.rpt``. When some are left, every signal net named at a
violation loses its wires and the router runs again, up to three times, since
the router can stall a few violations short of a clean route where the strip
meets the vertical channel. Each count is printed (``final: N routing
violations left``), and the last one heads ``reports/route_timing.rpt``. If
any violation is left, the stage stops with an error before the database is
written, and the stage's log check also fails on an open net. The detailed
route of run tile-10 converged in 4 minutes with no violation.

``TILE_CLEAN_ROUTE=0`` writes the tile however many violations are left, and
``TILE_ROUTE_ITERATIONS=N`` stops the router after iteration N and skips the
second routes. Both serve only to try the stages behind a route that does not
converge. On such a route, extraction reports every open and short net and
goes on, so the figures show only where timing stands.

The kit states no antenna rules, so the antenna check finds nothing and the
stage stops if it ever does. Gaps in the rows are filled with FILLER and
FILLERxp5 cells of each threshold flavour. The database, the DEF and the
netlist are written before extraction, which would drop the router's
patches. Setup, total negative slack and hold at each corner on extracted
wires are then written to ``reports/route_timing.rpt``, with the worst paths in
``reports/route_paths.rpt`` and ``reports/route_hold_paths.rpt`` and the slew,
capacitance and fanout violations in ``reports/route_limits.rpt``.

The routed tile is written as ``routed.odb`` for the ECO stage.

ECO on the routed tile
----------------------

``flow/tile/eco.tcl`` reads ``routed.odb`` and writes ``final.odb``,
``final.def`` and ``final.v``. ``TILE_ECO`` chooses what it repairs:
``all``, the flow's setting, repairs the pins over a slew or capacitance
limit and then setup and hold; ``timing`` only setup and hold; ``none`` only
measures. It works in rounds, at most four. Each round extracts the wires,
reads the constraints again on them and writes the figures
(``reports/eco_round_N.rpt``, the first also as ``eco_before.rpt``) and the
pins over a slew or capacitance limit (``reports/eco_limits_round_N.rpt``).
Slew is judged and repaired against the cells' own limit of 320 ps on the
flow's extraction, and judged once more at the end as the sign-off reads it
(section Slew as the sign-off reads it). Against 288 ps, 90% of the limit,
the first round on run tile-15's layout repaired 645 pins and its route
stalled with 66 violations where the vertical channel meets the north strip;
against 320 ps it repaired 395 and routed clean. Setup is repaired up to 20 ps at SS in the first round, because the
sign-off read the worst setup path 13.1 ps worse than the flow's extraction
(run tile-13), and hold up to 0 ps at FF. A round that finds nothing to
repair ends the rounds, and the stage fails on any pin over the limit or any
setup or hold miss left after the fourth. Otherwise the round:

* with ``TILE_ECO=all``, lets the repair act on the nets over a limit and their drivers alone, every
  other net and cell kept from it for that call (on the whole tile the repair
  also sharpened the edges of every net over the partitions, with 4,088
  buffers, and its routes overflowed, run tile-12), lifting the mark that kept
  a skid head's wire,
* repairs setup at SS and hold at FF on the whole tile where either is below
  its target,
* legalizes with every unchanged cell locked, so that only new and resized
  cells move, none of them into the horizontal channel's west mouth,
* takes the wires of every net whose cells moved, changed or came new, routes
  those nets globally and then in detail, routes the nets at any violation
  left again, up to three times, then every net of the tile again from its
  guides if any violation is still left, and fails on any that remain,
* fills the rows again.

The detailed route has no wall-time limit. With one, the router stops
re-routing late nets in the last quarter of the limit and spends the time on
new starts while they gain, so its result went by the clock: the same input
routed once with 5 violations and twice clean (run tile-14, steps d and f).
Without it the stage's result depends on its inputs and its thread count
alone, which the stamp holds.

A routed tile with no miss passes through the rounds unchanged. The figures
after the stage are in ``reports/eco_after.rpt`` and the limits in
``reports/eco_limits_after.rpt``, and the stage fails on any setup, hold,
slew or capacitance miss there.

Port budgets
~~~~~~~~~~~~

The rounds judge the partitions by their views, as the sign-off does, and a
repair stops once a path meets the period, so the top's side of a port takes
what the partition's layout leaves over (run tile-14: 569.5 ps of the 500 ps
share of ``acc_slot_req``). With ``TILE_ECO_BUDGETS=1``, the flow's setting
whenever the partition's budgets exist, the stage ends with a pass that
times the partitions at their budgets at SS, as ``TILE_BUDGET_TIMING`` does
in the earlier stages (section Tile flow), and works on every setup path that
starts or ends at a partition and has less than 20 ps of slack against them:

* It swaps the threshold of the top's cells on those paths, RVT to LVT to
  SLVT, one flavour at a time and the slowest cell of each path first, until
  every path has 20 ps or no cell of it has a faster flavour. The kit's three
  flavours of a cell differ only in their implant layers, so every wire stays.
* It sizes the cells of the paths still under 20 ps (``repair_timing
  -sequence {size vt_swap}``, every other cell kept from it), then places and
  routes those changes as a round does, up to three times.
* It writes the port paths' slack against the budgets before and after, and
  the swaps, to ``reports/eco_budgets.rpt``, and fails if the tile then
  misses setup, hold or a limit against the views
  (``reports/eco_budgets_views.rpt``).

Slew as the sign-off reads it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's extraction and the sign-off's put the same resistance and
capacitance on a net, but in different networks. The sign-off's lays a long
straight wire as one resistor with its coupling capacitance at one end: on
``acc_data[172]`` of ``u_part_1`` in run tile-14 one resistor of 1,803 ohms
with 31.6 of the net's 41.0 fF behind it, an Elmore delay of 77.2 ps, where
the flow's extraction cut the same wire into 48 ohm pieces with about 1 fF
each, 44.0 ps. The sign-off read 234.2 ps of slew at that pin and the flow
162.1 ps. Over the 3,203 pins that both read above 150 ps on that layout, the
sign-off read 0.83 to 1.44 times the flow's slew, 1.14 times on its worst pin
(308.6 against 270.0 ps), and on one net of run tile-14's step d 1.28 times
(334.5 against 261.5 ps). A margin that covered such ratios would repair
slew against 222 ps everywhere.

So the stage ends by reading slew as the sign-off does: it writes its DEF,
and the open layout tool extracts and times it at SS (``flow/tile/extract.tcl``).
On run tile-14's layout that extraction wrote the sign-off's own parasitics
file byte for byte but for its date, and its timer read the sign-off's worst
pin to 0.01 ps. The flow's timer is not used for this reading: on that same
file it read up to 49 ps less than the sign-off's on some pins. The nets of
the pins over the cells' 320 ps there are repaired on the flow's extraction,
every other net kept, against the least of 320 ps scaled by each such pin's
ratio of the flow's reading to the sign-off's, and the changes are placed and
routed as a round's. The stage fails if pins are
still over after two repairs. The readings are in
``reports/eco_signoff_slew_N.rpt``.

GDS
---

``tile-gds`` merges ``final.def`` in KLayout with the partition's merge
script, and so with the same zeroed dates, with a technology file under
``build/spmm_tile/gds/`` whose LEF paths count from the DEF's folder. The
directory memories stay empty (``GDS_ALLOW_EMPTY``). Each placement of the
partition takes the partition's own GDS, ``build/spmm_part/final.gds``,
through a copy in which every cell of the kit is emptied and every via is
renamed after the partition (``spmm_part_VIA_...``). The merge adds each cell
of a file to the cell of the same name, so without the copy every kit cell
that the partition uses would carry its shapes twice, and the partition's vias
would be drawn into the tile's vias of the same name. The copy is written
without time stamps.

``flow/tile/gds.py check`` then fails the rule unless the merged GDS holds the
partition exactly as many times as ``flow/tile/config.tcl`` has orientations,
each placement lies where the DEF places it with its rotation and mirror, the
DEF orientations are those of the floorplan by number (R0, MY, MX, R180), and
every via of the DEF's nets and special nets is drawn, counted by kind. The
check was seen to fail on three bad inputs:

* a merge through a technology file whose LEF paths counted from the
  repository's root: every via of the technology LEF was lost with only a
  warning (31,365 of 628,990 vias drawn), and the three mirrored placements
  were shifted,
* a copy of the merged GDS with ``u_part_1`` drawn R0,
* a copy with one placement deleted.

The tile's ``gds.stamp`` hashes the tile's ``final.def``, the partition's
``final.gds``, the partition's abstract and the kit's LEFs and cell layouts,
``flow/tile/gds.py``, ``flow/tile/config.tcl`` and the merge scripts. A
partition GDS written again with the same bytes leaves the tile's GDS as it
is. The recipe is the make define ``tile_gds``, which takes the folder of the
result and the routed DEF, so another layout of the tile can be merged by the
same rule. Note that the GDS check in it reads the tile's own ``final.def``,
whichever DEF the define is given.

The picture ``doc/images/spmm_tile.png`` is drawn by OpenROAD from
``final.def`` at 1,400 pixels, since it drew no cells of the tile at 1,300 and
below, and is reduced to 640 pixels and 64 colours without metadata.

Static drop
-----------

The sign-off's drop check gives each hardened partition its power as one
figure and injects it at the midpoint of each of the partition's supply pins.
For ``u_part_0`` on VDD in run tile-14 these are 30 points on its vertical
centre line at x = 115.896 um, one on each horizontal M6 supply pin from
y = 18.1 to 143.4 um, and 74% of its 154.1 mA leaves M6 through the two
nearest M7 straps, 62.6 mA at x = 120.26 um and 51.2 mA at x = 109.46 um,
where the other ten straps over it take 0.2 to 15.5 mA each. The check's
reading at the partitions' pins therefore measures that spreading from the
centre line, not the grid as the partition's own cells load it, and
``make tile-drop`` stands in for that part of the check.

It analyses the routed tile at 0.7 V with the current of each partition
spread over its supply pins, as the partition's own grid draws it. Each
partition takes the power of the last ``spmm_part`` row of ``power_mw`` in
``runs/signoff.csv``, which its own sign-off recorded. Every other instance
takes its total power from the tile's sign-off run
(``build/signoff/spmm_tile/power/instances.tsv``, the sustained workload at
TT), and the stage stops unless that report lists exactly the instances of the
layout. Each directory memory takes 8 mW more, the specification's estimate
for a memory of its kind. The layers' sheet and cut resistances are the
platform's wire values. The platform gives none for M8, M9 and V9, so M8 and
M9 take the sheet resistance of M7, and V9 that of V8.

The grid is fed at every supply pin of the tile, the bump sites and the pins
at the strap ends on the die edge (*Tile floorplan*, section Power grid).
``reports/drop.rpt`` gives the worst drop of each net and where it lies, with
a map of the worst drop in each 20 um square, and the node voltages are in
``reports/drop_VDD.csv`` and ``reports/drop_VSS.csv``. The stage fails when
either net drops more than 1.5% of the supply, the top's share of the
specification's limit. ``make signoff`` runs it after the tile's sign-off.

Sign-off
--------

``signoff run signoff/spmm_tile.toml -j 4`` judges the released tile of
release 1.3 from ``synth/spmm_tile.v``, ``final.def`` and ``final.gds``, after
``make tile-gds``. ``make signoff`` judges the ECO'd tile of release 1.4 in
its place (below). Neither is signed off. Their open checks are listed in
``signoff/pending``.

Functional ECO
--------------

Release 1.4 is the released tile of run tile-16 with the replay flag of the
register port mended as an ECO on its routed database (*Functional ECO: the
replay flag*). ``flow/tile_eco.mk`` holds its stages, which write into
``build/spmm_tile_eco``:

====================== ================================= ==========================================
Target                 Script                            Result
====================== ================================= ==========================================
``eco-copy``           the patches in ``eco/``           ``src/``, the patched copy, whose cases its
                                                         own generator must write again
``eco-synth``          ``tools/tile_synth.tcl``          ``synth/spmm_tile.v``
``eco-final``          ``scripts/eco_patch.py``,         ``patch.tcl``, ``final.odb``, ``final.def``,
                       ``flow/tile/functional_eco.tcl``  ``final.v``, ``reports/functional_eco.rpt``
``eco-gds``            ``flow/common/merge_gds.sh``      ``final.gds``, ``doc/images/spmm_tile_eco.png``
``eco-drop``           ``flow/tile/drop.tcl``            ``reports/drop.rpt``
``released-check``     ``eco/released_tile.sha256``      the start's DEF against run tile-16's
====================== ================================= ==========================================

``signoff run signoff/spmm_tile_eco.toml -j 4`` judges the ECO'd tile, with
the released tile's routed DEF as its frozen start.

Release 1.2's ECO, which added ``STALL_COUNT`` to the tile of run tile-15, is
held by the sources from release 1.3 on. Its patches stay in ``eco/`` outside
the build and CI, and they run with the stages of that time at commit
``49bd370``.
