release-1.1: the sign-off's release runs
========================================

``signoff run signoff/NAME.toml --release`` judges a level against the
release bars, under which nothing may be open: a pending row does not turn a
failed check into an open one. Both runs were made in the project's own
checkout at ``08f56cf``, on the layouts of runs part-13 and tile-15, which
commit ``557bb81`` builds and which ``make signoff`` from a clean checkout of
that commit rebuilt (run signoff-06). The commits between them change only
records, documents and a comment.

``signoff run signoff/spmm_part.toml -j 6 --release``::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +45.5 ps at SS, hold +8.7 ps at FF, static drop 0.67%, power
107.9 mW (estimates through the memories' typical-only views).

``signoff run signoff/spmm_tile.toml -j 6 --release``::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6493 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6397 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  SIGNOFF FAIL spmm_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
  rebuilt, faults

Every other check passed with the figures of run tile-15, the record among
them: setup +40.9 ps at SS, hold +5.4 ps at FF, no pin over its slew limit
(the worst 318.7 ps), port skew 22.7 ps, clock slew 43.9 ps, DRC, LVS and
routing clean, 467.9 mW. The one failed check is the drop check, whose
pending row is a ``tool:`` row: the check injects each hardened partition's
whole current at the midpoints of its supply pins on its centre line, from
where 74% of ``u_part_0``'s 154.2 mA reaches M7 through the two middle
straps. ``make tile-drop``, with the partitions' current over their pins and
the grid fed at the bump sites, reads 1.22% on VDD and 1.49% on VSS. The tile
is therefore released with that check open, not signed off.
