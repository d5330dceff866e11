tile-11: grid, port buffers and slew on the routed tile
=======================================================

Run tile-10 left two misses in the tile's sign-off: 892 pins over their slew
limit at SS, 48 ports without a buffer, and a static drop of 9.6% at the
partitions' pins. This run fixed them at their causes, each step judged on a
build of its own from the floorplan or the placement on, with the partition of
run part-11. Every build ran at four threads. Flow figures are the flow's own
and estimates; sign-off figures say so.

Steps
-----

a. Power grid (``flow/tile/pdn.tcl``): M7 straps 10.8 um apart on each rail
   instead of 21.6, the M8 and M9 mesh 10 um apart instead of 20 with a bump
   on every second strap of each rail (545 sites as before), and in the north
   strip the stacks from M7 down to the rails only on every second strap, so
   that the strip keeps the walls of run tile-10 and no more. The flow's drop
   estimate at the partitions' pins, with the partitions at 107.7 mW each, fell
   from 25.7 to 6.0 mV. Port buffers (a BUFx4 behind each input port and in
   front of each output port that met logic, 83 ports) and four rounds of
   stronger drivers on the global routes came with it. The detailed route
   converged with no violation; setup +63.2 ps at SS and hold +6.4 ps at FF
   (flow). The sign-off's drop check read 4.64% on VDD at ``u_part_0`` and
   4.63% on VSS at ``u_part_1`` (from 9.56% and 10.04%), and the top's own
   cells up to 12 mV (1.7%) next to the crossing. Slew: 1,047 pins over at SS
   in the sign-off; the stronger drivers had cured 21 of 631 drivers' nets,
   because most drivers were the largest of their kind.
b. As a, and the repair's own buffering on the global routes for slew: 9,011
   violations at a 20% margin and 16,480 buffers, setup -189.6 ps; without the
   margin 42,607 buffers and 3,324 sites short of room. Dropped.
c. As a, and a strong buffer half way along each net still over its limit
   after two rounds of stronger drivers, 685 nets split on the global routes:
   the detailed route stopped with 16,464 violations, 12,560 of them in the
   north strip and 3,671 in the vertical channel. Dropped.
d. As a, with the rows of the horizontal channel cut so that the clock tree's
   root buffers leave it, and every M7 strap dropping to the rails in the
   strip: setup -444.9 ps at the global route, since the long nets across the
   channel lost the rows that held their repeaters. Dropped.
e. As a, and the router's own repair on the extracted wires of the routed
   tile (tried on a's database): 10 rounds cut the pins over their limit only
   from 1,198 to 1,124 at both corners and took setup from +63.2 to +11.9 ps.
   Dropped.
f. As a, and long nets of the top outside the north strip split half way by a
   BUFx12f at placement (426 nets; the drain links' multiplexers drove about
   250 um to the merge): 406 drivers' nets still over their limit on the
   global routes, 775 of the pins on the skid multiplexers' head nets in the
   strip. Every M7 strap dropping to the rails in the strip as well (the same
   with 463 splits) gave setup -140.5 ps at the global route and 59,549
   violations in the first passes of the detailed route; with the strip's
   stacks at 21.6 um the route stopped at 190 violations, 149 of them where
   the strip meets the vertical channel.
g. As f with the strip's stacks at 21.6 um, and each skid head net behind a
   BUFx12f beside its multiplexer, in the multiplexer's slice (1,048 of 1,064
   head nets): 100 drivers' nets over their limit at the first round on the
   global routes and 70 after four, setup +47.5 ps after the tree and +30.7 ps
   after the global route's repair. The detailed route came down to about 21
   violations and stalled there.
h. As g, and the nets at each violation left by the detailed route lose their
   wires and are routed again, up to three times (``flow/tile/final.tcl``).
   The detailed route's first call was stopped after 85 minutes with 35
   violations, its count swinging between 21 and 65 over its last passes, so
   the rerouting never ran.

Step a is the layout of record. Its flow is commit ``7a46dbc``, where steps f
and g stand behind ``TILE_SLEW_BUFFERS=1`` (default 0) and the rerouting of
step h only acts on a route that ends with violations, so that it does
nothing here: the committed flow, rebuilt from the power grid on, gave a
``final.def`` byte for byte equal to step a's.

Layout of record
----------------

======================== ============ ============ ============ ============
Figure                   placement    clock tree   global route detailed
                                      and repair   and repair   route
