release-1.0: the sign-off's release runs
========================================

``signoff run signoff/NAME.toml --release`` judges a level against the
release bars, under which nothing may be open: a pending row does not turn a
failed check into an open one. Both runs were made in the project's own
checkout at ``2c2e25e``, on the layouts that ``make signoff`` from a clean
checkout of that commit rebuilt byte for byte (run signoff-04).

``signoff run signoff/spmm_part.toml -j 6 --release``::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +32.3 ps at SS, hold +10.2 ps at FF, static drop 0.67%, power
107.9 mW (estimates through the memories' typical-only views).

``signoff run signoff/spmm_tile.toml -j 8 --release``::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6471 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6379 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  SIGNOFF FAIL spmm_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
  rebuilt, faults

Every other check passed with the figures of run tile-14: setup +35.7 ps at
SS, hold +5.6 ps at FF, no pin over its slew limit (the worst 308.6 ps), port
skew 26.3 ps, clock slew 42.3 ps, DRC, LVS and routing clean, 467.7 mW. The
one failed check is the drop check, whose pending row is a ``tool:`` row: the
check injects each hardened partition's whole current at the midpoints of its
supply pins on its centre line, from where 74% of ``u_part_0``'s reaches M7
through the two middle straps. In the same map the top's own cells read 8.6 mV
(1.23%) on VDD and 7.5 mV (1.07%) on VSS, and ``make tile-drop``, with the
partitions' current over their pins and the grid fed at the bump sites, reads
1.29% and 1.28% (run signoff-04). The tile is therefore released with that
check open, not signed off.
