release-1.2: the sign-off's release runs
========================================

``signoff run signoff/NAME.toml --release`` judges a level against the
release bars, under which nothing may be open: a pending row does not turn a
failed check into an open one. Both runs were made with ``-j 8`` in the clean
checkout of ``7577618`` of run signoff-08, on the layouts that it built: the
partition of run part-13 and the ECO'd tile of run eco-01, byte for byte.

``signoff run signoff/spmm_part.toml -j 8 --release``::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +45.5 ps at SS, hold +8.7 ps at FF, static drop 0.67%, power
107.9 mW (estimates through the memories' typical-only views).

``signoff run signoff/spmm_tile_eco.toml -j 8 --release``::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6496 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6397 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  SIGNOFF FAIL spmm_tile_eco (not signed off): 30 passed; failed: ir; not applicable: antenna,
  rebuilt, faults

Every other check passed with the figures of run eco-01: setup +33.6 ps at
SS, hold +5.4 ps at FF, 467.96 mW, frozen (6 of 6 items, with the 125 swept
cells under ``except``) and the goals. The one failed check is the drop
check, whose pending row ``spmm_tile_eco:ir`` is a ``tool:`` row: the check
injects each hardened partition's whole current at the midpoints of its
supply pins on its centre line. ``make eco-drop``, with the partitions'
current over their pins and the grid fed at the bump sites, reads 1.22% on
VDD and 1.49% on VSS. The ECO'd tile is therefore released with that check
open, not signed off, as release 1.1's tile was.
