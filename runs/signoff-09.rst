signoff-09: make signoff from a clean checkout of 81ca1db (release 1.3)
=======================================================================

A clean clone of ``81ca1db`` with an empty build folder first ran ``make
part-gds part-abstract`` and ``make tile-gds`` (21 minutes), and then ``make
signoff`` in the same folder (30 minutes, ``real 29m35s``, ``-j 8`` for the
sign-off runs, the tile's stages on 4 threads). The later commits change only
records and documents. No step of seventeen failed.

* The layouts are those of run tile-16 byte for byte: partition DEF
  ``173acd43c08f``, tile DEF ``c4214966fca4``, tile GDS ``a97dc9b3265f``.
  ``make signoff`` found them up to date and ran no layout tool.
* ``SIGNOFF PASS spmm_part`` (28 passed; the clone has no lock to compare).
* ``SIGNOFF OPEN spmm_tile`` (28 passed, open: ir, on its ``tool:`` row
  alone): setup +45.4 ps at SS, hold +7.3 ps at FF, 468.0 mW, clock slew
  50.2 ps, the figures of run tile-16.
* ``make tile-drop``: 9.4 mV (1.35%) on VDD, 8.4 mV (1.20%) on VSS.
* ``check-scan``, ``check-vt``, ``check-xreset``, ``flat-timing``,
  ``budget-table`` (scan link 25.1 ps), the floorplan checks and
  ``test_latency`` passed with run tile-16's figures.
* ``make handoff``: 21 files, the manifest's commit ``81ca1db6331482``.

The run ended::

  SIGNOFF PASS spmm_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna,
  rebuilt, faults
  == 0 step(s) failed
