tile-01: first global route of the tile
========================================

The committed RTL at ``8910b55`` through the tile flow to global route, with
``TILE_PART_VIEWS=standin`` and the partition's slow Liberty view from ``make
part-abstract`` given as ``TILE_PART_LIB``. All figures rest on an abstract and
on the directory's typical-only memory model, and are estimates.

The partition's own abstract could not be used. Its east-edge pins lie on M4
and M6, and the floorplan stopped at the first mirrored copy::

  [ERROR MPL-0005] Couldn't align pin u_part_2/rst_n from the RightWayOnGridOnly layer M6 with the track-grid.

A mirror in y maps the M4 track offset of 0.012 um to -0.012 um and the M6
offset of 0.016 um to -0.016 um. The shifts differ by 0.008 um, which no move
of the copy by a multiple of the 0.016 um pitch that both layers share can
absorb, so the MX and R180 copies can never have both layers on track. The
stand-in views follow the partition's pin plan (products within 36 um of the
north-east corner on the north edge, bundles on the east edge, the other
interfaces on the south half of the east edge) with M4 alone on the east
edge, and spread each group over its window.

Channel arms
------------

``reports/arms.rpt`` counts, at cuts every 5 um from the crossing outward, the
wires that cross each cut along each arm. Demand is an unlimited route of the
same placement, routed use is the real route, and the tracks are those free of
supply straps and rails. The peak of every arm is at its mouth:

======== ====== ======== ======= =========
Arm      Free   Demand   Share   Routed
======== ====== ======== ======= =========
south    758    1,248    165%    786
north    758    1,287    170%    811
west     706    805      114%    650
east     706    828      117%    678
======== ====== ======== ======= =========

The vertical arms take all four skids' buses, as the floorplan note foretells
for this pin plan (1,056 bus wires and the arbitration), and the horizontal
arms their two skids' buses and the wires from the product pins. Overflow after
the router's rounds, by layer (overflowing tracks, over all gcell edges):

====== ====== ====== ====== ====== ====== ======= =========
M2     M3     M4     M5     M6     M7     Total   Die above
                                                  100%
====== ====== ====== ====== ====== ====== ======= =========
26,576 10,329 27,469 8,163  29,311 11,084 112,932 8.8%
====== ====== ====== ====== ====== ====== ======= =========

``congestion.png`` shows both vertical arms full in the vertical direction for
about 60 um from the crossing, the horizontal channel full along most of its
length, and horizontal overflow spilling over the partitions' edges beside the
vertical arms, where only M7 passes and no horizontal track is left.

Placed timing
-------------

The top has 22,153 own cells after repair (16,784 synthesized) and 2,960 um2 of them.
Worst setup slack -185.9 ps, total -15.9 ns, at the slow corner with 5%
derates and ideal clocks. The worst ends:

* ``scan_en`` to the partitions' ``scan_en`` (-185.9 ps). The build mode times
  ``scan_en`` with the fabric ports' 360 ps, and the partition's view asks 288
  ps of setup there. Neither the func nor the shift mode has this path.
* ``u_dispatch.credit`` to the credit and link registers (-161.4 ps). The
  link registers followed the partitions' far pins, and the credit loop's
  wires reached 83 to 163 ps a hop.

Floorplan check
---------------

``make tile-check`` passed all nine checks on the placed DEF. A copy of it
with one inverter (``_07297_``) moved to 310.014, 310.050 um failed::

  check keepout_cells: FAIL, 1 instances inside, such as _07297_ (INVx1_ASAP7_75t_R)
  Error: floorplan_tile.tcl, 281 floorplan check: 1 check(s) failed on .../place_keepout.def

The row in ``runs.csv`` gives placed slack, and its area is the top's own
cells and the two directory strips. Slack on the global route's wires was read
without the platform's layer resistances (see tile-05) and is not given.

Not run: clock tree, detailed routing and any sign-off.
