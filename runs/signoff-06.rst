signoff-06: make signoff from a clean checkout of 557bb81
=========================================================

``make signoff`` was run in a clean clone under ``/work`` with an empty build
folder, on ``557bb81``, which carries the flow of run tile-15, the partition
constraints of run part-13 and the records of both. It took 56 minutes and
failed no step of fifteen.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    routed DEF byte for byte that of run
                                                part-13
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 29 passed
tile to GDS                             pass    routed DEF byte for byte that of run
                                                tile-15
``signoff run signoff/spmm_tile.toml``  open    SIGNOFF OPEN, 29 passed (lock, levels and
                                                record among them), open: ir, whose only
                                                row is the drop check's ``tool:`` row
``make tile-drop``                      pass    8.6 mV (1.22%) on VDD, 10.4 mV (1.49%) on
                                                VSS, fed at the bump sites
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,109 to 5,114 and 93 flops
``check-vt``, partition and tile        pass    SLVT 11.1% of the partition, 5.5% of the
                                                top's own cells, 9.5% of the tile
``check-xreset``                        pass    no control output unknown in 3,371
                                                samples, RTL and netlist
``flat-timing``                         pass    setup +40.2 ps at SS, hold +5.4 ps at FF
``budget-table``                        pass    every port group and scan link inside its
                                                share on both sides; least 19.7 ps (top),
                                                47.7 ps (partition), 21.9 ps (scan link)
floorplan checks, both levels           pass    the tile on its placed and its routed DEF
latency test                            pass    7 cycles, all pairs and banks
hand-off views of both levels           pass    a manifest of 21 files, commit
                                                ``557bb81``
======================================= ======= ===========================================

The run ended::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults
  == 0 step(s) failed

The partition's SLVT share rose from 6.8% (part-12) to 11.1%, the layout of
its new budget; the limit is 32%.
