signoff-07: make signoff from a clean checkout of c523965
=========================================================

``make signoff`` was run again in a clean clone under ``/work`` with an empty
build folder, on ``c523965``, the commit that carries the note of release
1.1. It took 50 minutes and failed no step of fifteen, with the results of
run signoff-06 in every step: the same routed DEFs of both levels (tile
``015e17ec31b5...``, partition ``173acd43c08f...``), ``SIGNOFF PASS spmm_part``
(29 passed), ``SIGNOFF OPEN spmm_tile`` (29 passed, open: the drop check's
``tool:`` row alone), ``make tile-drop`` 1.22% and 1.49%, the flat timing and
the budget table passing, and 21 hand-off views with the manifest's commit
``c523965``.

The run ended::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults
  == 0 step(s) failed