======================== ============ ============ ============ ============
worst setup, SS (flow)   +11.5 ps     \-           +53.6 ps     +63.2 ps
worst hold, FF (flow)    \-           \-           +6.3 ps      +6.4 ps
router violations        \-           \-           \-           0
======================== ============ ============ ============ ============

The first global route after the tree overflowed on 3,901 gcell edges against
the 25% reserve (2,681 in run tile-10, with half as many M7 straps), all but
a few in the strip's columns under the M7 straps that drop to the rails; the
detailed route converged in 12 minutes. Own cells 33,381 by kind
(``scripts/cell_kinds.py`` on ``final.def``): crossbar flops 3,300, other
flops 1,887, logic 13,927, repair and other buffers of the flow 13,864, clock
403.

Sign-off
--------

``signoff run signoff/spmm_tile.toml -j 4 --record`` on this layout
(``SIGNOFF FAIL spmm_tile``, 77 minutes). It read the pending rows of run
tile-10, so the twelve checks that pass on their own figures (the record
included) are marked failed for a row that no longer fails; those rows are
gone now. A run of ``electrical`` and ``ir`` alone with the new rows
(``--only electrical,ir``, 15 minutes) ended with both open and the same
figures.

=============== ===========================================================
Check           Result
=============== ===========================================================
slack           setup +48.1 ps at SS (``scan_out[1]`` output; +53.4 ps from
                the input ``fab_in_color[3]``), hold +6.3 ps at FF, both
                modes
routing         0 opens, 0 shorts, 0 rule violations
drc, lvs        no marker of the deck's 258 rules; 0 shorts, 0 of 34,940
                nets open
power           467.1 mW on the sustained workload at TT (estimate)
electrical      **fails** on slew: 1,047 pins over at SS (716 at TT, 540 at
                FF), the worst 585 ps on ``rebuffer17851/A`` and 561 ps on
                ``u_crossbar.u_dest_0._2111_/A1``; every port now has its
                buffer
ir              **fails**: 4.64% on VDD at ``u_part_0``, 4.63% on VSS at
                ``u_part_1``
others          pass, as in run tile-10
=============== ===========================================================

Flat timing across both levels (``make flat-timing``): setup +39.4 ps at SS
and hold +6.3 ps at FF in ``func``, every partition port group with positive
slack in every placement (the least +89.4 ps of setup on the product group
of ``u_part_3``, +10.7 ps of hold on the register inputs of ``u_part_2``).

Static drop
~~~~~~~~~~~

The sign-off's drop map, worst drop in each 20 um square in mV (VDD):

=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
y \ x (um)  0    20   40   60   80   100  120  140  160  180  200  220  240  260  280  300  320
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
300         0    0    1    6    8    10   8    9    9    7    8    10   11   10   5    \-   \-
280         1    8    1    4    6    8    8    6    4    10   5    6    6    6    5    \-   0
220         \-   1    \-   \-   \-   32   \-   \-   \-   6    \-   \-   24   \-   \-   \-   0
140         \-   2    2    1    3    6    6    2    11   12   0    2    6    6    2    0    0
80          1    2    1    \-   \-   32   \-   \-   \-   3    \-   \-   24   \-   \-   \-   0
0           0    1    2    1    3    7    7    2    2    3    0    2    8    8    2    0    0
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

(Rows without a reading of 8 mV or more are left out.) The partitions' pins
read 24 to 32 mV, half of run tile-10, and the check still injects each
partition's 154 mA at the midpoints of its supply pins on its centre line. The flow's own check
with the partitions' current over their supply pins (``make tile-drop``, on
this run's power of every instance and the partition's recorded 107.7 mW)
reads 4 to 6 mV at the partitions' pins. It fails all the same, on the top's
own cells: 13.0 mV (1.85%) on VDD at ``clkbuf_3_0_0_clk`` and 12.2 mV (1.74%)
on VSS at ``clkbuf_4_0__f_clk``, the clock tree's root buffers at the edge of
the crossing, whose rows end between two M7 straps, and 10 to 12 mV along the
bottom of the north strip, whose rails are fed every 21.6 um. The sign-off
also feeds the mesh at the ends of the M8 and M9 straps on the die's edge (66
of its 355 VDD sources on M9), which the bump plan does not hold.

What is open
------------

* Slew on the skid heads and the long nets of the top. Steps f and g cure
  most of it on the global routes, and their route does not close yet.
* Static drop of the top's own cells at the clock tree's root and along the
  strip's bottom rows, 1.7% to 1.85% against 1.5% in the flow's check.
* The partitions' share of the sign-off's drop check, which reads the point
  at which it draws their current rather than the grid.
