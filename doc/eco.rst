Functional ECO: the replay flag
===============================

Release 1.4 mends the register port's replay of a directory write after a core
reset when a config reset withdraws the request as the write starts (the
interface specification, section Resets). The change lies in the top alone, in
``cfg_bridge_core``. The partition is that of release 1.3, byte for byte, and
so are the tile's ports, pins, pin order, outline and every placed cell but
those named below.

The core half flags a request that is still raised when a core reset ends, and
while the flag stands a directory write takes the copy of ``DIR_HIGH`` from
before the reset. Release 1.3 lowered the flag at the first ``clk`` edge that
saw the request low, but an access goes on once the sequence has left IDLE. A
config reset whose synchronizer withdrew the request in the cycle in which the
sequence left IDLE therefore lowered the flag before the directory wrote, and
the entry stored the cleared ``DIR_HIGH``. Release 1.4 lowers the flag only
when the sequence is back in IDLE with the request low.

The released design stays as it is, so that make rebuilds release 1.3's
layouts. The change is written as patches in ``eco/``, which make applies, in
order, to a copy of the sources in ``build/spmm_tile_eco/src``:

================================ ===============================================
Patch                            Contents
================================ ===============================================
``eco/replay_rtl.patch``         the condition that lowers the replay flag
``eco/replay_bench.patch``       the bench's sweep of a config reset across the
                                 replayed write, and its config monitor
================================ ===============================================

The copy's cases must be those that its own generator writes, or the copy is
not made; this ECO changes no case. The sign-off configuration of the ECO'd
tile (``signoff/spmm_tile_eco.toml``) is the tile's, names the copy's design
(``designs/spmm_tile_eco.json``) and its synthesis, and adds the frozen check
and the goals below.

Release 1.2's ECO, which added ``STALL_COUNT`` to release 1.1's tile, is held
by the sources from release 1.3 on. Its patches ``eco/stall_count_rtl.patch``
and ``eco/stall_count_bench.patch`` stay in the tree outside the build and CI,
and run, with the stage and configuration of that time, at commit
``49bd370``.

Stage
-----

The stage (``make eco-final``, script ``flow/tile/functional_eco.tcl``) starts
from the released tile's routed database, whose DEF ``make released-check``
holds to run tile-16's, byte for byte:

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
3. New registers become scan flops, and the cones' cells are added. Each
   changed register's data pin moves to its new cone, and every cell that then
   drives nothing is swept, back through the old cone.
4. New cells join the region of their unit, start at the mean place of the
   pins they connect to, and are legalized with every other cell locked. New
   registers join the clock leaf and scan enable of the nearest scan flop on
   their clock and enter a chain of the top in front of the scan flop nearest
   to them. A patch without new registers, as this one, leaves the chains
   alone.
5. The nets whose pins changed lose their wires, and the route is incremental.
6. The repair stage's rounds follow (``flow/tile/eco_repair.tcl``): repair on
   the extracted wires with only new and resized cells moving, the budget pass
   and the slew check on the sign-off's extraction. Fillers close the stage.

Targets
-------

The frozen figures are held to goals that follow from the synthesized
difference, ``build/spmm_tile_eco/patch.rpt``, of the patched copy against the
released synthesis:

=============================== =======
Synthesized difference          Count
=============================== =======
changed ends (the flag's data)        1
new registers                         0
cells of the new cone                 7
released cells swept                  1
cone inputs                           5
=============================== =======

The released tile's repairs, clock tree and scan grew the top's 19,659
synthesized cells to 32,829 placed ones, a factor of 1.67 (run tile-16). That
factor is the allowance for repair cells in the added and the swept cones.

=================== ======= ====================================================
Figure              Goal    Derivation
=================== ======= ====================================================
``cells_added``     7 to 12 at least the cone's cells, at most with the repair
                            allowance (7 x 1.67)
``cells_removed``   2       at most: the swept cell and the repair buffers on
                            its nets (1 x 1.67)
``cells_moved``     1       at most: start cells are locked, and only a resized
                            cell may move, one for the changed end
``nets_rerouted``   32      at most: the new cells' 7 outputs, the 5 cone
                            inputs and as many inputs of the swept cell, 17 in
                            all, with a quarter more for the repair rounds and
                            another half for the router's moves of neighbours
=================== ======= ====================================================

The database keeps ports, pin shapes, pin order, outline and placement from
the released tile. A removed cell counts as a moved one for placement, so the
swept cell stands under ``except`` in the configuration, with its reason.
