signoff-02: make signoff from a clean checkout
==============================================

``make signoff`` was run in a clean clone of ``95f5bf0`` with an empty build
folder and an empty ``HOME``. It took 71 minutes on 8 threads and failed one
step of twelve, the flat timing.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    routed DEF and abstract byte for byte those
                                                of run part-07
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 27 passed; record within 2%
                                                of part-09
tile to GDS                             pass    routed DEF byte for byte that of run
                                                tile-08, 91,372 routing violations
``signoff run signoff/spmm_tile.toml``  open    SIGNOFF OPEN, 15 passed, every miss on the
                                                pending list
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,109 to 5,114 and 93 flops
``check-vt``, partition and tile        pass    SLVT 8.0% and 10.4% (16.2% of the top's
                                                own cells)
``check-xreset``                        pass    no control output unknown in 3,371
                                                samples, RTL and netlist
``flat-timing``                         fail    the timer stops at 34 loads of 21 nets
                                                that the tile's route leaves open
floorplan checks, both levels           pass    the tile on its placed and its routed DEF
latency test                            pass    7 cycles, all pairs and banks
hand-off views of both levels           pass    ``build/handoff/spmm_part`` and
                                                ``build/handoff/spmm_tile``
======================================= ======= ===========================================

The tile's sign-off ended::

  SIGNOFF OPEN spmm_tile (not signed off): 15 passed; open: routing, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

Among the 15 that passed are equivalence of the routed netlist, the bench on
the routed netlist (gatesim), crossings, structure, placement, grid, macros
and levels, which found the partition's own run judging the same GDS. The
lock check had no lock to compare in the clone and was not applicable. The
open checks are those of run tile-08, with the figures in ``signoff/pending``.
