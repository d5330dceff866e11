tile-13: the directory strips above the horizontal channel
==========================================================

Run tile-12 left the tile's sign-off open on slew (220 pins over their limit
at SS), on setup at one output, on the clock slew and port skew of the moved
leaves, and on the drop check's tool row. This run found the cause of the
slew misses in the floorplan and moved the directory strips. Every build ran
at four threads on this machine, from the partition of run part-11, which
was built again here and passed its sign-off again with the same figures.
Flow figures are the flow's own and estimates; sign-off figures say so.

Steps
-----

a. Constraints and clock tree. The build mode keeps the setup of the scan
   outputs, which ``func`` judges at the port budget, and the placement's
   stamp lists the constraints it reads. Clock leaves move at most 1.5 um up
   or down and 3 um along to a feed pair. Routed: setup +52.0 ps at SS, hold
   +6.3 ps at FF, 368 pins over their slew limit (flow). The sign-off
   (``--only``) passed the clock checks and the output, but read -0.1 ps from
   ``fab_in_color[4]`` to ``u_fabric_in.entry_row[23]``, where the flow read
   +52.0 ps. The constraints choose the register nearest the mean clock
   arrival as the port budgets' reference when they are read, and every stage
   read them before its parasitics: the register chosen so arrived at
   344.1 ps on the extracted tree, the mean at 383.1 ps. Every stage now
   reads them again once its parasitics stand; the flow then read +13.0 ps
   on that path. The global route after the tree went over the router's reserve
   on 3,906 gcell edges, by 4,735 tracks (2,378 edges in run tile-12). Rebuilt from
   the clock tree with the constraints read again (routed setup +43.6 ps at
   SS, hold +5.3 ps at FF, 331 slew pins, flow), the whole sign-off
   (``--record``) ended ``SIGNOFF OPEN spmm_tile`` with 27 checks passed,
   setup, hold and the clock checks among them, and two open: 343 pins over
   their slew limit at SS and the drop check's tool row.
b. As a, and the nets still over their slew limit on the global routes
   repaired there, every other net and cell kept from the repair: 282 nets,
   1,496 buffers, nearly all in the west arm of the horizontal channel and
   at its west mouth, 80 pins left over on the global routes. The detailed
   route stalled at 19 to 22 violations for 40 minutes. Stopped.
