tile-12: slew and the top's drop, each at its cause
===================================================

Run tile-11 left two misses in the tile's sign-off: 1,047 pins over their
slew limit at SS and the top's own share of the static drop (1.85% at the
clock tree's root buffers beside the crossing and about 1.7% in the north
strip, in ``make tile-drop``). This run took both to their causes. Each step
was judged on a build of its own, at four threads, with the partition of run
part-11. Flow figures are the flow's own and estimates; the drop figures of
steps a to c rest on the power that the sign-off of run tile-11 gave each
instance (new cells count nothing), and are estimates too.

Causes
------

* Slew. Of the 1,047 pins of run tile-11, 871 were on the skids' head nets
  (379 AO32x2 multiplexers driving up to 240 um along the strip), about 48
  on the drain links' multiplexers and 129 on the top's long nets, mostly
  behind large buffers: a net of 290 um on M4 to M7 reads 0.43 ns at its far
  end even behind a BUFx24, since ASAP7's wires there have 12 to 20 ohm/um.
  The head nets need a strong driver; the long nets need a repeater on the
  extracted wire, which the earlier stages do not see.
* Drop in the north strip. The worst rows (y = 306 to 316 um) drew two to
  four times the current of the other strip rows: the strip's clock leaves,
  185 BUFx4f with their middles and taps, all stood in that band, since a
  leaf of 16 sinks in order along the strip stands at the strip's middle.
  With the strip's stacks to the rails on every strap the drop there fell to
  the tile's common level (step a), so the rails and not the mesh carried the
  miss.
* Drop at the crossing. Each rail of a row is fed where an M7 strap of its
  net stacks down, and the stack of single vias from M2 to M7 has about
  66 ohms. The trunk buffers of the clock tree (BUFx12f, up to 34 uW) stood
  at row ends beyond the last strap of one rail: the horizontal channel's
  rows end 7.5 um past their last VDD strap at the crossing, and the vertical
  channel has one strap of each rail.

Steps
-----

a. Drop estimates on the routed tile of run tile-11, the grid rebuilt by
   variants of ``flow/tile/pdn.tcl`` (17 seconds each): stacks on every
   strap in the strip, 13.0 / 12.2 mV (VDD / VSS, the strip's band cured,
   the crossing not); bumps every 10 um, 12.3 / 11.9 mV; stacks kept only in
   the band of the leaves, as the first. The crossing did not move with any
   grid change, so the cure went to the clock tree.
b. Clock tree (``flow/tile/cts.tcl``): in the strip each 32 sinks in order
   along it split by height into two leaves, and clock buffers moved to the
   middle of a VDD and a VSS feed of their row. The first version moved all
   but the leaves and put four trunk buffers into the two short rows at the
   top of the vertical channel, since the strip's rows above them belong to
   the crossbar's fenced regions: 16.7 mV there. The second gave each buffer
   a feed pair of its own within 4 um of its row and 12 um of its place, and
   the region of that place: 8.3 / 9.9 mV (1.18% / 1.41%) on the placed tree
   of step c. After the grid change of step f the leaves of the south arm
   stood three to a rail with a middle buffer and the tap (15.9 mV): the
   leaves move as well now, the largest buffers choosing first, and a buffer
   of a register link's region stands up to 1.5 um to its own side of the
   pair's middle, where the two links of an arm meet. On the placed tree of
   the layout of record 294 buffers moved, 61 found no free pair, the
   legalizer's largest displacement was 1.2 um, and the drop estimate is
   9.3 / 9.8 mV (1.33% / 1.40%).
c. Buffers behind the skid heads alone (``TILE_SLEW_BUFFERS=heads``, now the
   flow's setting; tile-11 step g had them with the long nets' mid-net
   buffers): the detailed route converged in 4 minutes with no violation
   (tile-11 step g stalled at 21), setup +83.1 ps at SS and hold +5.7 ps at
   FF on the flow's extraction, and 214 pins over their slew limit there
   (164 nets: 128 between the west column and the array, 26 in the strip).
d. The router's own step for the last markers on tile-11 step g's route
   (25 minutes of detailed route, then the mending step): 25 violations
   before and after. Dropped.
