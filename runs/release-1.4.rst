release-1.4: the sign-off's release runs
========================================

``signoff run signoff/NAME.toml --release`` judges a level against the
release bars, under which nothing may be open: a pending row does not turn a
failed check into an open one. Both runs were made with ``-j 4`` in the build
of run eco-02, each with its own ``--out``, the tile's at ``5471138`` and the
partition's at ``a09a1c6``, which differ only in documents. They judged the
partition of run part-13 and the ECO'd tile of run eco-02, the layouts that
run signoff-10 rebuilt byte for byte from a clean checkout.

``signoff run signoff/spmm_part.toml -j 4 --release`` (14 minutes)::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/spmm_tile_eco.toml -j 4 --release`` (32 minutes)::

  FAIL  ir           0 of 2 items passed
  SIGNOFF FAIL spmm_tile_eco (not signed off): 30 passed; failed: ir; not applicable: antenna,
  rebuilt, faults

Every other check passed with the figures of run eco-02, the levels, goals and
record checks among them. The one failed check is the drop check, 4.6494% on
VDD at ``u_part_0`` and 4.6397% on VSS at ``u_part_1``, whose pending row
``spmm_tile_eco:ir`` is a ``tool:`` row: the check injects each hardened
partition's whole current at the midpoints of its supply pins on its centre
line. ``make eco-drop``, with the partitions' current over their pins and the
grid fed at the bump sites, reads 1.35% on VDD and 1.20% on VSS. The ECO'd
tile is therefore released with that check open, not signed off, as the tiles
of releases 1.1 to 1.3 were.
