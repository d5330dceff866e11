tile-07: link stages by the partitions' control pins on the real abstract
=========================================================================

The tile placed on the partition's routed build with pins on one layer an
edge: east edge M4, north edge M5, and the control pins on the south half of
the east edge in the partition's own frame. The partition's abstract and its
slow Liberty view were copied beside the run and not rebuilt
(``make BUILD=build/tilefix -o build/tilefix/spmm_part/abstract/spmm_part.lef
tile-place``). Slow corner, ideal clocks. All figures rest on the abstract's
timing view and the directory's typical-only memory model, and are estimates.

Starting point
--------------

The same flow as tile-06 on the real abstract (``build/pins``): own cells
27,756, worst placed slack -267.1 ps, total -19.7 ns. The worst ends crossed
the tile between the west column and the control pins::

  -267.1 fab_out_ready to u_drain_merge.port_ready
  -247.5 u_dispatch.act_value[7] to u_part_0
  -215.6 u_drain_merge.moved[4] to u_drain_merge.out_data[28]
  -195.9 u_part_0 to u_drain_merge.skid_data[50]

and the floorplan check failed on the register links::

  check link_registers: FAIL, reg_link\[0\].addr\[7\]$_DFF_P_ is 41.2 um from the register pins of partition 0; ...

Its global route ended with 177,759 tracks of overflow (M2 42,549, M3 15,995,
M4 43,964, M5 13,524, M6 43,143, M7 18,584) and 966,139 um of wire.

Cause
-----

The abstract's control pins stand 68 to 87 um down the vertical arm from the
crossing, inside the stretch that the crossbar regions held, where the
stand-in had them at the arm's end. The link regions were pushed past the
crossbar regions, 41 um from their pins. Three links crossed the tile in one
cycle: the dispatch registers in the west column to the activation pins, the
partitions' drain pins to the drain merge's skids, and the drain merge's pop
decision, which sat between both ends, to the port. ``port_ready`` stayed free
with the pop logic and missed the port's input delay.

Fix
---

RTL (``rtl/spmm_tile.sv``):

* ``act_link[N]``: a register stage between the dispatch registers and each
  partition, which also registers the returning credit. Credits come back two
  cycles later than before.
* ``drain_link[N]``: a two-entry skid by each partition's drain pins with
  registered ready, in front of the drain merge's own two-entry skid, and a
  register each on the drain start and the idle flag.

Floorplan (``flow/tile/floorplan.tcl``, ``flow/tile/place.tcl``):

* Each partition gets a window of its half of the vertical arm, centered on
  its control pins as the abstract places them, found by query. The register,
  activation and drain links each take a share in the order of their pins.
  The drain link's gates, which carry no instance path, are found by query.
* The crossbar region's arm runs from the crossing to the window and on past
  its far end.
* The whole drain merge but its clear flop stands under the directory strips
  beside the port stage, and ``port_ready`` joins the port stage.
* Buffers on a partition's output join the region of their loads. In the link
  and port regions a buffer joins only when all its loads are inside.

``make tile-check`` passes all eleven checks::

  check link_registers: pass, 772 registers, the farthest act_link\[1\].hdr_count\[4\]$_DFF_P_ at 15.7 um from the pins that it serves, at most 30 um
  check port_stage: pass, 76 registers, the farthest u_drain_merge.spare_color\[1\]$_DFFE_PP_ at 8.5 um from a fabric output pin, at most 15 um

The link check now measures each link against its own pins. A copy of the
placed DEF with ``act_link[1].valid`` moved to 60, 10 um and
``drain_link[2].data[0]`` to 100, 60 um failed it::

  check link_registers: FAIL, act_link\[1\].valid$_SDFF_PP0_ is 200.8 um from the act pins of partition 1; drain_link\[2\].data\[0\]$_DFFE_PP_ is 266.0 um from the drain pins of partition 2

Function
--------

``signoff run signoff/spmm_tile.toml -j 4 --only lock,design,bench`` passes all
11 bench runs. ``python3 -m unittest tests.test_latency`` gives seven cycles
for all 16 pairs and 8 banks.

====================================== ============== ==============
Bench figure                           before         after
====================================== ============== ==============
``macs_per_cycle``                     64             64
``macs_per_cycle_rows5``               64             64
``macs_per_cycle_rows8``               64             64
``macs_per_cycle_vector``              42.521         42.508
``macs_per_cycle_random``              35.282         34.956
bundles a cycle, two and three sources 1, 1           1, 1
====================================== ============== ==============

