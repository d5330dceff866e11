signoff-01: the first make signoff
==================================

``make signoff`` was run once at ``e7d5c98`` with the ``signoff`` target that
runs every step and counts the failures. It took 30 minutes on 8 threads.

======================================= ======= ===========================================
Step                                    Result  Figure or cause
======================================= ======= ===========================================
partition to GDS and abstract           pass    layout unchanged from part-06
``signoff run signoff/spmm_part.toml``  pass    SIGNOFF PASS, 28 passed
tile to global route                    pass    the stage measures overflow, it does not
                                                judge it (run tile-07 figures)
``signoff run signoff/spmm_tile.toml``  fail    24 checks cannot run, for want of
                                                ``build/spmm_tile/final.def``
``check-scan``, partition and tile      pass    4 chains of 959 to 960 flops; 5 tile
                                                chains of 5,086 to 5,091 and 93 flops
``check-vt``, partition and tile        pass    SLVT 7.9% and 9.3% (13.3% of the top's
                                                own cells)
``check-xreset``                        pass    no control output unknown in 3,371
                                                samples, RTL and netlist
``flat-timing``                         fail    see below
floorplan checks, both levels           pass
latency test                            pass    7 cycles, all pairs and banks
======================================= ======= ===========================================

The tile's sign-off passed lock, size, design, bench, coverage, mutants and
goals, and every other check stopped at the missing routed database::

  ERROR slack        0 of 1 items passed, 0 s
          error run: files.def: there is no file build/spmm_tile/final.def
  SIGNOFF FAIL spmm_tile (not signed off): 7 passed; failed: gatesim, equiv, rtl, ...

Each of those checks now has a row in ``signoff/pending`` with that cause.

The flat timing found the partition's parasitics from its sign-off run but none
for the tile, and on the placed tile netlist it stopped before timing::

  [ERROR STA-7714] the ports of a module, on net u_part_3/act_credit, are left out.
  [ERROR LPN-0300] scripts/flat_timing.tcl line 75, get_ports: --no-guess stops here.

The script's port query runs through a partition instance, which the layout
tool refuses on a netlist linked from Liberty alone. It stays failed and
listed until the tile is routed, when the query has to be mended.

With those rows in place, a second whole run of the tile at ``89e0ece`` ended::

  SIGNOFF OPEN spmm_tile (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, ...
