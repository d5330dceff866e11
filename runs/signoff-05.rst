signoff-05: make signoff from a clean checkout of 94d5749
=========================================================

``make signoff`` was run again in a clean clone under ``/work`` with an
empty build folder, on ``94d5749``, which holds the pin order of both levels
written again after run signoff-04. It took 42 minutes and failed no step of
fourteen.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    routed DEF byte for byte that of run
                                                part-12 (and of signoff-04)
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 29 passed
tile to GDS                             pass    routed DEF byte for byte that of run
                                                tile-14, step b (and of signoff-04)
``signoff run signoff/spmm_tile.toml``  open    SIGNOFF OPEN, 29 passed (lock and record
                                                among them), open: ir, whose only row is
                                                the drop check's ``tool:`` row
``make tile-drop``                      pass    9.0 mV (1.29%) on VDD, 9.0 mV (1.28%) on
                                                VSS, fed at the bump sites
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,109 to 5,114 and 93 flops
``check-vt``, partition and tile        pass    SLVT 6.8%, 6.0% of the top's own cells,
                                                6.6% of the tile
``check-xreset``                        pass    no control output unknown in 3,371
                                                samples, RTL and netlist
``flat-timing``                         pass    setup +27.8 ps at SS, hold +5.6 ps at FF
floorplan checks, both levels           pass    the tile on its placed and its routed DEF
latency test                            pass    7 cycles, all pairs and banks
hand-off views of both levels           pass    a manifest of 21 files, commit
                                                ``94d5749``
======================================= ======= ===========================================

The run ended::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults
  == 0 step(s) failed
