signoff-08: make signoff from a clean checkout of 7577618 (release 1.2)
=======================================================================

``make signoff`` was run in a clean clone under ``/work`` with an empty
build folder, on ``7577618``, the last commit of release 1.2's flow, RTL
patches and configurations; the later commits change only records and
documents. It took 50 minutes (``real 50m32s``, ``-j 8`` for the sign-off
runs, the partition's stages on 8 threads and the tile's on 4) and failed no
step of seventeen.

* The released layouts were rebuilt first: the partition's routed DEF is run
  part-13's (``173acd43c08f...``), and ``make released-check`` found the
  released tile's DEF byte for byte run tile-15's (``015e17ec31b5...``).
* The ECO stage then gave the ECO'd tile of run eco-01 (DEF
  ``58fbb2643593...``, sign-off netlist ``23f1aafb3f80``).
* ``SIGNOFF PASS spmm_part`` (29 passed).
* ``SIGNOFF OPEN spmm_tile_eco`` (30 passed, open: ir, on its ``tool:`` row
  alone): setup +33.6 ps at SS, hold +5.4 ps at FF, 467.96 mW, 4.6496% on
  VDD at ``u_part_0`` and 4.6397% on VSS at ``u_part_1`` in the drop check.
  The count of passed checks is one higher than the 29 recorded for run
  eco-01; the figures are the same.
* ``make eco-drop``: 8.6 mV (1.22%) on VDD at ``clktap_strip_middle`` and
  10.4 mV (1.49%) on VSS at ``reg_link[0].rdata[12]``.
* ``check-scan``: the partition's 4 chains of 959, 960, 959 and 960 flops;
  the tile's 5 chains of 5,143, 5,114, 5,109, 5,114 and 93 flops.
* ``check-vt``: SLVT 11.1% of the partition, 5.6% of the top's own 33,016
  cells and 9.5% of the tile's 118,988.
* ``check-xreset``: pass, 3,371 samples in the RTL run and in the netlist
  run, on the ECO's RTL copy.
* ``flat-timing``: ``func`` setup +33.5 ps and hold +12.8 ps at SS, setup
  +252.0 ps and hold +5.4 ps at FF; ``shift`` +647.4 ps and +5.4 ps at worst.
* ``budget-table``: pass, least margins 19.7 ps (top, drain), 47.7 ps
  (partition, ``prod_ready``) and 21.9 ps on the scan link from ``u_part_1``
  to ``u_part_2``.
* The partition's and the tile's floorplan checks and the ECO'd tile's
  ``final.check`` passed; the crossbar's 12,970 cells stand in the north
  strip.
* ``test_latency`` on the ECO's RTL: 7 cycles for all 16 pairs and 8 banks.
* ``make handoff``: 21 files, the manifest's commit ``7577618d1d60``
  (clean), the tile's views from the ECO'd tile.

The run ended::

  SIGNOFF PASS spmm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN spmm_tile_eco (not signed off): 30 passed; open: ir; not applicable: antenna,
  rebuilt, faults
  == 0 step(s) failed

A second ``make part-gds part-abstract tile-gds eco-gds`` in the same
checkout, straight after, ran no tool. With ``--debug=b`` make named as
remade only the phony targets, ``FORCE`` and the 24 input stamps, each of
which is rewritten only when its hash changes. None changed (their dates
stayed those of the first build), and no database, DEF, GDS or picture was
written again.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``7577618``
in 7 minutes 52 seconds.
