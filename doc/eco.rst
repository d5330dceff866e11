Functional ECO: STALL_COUNT
===========================

Release 1.2 adds the read-only register ``STALL_COUNT`` at 0x00007 to the
tile's register map and raises the version in ``ID`` to 2 (see the interface
specification, section Register map). The change lies in the top alone, in
``tile_regs``. The partition is that of release 1.1, byte for byte.

From release 1.3 the sources hold this change and the tile is laid out from
them, so the patches in ``eco/``, ``flow/tile_eco.mk``,
``signoff/spmm_tile_eco.toml`` and the stage below are outside the build and
CI. They run at commit ``49bd370``, whose sources they patch.

The released design stays as it is, so that make rebuilds release 1.1's
layouts. The change is written as patches in ``eco/``, which make applies, in
order, to a copy of the sources in ``build/spmm_tile_eco/src``:

======================================= =========================================
Patch                                   Contents
======================================= =========================================
``eco/stall_count_rtl.patch``           the counter, its read select and ``ID``
``eco/stall_count_bench.patch``         model, case generator, cases and bench
======================================= =========================================

The copy's cases must be those that its own generator writes, or the copy
is not made. The sign-off configuration of the ECO'd tile
(``signoff/spmm_tile_eco.toml``) includes the tile's locked limits, names the
copy's design (``designs/spmm_tile_eco.json``) and its synthesis, and holds
its own pending rows.

Stage
-----

The stage (``make eco-final``, script ``flow/tile/functional_eco.tcl``) starts
from the released tile's routed database:

1. The copy is synthesized by the tile's own synthesis script.
2. ``scripts/eco_patch.py`` compares the released and the patched synthesis.
   Both are simulated on the same random values at every register output,
   macro output and input port. Every register, macro input and output port
   whose next value differs is a changed end, and every register that only the
   copy holds is new. The fan-in cones of those ends, back to registers,
   macros and ports, are the patch. Registers keep their names in both
   netlists and in the database, so the cones connect by name. The result is
   not trusted on its own. The sign-off's equivalence check proves the ECO'd
   netlist against the copy's synthesis.
3. The new registers become scan flops, and the cones' cells are added. Each
   changed register's data pin moves to its new cone, and every cell that then
   drives nothing is swept, back through the old cone.
4. New cells join the region of their unit, start at the mean place of the
   pins they connect to, and are legalized with every other cell locked. Each
   new register joins the clock leaf and scan enable of the nearest scan flop
   on its clock. The new registers enter a chain of the top in front of the
   scan flop nearest to them.
5. The nets whose pins changed lose their wires, and the route is incremental.
6. The repair stage's rounds follow (``flow/tile/eco_repair.tcl``): repair on
   the extracted wires with only new and resized cells moving, the budget pass
   and the slew check on the sign-off's extraction. Fillers close the stage.

Targets
-------

The frozen figures are held to goals that follow from the synthesized
difference, ``build/spmm_tile_eco/patch.rpt``, of the patched copy (release
1.2's patches) against the released synthesis:

=============================== =======
Synthesized difference          Count
=============================== =======
changed ends (``access_rdata``)      32
new registers                        34
cells of the new cones              328
released cells swept                103
cone inputs                         195
=============================== =======

The released tile's repairs, clock tree and scan grew the top's 19,425
synthesized cells to 32,781 placed ones, a factor of 1.69 (run tile-15). That
factor is the allowance for repair cells in the added and the swept cones.

=================== ===== ======================================================
Figure              Goal  Derivation
=================== ===== ======================================================
``cells_added``     362   at least the new registers and cones (34 + 328)
                    612   at most, with the repair allowance (362 x 1.69)
``cells_removed``   175   at most: the 103 swept cells and the repair buffers
                          on their nets (103 x 1.69)
``cells_moved``     34    at most: start cells are locked, and only a resized
                          cell may move, one for each new register
``nets_rerouted``   1,400 at most: the new cells' 362 outputs, the 195 cone
                          inputs, as many inputs of swept cells (195), the
                          clock leaves and scan enables that the 34 new
                          registers join (68) and the scan link, 821 in all,
                          with a quarter more for the repair rounds and
                          another half for the router's moves of neighbours
=================== ===== ======================================================

The database keeps ports, pin shapes, pin order, outline and placement from
the released tile. A removed cell counts as a moved one for placement, so the
swept cells and any resized cell that had to move stand under ``except`` in
the configuration, with their reason.