e. An ECO stage on the routed tile (``flow/tile/eco.tcl``): the router's
   repair over the whole tile also sharpened the edges of every net over the
   partitions (4,088 buffers, 2,309 resized cells on step c's tile, 10,195
   nets routed again on tile-11's), and its incremental global route then
   stopped on overflow. Restricted to the nets over a limit and their
   drivers (every other net and cell kept from it): 164 nets, 585 buffers,
   411 resized cells, 939 nets routed again; the detailed route stalled at 8
   to 16 violations at the horizontal channel's west mouth, between the
   directory strip (M1 to M4, over the channel's height) and the partitions,
   where the VSS strap over the 1.1 um gap stacked down to every rail of the
   channel. Keeping new cells out of the mouth changed nothing; routing the
   nets at the violations again, three times, left 5.
f. The strap over the mouth keeps no stack in the channel (168 vias and
   patches, ``flow/tile/pdn.tcl``); the drop map did not move. Rebuilt from
   the power grid: setup +39.8 ps at SS and hold +6.0 ps at FF on the routed
   tile, 194 pins over their slew limit; the ECO's route closed with no
   violation, slew 12 pins, but setup -60.2 ps at SS behind the new buffers.
g. As f, with the ECO in rounds: each round extracts the wires, repairs the
   limits on the nets over them and then setup and hold, and routes again,
   until a round finds nothing (at most two repairs). The first round's route
   left 5 violations at the mouth after its 15 minutes, and routing the nets
   at them again three times left 2. Dropped as the flow's default.
h. The layout of record, rebuilt from the clock tree with step b's last
   version: the ECO's first round (173 nets, 639 buffers, 448 resized cells,
   1,005 nets routed again) left 18 violations at the mouth; routing again
   the nets at them and every net whose guides pass within 1 um (580 nets)
   left 44. Stopped. The flow keeps the routed tile (``TILE_ECO=0``, the
   default), and the ECO stage only measures it.
i. As h, with the nets that cross the west column's edge left out of the
   repair (a scratch copy of the stage, on a copy of the routed tile): 41
   nets repaired, 176 routed again, the route closed in each round, and the
   misses went from 225 to 145 and then 143 (the rest are those nets), setup
   +18.9 ps at SS and hold +5.3 ps at FF on the flow's extraction. Not taken
   into the flow in this run: it leaves the check failing all the same, and
   the sign-off of the layout of record had begun.

Layout of record
----------------

Commit ``e5909dc``, built by ``make`` from the clock tree on, on the earlier
stages of step f, which ``make`` built with the same files of those stages,
and with ``TILE_ECO=0``, the default. The whole flow was not run again from
a clean build to compare the result byte for byte.

======================== ============ ============ ============ ============
Figure                   placement    clock tree   global route detailed
                                      and repair   and repair   route
======================== ============ ============ ============ ============
worst setup, SS (flow)   \-           +53.1 ps     +51.0 ps     +64.7 ps
worst hold, FF (flow)    \-           +6.4 ps      +6.3 ps      +5.3 ps
router violations        \-           \-           \-           0
slew misses (flow)       \-           \-           332 pins     225 pins
======================== ============ ============ ============ ============

The global route after the tree overflowed on 2,378 gcell edges against the
router's 25% reserve (3,901 in run tile-11), with no gcell edge short of its
free tracks; the detailed route converged in 12.5 minutes. Own cells 33,628
by kind (``scripts/cell_kinds.py`` on ``final.def``): crossbar flops 3,300,
other flops 1,887, logic 13,953, repair and other buffers of the flow 14,081
(1,048 of them behind the skid heads), clock 407.

Sign-off
--------

``signoff run signoff/spmm_tile.toml -j 4 --record`` on this layout
(``SIGNOFF OPEN spmm_tile``, 65 minutes). A first whole run of the same
layout (55 minutes) ended ``SIGNOFF FAIL``, because the pending rows of the
setup miss and of the clock items were written while it ran; the second run,
with them in place, gave the same figures.

=============== ===========================================================
Check           Result
=============== ===========================================================
slack           **fails** on one output: -8.1 ps at SS in ``func`` from
                ``u_crossbar.u_dest_0.acc_data[197]`` (the last flop of
                scan chain 1) to ``scan_out[1]``; every other end meets
                it, setup +115.8 ps at TT and +658.6 ps in ``shift``,
                hold +5.1 ps at FF in both modes
electrical      **fails** on slew: 220 pins over at SS (179 at TT, 166 at
                FF), the worst 613 ps on ``rebuffer9324/A``; capacitance
                and fanout pass
clocks          **fails**: port skew 49.3 ps against 45.45 at
                ``act_link[2].hdr_start[3]``, and clock slew over 60 ps at
                TT on 16 of 5,187 pins (146.7 ps at
                ``part_copy_rst_n[0]/CLK``), both modes
ir              **fails** at the partitions' injection nodes: 4.64% on VDD
                at ``u_part_0`` and 4.63% on VSS at ``u_part_1``; the top's
                own cells read 8.4 mV (1.20%) on VDD at ``rebuffer13407`` and
                8.9 mV (1.27%) on VSS at ``clkleaf_south_arm_4`` in the same
                map (13.0 and 12.2 mV in run tile-11)
routing         0 opens, 0 shorts, 0 rule violations
drc, lvs        no marker of the deck's 258 rules; 0 shorts, 0 of 35,184
                nets open
power           467.3 mW on the sustained workload at TT (estimate), 430.8
                of it in the four partitions
others          pass: lock, size, structure, design, crossings, equiv,
                rtl, placement, parasitics, corners, bench, coverage,
                mutants, gatesim, grid, macros, constrained, exceptions,
                sdc, levels, goals
=============== ===========================================================

Project checks on this layout (*Project checks*, section Latest results):
flat timing across both levels passes (setup +39.4 ps at SS, hold +5.1 ps at
FF, every port group of every placement at least +68.3 ps and +9.6 ps), as do
the scan shift, the Vt mix (SLVT 5.2% of the top's cells), the floorplan
checks and the four-state reset. ``make tile-drop``, fed at the bumps alone,
fails on VSS with 11.1 mV (1.59%) at ``clkleaf_south_arm_4``, where the
south arm's leaves meet the register links' flops, and passes on VDD with
10.3 mV (1.46%); the partitions' pins read 6.0 mV. ``make handoff`` passes
on this layout and its sign-off runs (a manifest of 20 files, from
``6a6e11a``).

Causes and next steps
~~~~~~~~~~~~~~~~~~~~~

* Setup to ``scan_out[1]``. The build mode of ``constraints/spmm_tile.sdc``
  drops setup to every ``scan_out`` port, on the view that shift judges it at
  10 ns, but in ``func`` the sign-off judges those ports at the core clock's
  port budget, since each is driven by a functional flop. No stage repaired
  the path, which runs through seven BUFx2 of hold repair and about 300 um of
  wire. On the flow's extraction with the ``func`` constraints the path reads
  -19.4 ps, and the repair cures it by resizing two cells (+15.9 ps, a scratch
  session on ``final.odb``). Next: keep that setup in the build mode, and let
  the placement stage's stamp hold the constraints, which it reads and does
  not list today.
* Clocks. The leaves moved up to 12 um to a feed pair of their own, and some
  of their nets grew past the 60 ps clock slew limit at TT, or moved a port
  register's arrival 49 ps ahead of the mean. Without the leaves moved the
  south arm's leaves stood three to a rail (14.4 to 15.9 mV). Next: build the
  leaves on the feed pairs from the start, in ``clock_buffer``, with a reach
  of a few microns, so that the trunk balances what they load.
* Drop at the south arm. ``make tile-drop`` feeds the grid at the bumps
  alone, and the sign-off also at the ends of the straps on the die's edge,
  which is why it reads 8.9 mV there and the flow's check 11.1 mV. Next: the
  leaves built on feed pairs (above) spread that cluster too.
* Slew. The long nets between the west column and the array turn into the
  horizontal channel at its west mouth, beside the directory strip that
  covers M1 to M4; every ECO repair of them left 2 to 44 violations there
  (steps e to h), while the repair of the other nets closed (step i). Next:
  repeaters for those nets at placement, where the placer and the router
  still have room, in the west column before the mouth and in the channel
  after it, instead of half way, where tile-11's step f put them.
