tile-02: regions for the fabric and register logic
===================================================

The flow at ``d94a442``, with the same views as tile-01. Figures rest on an
abstract and on the directory's typical-only memory model, and are
estimates.

Cause and fix
-------------

In tile-01 the worst real path was the dispatch credit loop. ``dispatch``
was placed free, and its link registers were drawn toward the partitions'
control pins at the far ends of the vertical channel, so the loop from the
credit counters through the take decision and back ran over the tile. The
input, lookup and dispatch logic is now held below the directory strips and
in the lookup channel between them, next to the fabric ports, and the register
bridge and tile registers in the south strip. Synthesis keeps these units
whole so that all their cells carry the path that the regions match.

Two further ideas were tried at placement and dropped:

* An arbitration zone of 6 um at each corner of the crossing for the skids'
  request and pointer registers and the arbiters' state, so that the
  one-cycle loop from a skid's request through the four arbiters back to its
  pop would cross the crossing only twice. Slack stayed at -234.7 ps, now on
  the drain paths, and the arms' demand rose to 1,396, 1,373, 916 and 778,
  because every corner's data logic started 6 um further out.
* The drain merge's output registers held beside the fabric ports. The
  output ready from the port then reached the drain skids far away in the
  same cycle, and ``fab_out_ready`` became the worst input (-159.4 ps, total
  -5.8 ns). The drain merge stays free.

Results
-------

================================ ========== ==========
Figure                           tile-01    tile-02
================================ ========== ==========
own cells after repair           22,153     23,698
own cell area                    2,960 um2  3,111 um2
worst setup slack                -185.9 ps  -108.1 ps
total negative slack             -15.9 ns   -0.73 ns
demand, south arm                1,248      1,363
demand, north arm                1,287      1,301
demand, west arm                 805        802
demand, east arm                 828        799
total overflow                   112,932    154,395
die above 100%                   8.8%       14.9%
================================ ========== ==========

Overflow by layer: M2 36,014, M3 12,461, M4 38,310, M5 10,406, M6 40,409 and
M7 16,795. The mouths carry the same buses as before. The extra overflow
comes from the link and register wires, which now run from the west column
and the south strip to the partitions' control pins at the ends of the
vertical channel instead of starting next to them: ``congestion.png`` shows new
overflow at both ends of the vertical channel and over the partitions' edges
beside them.

The worst ends at placement, slow corner, 5% derates, ideal clocks:

+----------------------------------------------+------------+---------------+
| Start and end                                | Slack (ps) | Cause         |
+==============================================+============+===============+
| ``scan_en`` to ``u_part_2`` and ``u_part_3`` | -108.1     | build-mode    |
|                                              |            | budget        |
+----------------------------------------------+------------+---------------+
| ``u_drain_merge.fab_out_data[16]`` to port   | -90.5      | register far  |
| ``fab_out_data[16]``                         |            | from the port |
+----------------------------------------------+------------+---------------+
| ``u_part_3`` to ``scan_out[1]``              | -43.7      | build-mode    |
|                                              |            | budget        |
+----------------------------------------------+------------+---------------+
| ``u_reset.u_core_sync.second_stage`` to      | -35.7      | register far  |
| ``fab_out_valid``                            |            | from the port |
+----------------------------------------------+------------+---------------+
| ``u_crossbar.u_source_0`` request loop       | -27.8      | arbitration   |
|                                              |            | across the    |
|                                              |            | crossing      |
+----------------------------------------------+------------+---------------+

The build mode times ``scan_en`` and the scan ports with the fabric ports'
360 ps, which neither the func nor the shift mode asks of them. The drain
merge's output registers stand away from the west edge because the same-cycle
ready path holds them toward the drain skids.

The row in ``runs.csv`` gives placed slack, and its area is the top's own
cells and the two directory strips. Slack on the global route's wires was read
without the platform's layer resistances (see tile-05) and is not given.

``make tile-check`` passed all nine checks. Not run: clock tree, detailed
routing and any sign-off.
