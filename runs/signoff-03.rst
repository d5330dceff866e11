signoff-03: make signoff from a clean checkout
==============================================

``make signoff`` was run in a clean clone of ``8cf119e`` under ``/work``, so
that the lock check compares the locked limits, with an empty build folder.
It took 48 minutes and failed no step of fourteen.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    routed DEF byte for byte that of run
                                                part-11
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 29 passed; record within 2%
                                                of part-11
tile to GDS                             pass    routed DEF byte for byte that of run
                                                tile-13 (layout of ``7b79fd0``)
``signoff run signoff/spmm_tile.toml``  open    SIGNOFF OPEN, 29 passed (lock and record
                                                among them), open: ir, whose only row is
                                                the drop check's ``tool:`` row
``make tile-drop``                      pass    1.22% on VDD, 1.28% on VSS, fed at the
                                                bump sites
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,109 to 5,114 and 93 flops
``check-vt``, partition and tile        pass    SLVT 8.9% and 7.7% (4.4% of the top's
                                                own cells)
``check-xreset``                        pass    no control output unknown in 3,371
                                                samples, RTL and netlist
``flat-timing``                         pass    setup +29.1 ps at SS, hold +7.1 ps at FF
floorplan checks, both levels           pass    the tile on its placed and its routed DEF
latency test                            pass    7 cycles, all pairs and banks
hand-off views of both levels           pass    a manifest of 20 files
======================================= ======= ===========================================

The tile's sign-off ended::

  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults

and ``make signoff`` with ``== 0 step(s) failed``. The two sign-off runs of
record (part-11 and tile-13) were made from worktrees; this run is the first
from a clean checkout with the flow of run tile-13, and its figures match
them. Release 1.0 was not run: the tile's drop check stays open on its
``tool:`` row, and the top's overrun of its product budget and the global
route's use of the router's reserve stand as the project's own rows in
``signoff/pending``.
