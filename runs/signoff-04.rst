signoff-04: make signoff from a clean checkout of 2c2e25e
=========================================================

``make signoff`` was run in a clean clone of ``2c2e25e`` under ``/work``, so
that the lock check compares the locked limits, with an empty build folder.
It took 44 minutes and failed one step of fourteen, the hand-off.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    routed DEF byte for byte that of run
                                                part-12
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 29 passed; record within 2%
                                                of part-12
tile to GDS                             pass    routed DEF byte for byte that of run
                                                tile-14 (layout of step b, SHA-256
                                                ``0c88fc4e10c75c9c...``)
``signoff run signoff/spmm_tile.toml``  open    SIGNOFF OPEN, 29 passed (lock and record
                                                among them), open: ir, whose only row is
                                                the drop check's ``tool:`` row
``make tile-drop``                      pass    9.0 mV (1.29%) on VDD at
                                                ``load_slew33839``, 9.0 mV (1.28%) on VSS
                                                at ``clkleaf_strip_east_10``, fed at the
                                                bump sites
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,109 to 5,114 and 93 flops
``check-vt``, partition and tile        pass    SLVT 6.8% of the partition, 6.0% of the
                                                top's own cells, 6.6% of the tile
``check-xreset``                        pass    none of the 9 control outputs unknown in
                                                3,371 samples, RTL and netlist
``flat-timing``                         pass    setup +27.8 ps at SS, hold +5.6 ps at FF
                                                in ``func``; +665.5 ps and +5.6 ps in
                                                ``shift``
floorplan checks, both levels           pass    the tile on its placed and its routed DEF
latency test                            pass    7 cycles, all pairs and banks
hand-off views of both levels           fail    the partition's pin order differs from
                                                the committed ``doc/handoff`` copy
======================================= ======= ===========================================

The tile's sign-off ended::

  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults

and ``make signoff`` with ``== 1 step(s) failed``. The hand-off stopped at
its check of the partition's pin order: the partition of run part-12, built
again on the product's new budget, places its east-edge control pins
1.296 um higher than that of run part-11 (``drain_idle`` at y = 46.236 um
against 44.940 um), and the committed pin order was that of part-11. The
tile's pin order differed as well (its register and test pins on the south
edge). Both were written again from these layouts and committed; ``make
handoff`` then built every view of both levels in the project's own build
folder, from the same layouts and the release runs of the sign-off (a
manifest of 21 files, the partition's budgets among them). The commit that
holds the new pin order was checked out clean and ``make signoff`` run
again (run signoff-05).

The figures match the runs of record: the tile's sign-off gave setup
+35.7 ps at SS, hold +5.6 ps at FF and 467.7 mW, and the partition's
+32.3 ps, +10.2 ps and 107.9 mW.