c. As a, and the 416 nets that reach from the west column across the array's
   west edge over 100 um or more given M5 to M7 for their routes (the
   router's own per-net layer range): the global route went over the reserve on
   7,038 edges, by 8,452 tracks, and 353 drivers' nets were over their limit on the global routes
   against 335 without it. The detailed route was slow to come down (2,519
   violations after four passes). Stopped.
d. The router's own repair of the routed tile on its extracted wires, on the
   nets over a limit alone (a scratch session on a's routed tile): three
   rounds took the pins over their limit from 368 to 226 and setup from
   +52.0 to +10.9 ps. A second try of nine rounds, with the constraints read
   on the extracted wires, kept fewer changes each round: the route left 368
   to 1,451 violations round the new cells, and the repair put 370 to 523
   cells back each time, so the pins at or over the limit by its own count
   went only from 527 to 483. Dropped.
e. The causes of b to d are one place. The directory strips stood with their
   tops level with the array's top and covered M1 to M4 over the whole
   height of the horizontal channel's west end, so every net between the
   west column and the array came over them on M5 to M7 and dropped into the
   channel in the 1.1 um gap between the east strip and the partitions, and
   every repair of those nets had to route new wires through that gap. The
   strips now stand above the channel, their bottoms level with the north
   partitions' south edge (*Tile floorplan*, section West column). Built from
   the floorplan: the global route went over the reserve on 2,527 edges, by
   2,943 tracks, the routed
   tile had 244 pins over their slew limit (flow), 111 of its 174 nets
   between the column and the array, 232 um long at the median. The ECO
   stage's repair of those nets (``TILE_ECO=all``) then routed clean in each
   round: 174 nets repaired and 765 routed again, no violation; 7 pins left,
   repaired, no violation; none left. Setup +40.4 ps at SS and hold +6.8 ps
   at FF (flow). The sign-off (``--only``) read 17 pins over their slew
   limit, the worst 337 ps against 320, setup met, and two clock misses: the
   reset synchronizer's second stage, which stands at the channel's west
   mouth within 1 um of the array's edge, had fallen to the south arm's
   group and its leaf 150 um away (182 ps of clock slew at TT on that leaf's
   16 pins), and a fabric input register stood 47.6 ps ahead of the port
   registers' mean (45.45 allowed). Before the strips' move was taken into
   the flow it was reviewed from the requirements and the revised
   specification alone (*Design review*, rows W1 to W5).
f. As e, with the review's fixes: the stacks of the first two straps of each
   rail east of the array's west edge kept in the north strip (W3), a tap of
   its own for the lookup channel's registers, and every cell west of the
   array's edge in the west column's clock group. The added stacks moved the
   placement (setup +62.6 ps placed against +80.9 ps), the global route put
   fewer bus wires over the north partitions on M7 (582 against 853 across
   the north-east one), and the detailed route ended with 244,481
   violations, most at the top of the north arm. The stacks and the lookup
   tap were taken out again.
g. e with every cell west of the array's edge in the west column's clock
   group, and the ECO's rounds judging slew against 90% of the cells' limit
   (288 ps), since the sign-off's extraction read up to 5.4% more than the
   flow's (commit ``4c60892``). Routed setup +17.7 ps at SS and hold +6.3 ps
   at FF (flow); the ECO's first round repaired 239 nets and routed 1,027
   again with no violation, the second read -227.2 ps of setup at SS after
   that route and took it back, the fourth found no pin over 288 ps; setup
   +28.4 ps, hold +6.3 ps (flow). The whole sign-off (``-j 8 --record``, from
   a worktree outside the project's usual place, where the lock check had
   nothing to compare) ended ``SIGNOFF OPEN spmm_tile`` with 26 checks
   passed: setup +30.0 ps at SS, hold +6.3 ps at FF, +661.0 ps in
   ``shift``, port skew 28.5 ps, clock slew 45.3 ps, DRC, LVS and routing
   clean, power 467.2 mW. Open: 3 pins over their slew limit at SS
   (``reg_link[3].wdata[0]/D`` 323.8 ps against 320) and the drop check's
   tool row. ``make tile-drop``, fed at the bump sites alone, failed on VSS
   with 13.3 mV (1.90%) at the two buffers that clock the directory
   memories, ``clkbuf_macro24050`` and ``clkbuf_macro24051``, on one point
   of a VSS rail at the north strip's west end (70.3, 320.8 um), and passed
   on VDD with 9.2 mV (1.31%); the sign-off's map read 10.9 mV (1.55%)
   there. The clock stage inserted those two buffers after it had moved every
   other clock buffer to a feed pair of its own, and the strip's rows there
   are fed from the east only since the strips cut them (design review row
   W3). The flat timing passed (setup +33.7 ps, hold +6.3 ps).
h. The layout of record: g with the directory memories' clock pins hung on
   the tree before the clock buffers move, so that their buffers take feed
   pairs of their own (commit ``7b79fd0``).

Layout of record
----------------

Commit ``7b79fd0``, built by ``make`` from the clock tree on, on the
placement of step g, which ``make`` built from the floorplan with the same
files of those stages, at four threads.

======================== ============ ============ ============ ============
Figure                   placement    clock tree   detailed     ECO, four
                                      and repair   route        rounds
======================== ============ ============ ============ ============
worst setup, SS (flow)   +80.9 ps     +64.3 ps     +36.1 ps     +33.1 ps
worst hold, FF (flow)    \-           +6.2 ps      +7.1 ps      +7.1 ps
router violations        \-           \-           0            0
pins over 288 ps (flow)  \-           \-           389          1
======================== ============ ============ ============ ============

The global route after the tree went over the router's reserve on 2,570
gcell edges, by 3,031 tracks, with no edge short of its free tracks. The
ECO's first round repaired 250 nets and routed 1,064 nets again with no
violation; the second repaired 10 pins, the third 1; the fourth found one
pin between 288 ps and the cells' limit, which the stage accepts. Own cells
33,097 by kind (``scripts/cell_kinds.py`` on ``final.def``): crossbar flops
3,300, other flops 1,887, logic 13,955, repair and other buffers of the flow
13,547, clock 408. ``make tile-drop``, fed at the 289 VDD and 256 VSS bump
sites alone, passes: 8.6 mV (1.22%) on VDD at ``clktap_strip_middle`` and
9.0 mV (1.28%) on VSS at ``reg_link[2].addr[5]``.

Sign-off
--------

``signoff run signoff/spmm_tile.toml -j 6 --record`` on this layout, from a
worktree outside the project's usual place, where the lock check had nothing
to compare (``N/A``): ``SIGNOFF OPEN spmm_tile``, 27 checks passed, 33
minutes. The clean checkout's run of the same layout (run signoff-03) passed
the lock and the record too::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.6407 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6311 % (at most 1.5), 32.4 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  PASS  drc          3 of 3 items passed
  PASS  record       25 of 25 items passed
  SIGNOFF OPEN spmm_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults

and ``make tile-drop`` there::

  VDD: worst drop 8.6 mV, 1.22% of the supply (at most 1.5%), at clktap_strip_middle (173.8800, 309.6900)
  VSS: worst drop 9.0 mV, 1.28% of the supply (at most 1.5%), at reg_link\[2\].addr\[5\]$_DFF_P_ (183.1410, 235.4400)

=============== ===========================================================
Check           Result
=============== ===========================================================
slack           passes: setup +27.1 ps at SS in ``func`` (``u_part_3/prod_valid``
                to a skid register), +104.7 ps at the outputs, +657.8 ps in
                ``shift``; hold +7.1 ps at FF in both modes
electrical      passes: no pin over its slew limit (the worst 317.5 ps
                against 320 at SS), capacitance and fanout
clocks          passes: port skew 25.2 ps at SS against 45.45, clock slew
                43.9 ps at TT against 60
ir              **open** (``tool:`` row): 4.64% on VDD at ``u_part_0`` and
                4.63% on VSS at ``u_part_1``, on the centre lines where the
                check injects each partition's current; the top's own cells read
                8.6 mV (1.23%) on VDD and 8.3 mV (1.18%) on VSS in the same
                map
routing         0 opens, 0 shorts, 0 rule violations
drc, lvs        no marker of the deck's 258 rules; 0 shorts, 0 of 34,653
                nets open
power           467.1 mW on the sustained workload at TT (estimate)
others          pass: size, structure, design, crossings, equiv, rtl,
                placement, parasitics, corners, bench, coverage, mutants,
                gatesim, grid, macros, constrained, exceptions, sdc, levels,
                goals
=============== ===========================================================

Causes and next steps
~~~~~~~~~~~~~~~~~~~~~

* The drop check's tool row stays: the check still injects each hardened
  partition's whole current at the midpoints of its supply pins on its
  centre line. ``make tile-drop`` stands in
  and passes.
* The top overruns its share of the product's period by up to 149.8 ps
  (*Timing budgets*, section Flat timing), because
  the partitions' registers are clocked late. Next: clock the partitions'
  pins earlier on the trunk.
* Step g's three slew pins passed here without a change aimed at them: the
  flow's 288 ps target leaves little margin on the sign-off's extraction.