Four credits still keep each partition's queue fed at one activation every
four cycles. The whole-vector and random rates, which are no targets, lose
0.03% and 0.9% to the longer credit loop and the drain's two more cycles.

Results
-------

======================================= ============== ============== ==============
Figure                                  start          one window     final
                                                       a partition
======================================= ============== ============== ==============
own cells                               27,756         29,345         29,715
own cell area                           3,879.8 um2    4,225.7 um2    4,245.6 um2
worst placed slack                      -267.1 ps      -332.6 ps      -588.2 ps
total negative slack                    -19.7 ns       -38.6 ns       -84.4 ns
``fab_out_ready`` to ``port_ready``     -267.1 ps      +175.4 ps      +192.2 ps
sum counter to ``out_data``             -215.6 ps      +264.4 ps      +297.9 ps
dispatch into the activation pins       -247.5 ps      \-             \-
dispatch to ``act_link``                \-             -119.4 ps      -99.1 ps
``act_link`` into the partition         \-             +457.3 ps      +462.0 ps
drain pins to the receiving skid        -195.9 ps      +317.1 ps      +346.1 ps
``drain_link`` to the merge's skid      \-             +65.4 ps       -154.7 ps
credit to ``credit_return``             +237.0 ps      +157.0 ps      +282.4 ps
link check                              fail, 41.2 um  fail, 34.3 um  pass, 15.7 um
======================================= ============== ============== ==============

The middle column is the same RTL with the three links of a partition in one
region, where the drain skid's data stood up to 34.3 um from the drain pins.

Every path named at the start now passes but two: the dispatch registers to
the south partitions' activation stage, -99.1 ps, and the north-east drain
link to the merge's skid, -154.7 ps. Both are single crossings of about
250 and 300 um.

The worst and total slack got worse. The crossbar's arms and the link windows
now fill the whole vertical arm, so no free room is left in the channels, and
the cells and buffers that belong to no region find room only in the strips at
the die's edge. The synchronized reset, free, stands in a gap of the west
column at 35.8, 110.7 um (in the middle column's run in the north-west corner
at 29.9, 311.9 um) and drives every link, the bridge and ``tile_regs`` with no
room for buffers along the way::

  -479.7 u_reset.u_core_sync.second_stage to reg_link[3].req
  -471.5 u_reset.u_core_sync.second_stage to drain_link[3].idle
  -340.8 ... to u_tile_regs.dir_high

and the crossbar's arbitration, whose regions now run on past the windows,
misses by more than before::

  -588.2 u_crossbar.u_source_3.request[0] to u_crossbar.u_source_3.request[0]
  -493.6 u_crossbar.u_source_0.request[0] to u_crossbar.u_source_1.request[1]

The two runs differ by far more than their floorplans. In both, as at the
start, the timing repair took fewer steps once its worst end missed by more
than 10% of the period::

  [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.

Global route
------------

``make tile-route`` on the final placement, against the start:

======== ====== ====== ====== ====== ====== ====== ======= ==========
Run      M2     M3     M4     M5     M6     M7     Total   Wire (um)
======== ====== ====== ====== ====== ====== ====== ======= ==========
start    42,549 15,995 43,964 13,524 43,143 18,584 177,759 966,139
tile-07  49,951 14,313 49,388 12,668 53,269 17,353 196,942 1,015,789
======== ====== ====== ====== ====== ====== ====== ======= ==========

Peak demand across each arm against its free tracks (``arms.rpt``): south
1,171 to 931 of 757, north 1,126 to 972 of 757, west 758 to 770 of 706, east
808 to 828 of 706. The vertical mouths carry about 200 wires fewer, and the
horizontal layers overflow more. Every arm still overflows.

Open
----

* The synchronized core reset and the clear crossing the tile in one cycle:
  they need a register stage per region, the same number of cycles for every
  region, or room in the middle of the tile.
* The crossbar's request loop and destination paths, now spread past the
  link windows.
* Dispatch to the south activation stages, -99.1 ps, and the north drain links
  to the merge, -154.7 ps.
* The clock tree, detailed routing and the fast corner on this placement.
