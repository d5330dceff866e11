tile-04: repair buffers in their drivers' regions
=================================================

The flow at ``cdc4ab0`` with the views of tile-02, and once more with the
split bus pins of tile-03. Figures are estimates on stand-in pins, the
abstract's slow Liberty view and the directory's typical-only model.

Cause and fix
-------------

In tile-03 a quarter of the nets across the south mouth ran from one repair
buffer to another. Repair puts buffer trees on the skids' outputs, each of
which feeds four destinations round the crossing, and the buffers belonged to
no region. Their Steiner points fall in the crossing, which takes no cell, so
legalization moved them to whichever arm was nearest and a tree crossed the
mouths again for each branch. After each repair, every cell outside the regions
with one input now joins the region of the cell that drives it, before
detailed placement: 1,121 cells after repair_design and 699 after
repair_timing.

Results
-------

================================ ========== ========== ============ ============
Figure                           tile-02    tile-04    tile-03      tile-04
                                                       split pins   split pins
================================ ========== ========== ============ ============
demand, south arm                1,363      1,272      1,056        944
demand, north arm                1,301      1,209      878          819
demand, west arm                 802        806        681          669
demand, east arm                 799        793        634          649
total overflow                   154,395    141,101    100,356      91,465
worst placed slack               -108.1 ps  -117.5 ps  -406.8 ps    -202.3 ps
total negative slack             -0.73 ns   -0.88 ns   -8.36 ns     -2.39 ns
own cells after repair           23,698     24,470     23,048       24,345
================================ ========== ========== ============ ============

Free tracks are 758 in a vertical arm and 706 in a horizontal one. With the
partition's present pins, overflow by layer is M2 33,351, M3 13,250, M4
34,422, M5 10,317, M6 34,241 and M7 15,520, and 10.9% of the die is above
what detailed routing can fill, at worst 446% at 196.1, 137.9 um, beside the
south-east partition's port corner. With split pins the south arm carries
about 890 wires over its whole length, 118% of its tracks.

Slack on the global route's wires was read without the platform's layer
resistances (see tile-05) and is not given.

Placed timing with the present pins
-----------------------------------

Slow corner, 5% derates, ideal clocks, wires estimated from placement:

+-------------------------------------------+------------+--------------------+
| Start and end                             | Slack (ps) | Cause              |
+===========================================+============+====================+
| ``u_drain_merge.fab_out_data[31]`` to     | -117.5     | output register    |
| port ``fab_out_data[31]``                 |            | held away from the |
|                                           |            | port by the drain  |
|                                           |            | ready              |
+-------------------------------------------+------------+--------------------+
| ``u_bridge_core.access_wdata[4]`` to      | -107.6     | register bus from  |
| ``u_part_2``                              |            | the south strip to |
|                                           |            | the north-west     |
|                                           |            | partition's pins   |
+-------------------------------------------+------------+--------------------+
| ``scan_en`` to ``u_part_2``, ``u_part_3`` | -74.1      | build-mode budget  |
+-------------------------------------------+------------+--------------------+
| ``u_part_3`` to ``scan_out[3]``           | -68.0      | build-mode budget  |
+-------------------------------------------+------------+--------------------+

The top has 24,470 own cells after repair, 3,135 um2.

``make tile-check`` passed all nine checks. ``signoff run
signoff/spmm_tile.toml --early build/spmm_tile/place.def``, run on tile-02's
DEF, ended SIGNOFF PARTIAL with lock, placement (taps, 23,699 cells on tapped
rows), exceptions, constrained (11,734 timed endpoints; ``rst_n`` and
``cfg_rst_n`` timed by set_max_delay alone) and sdc passed.

Not run: clock tree, detailed routing and the whole sign-off.
