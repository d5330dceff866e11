signoff-10: make signoff from a clean checkout of 5471138 (release 1.4)
=======================================================================

A clean clone of ``5471138`` with an empty build folder ran ``make signoff``
alone (46 minutes, ``real 46m27s``, ``-j 8`` for the sign-off runs, the
partition's stages on 8 threads and the tile's on 4). It rebuilt the
partition, the released tile of release 1.3 and its ECO from the committed
files, then signed them off and ran the project's checks. The later commits
change only records and documents. No step of seventeen failed.

* The layouts are byte for byte those of the runs of record: partition DEF
  ``173acd43c08f`` (run part-13), released tile DEF ``c4214966fca4`` and GDS
  ``a97dc9b3265f`` (run tile-16, which ``make released-check`` confirmed),
  ECO'd tile DEF ``bbe32d07e030`` and GDS ``cac4bd311ac8`` (run eco-02).
* ``SIGNOFF PASS spmm_part`` (28 passed; the clone has no lock to compare).
* ``SIGNOFF OPEN spmm_tile_eco`` (29 passed, open: ir, on its ``tool:`` row
  alone, 4.6494% and 4.6397% at run tile-16's nodes): setup +45.4 ps at SS,
  hold +7.3 ps at FF, 468.0 mW, clock slew 50.2 ps, frozen and its goals
  (7 cells added, 1 removed, none moved, 19 nets rerouted), record within 2%
  of run eco-02's figures.
* ``make eco-drop``: 9.4 mV (1.35%) on VDD, 8.4 mV (1.20%) on VSS.
* ``check-scan`` (chains of 5,120, 5,124, 5,120, 5,124 and 93 flops),
  ``check-vt`` (SLVT 5.9% of the top's 32,835 cells), ``check-xreset``
  (3,371 samples in each run), ``flat-timing`` (+44.8 ps and +7.3 ps in
  ``func``, +658.3 ps and +7.3 ps in ``shift``), ``budget-table`` (scan link
  ``u_part_1`` to ``u_part_2`` at 25.1 ps), the floorplan checks of both
  levels and of the routed ECO'd tile, and ``test_latency`` on the patched
  RTL (7 cycles) passed.
* ``make handoff``: 21 files, the manifest's commit ``5471138ce1d3``.

The run ended::

  SIGNOFF PASS spmm_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna,
  rebuilt, faults
  == 0 step(s) failed
