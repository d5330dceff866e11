part-02: placement with the synthesis margin
============================================

The committed partition RTL (``ae38d21``) through placement at ``1142cc2``,
with synthesis timing cell delays 5% later than layout.

======================== ============= =============
Figure                   part-01       part-02
======================== ============= =============
synthesized cells        17,253        17,424
synthesized cell area    2,559.9 um2   2,575.1 um2
SLVT, synthesized        8.6%          10.5%
worst setup slack        -49.5 ps      +7.4 ps
total negative slack     -214.2 ps     0
worst hold slack         -5.9 ps       -5.6 ps
placed utilization       50.2%         50.2%
with allowance to come   53.9%         53.9%
======================== ============= =============

Slack is at the slow corner with 5% derates, 10% on the memories, and 30 ps
of setup uncertainty, with ideal clocks and wires estimated from placement.
The hold figure is before any hold repair.

The 20 worst endpoints now have 7 to 33 ps of slack. They are the products
of ``mac_lanes`` from the registered activation (7.4 ps), the accumulate
loops of banks 0, 3 and 5 from macro read data to write data (12.0 ps at
worst) and the lane positions of ``lane_expand`` (31.1 ps). The register
read multiplexer of part-01 left the list.

The trial global route ended without overflow after six rounds, at 14.9% of
the tracks. Its most crowded place, at 101.5, 77.5 um, lies over the west
accumulator column, where only M5 and M6 pass, and 5.6% of the die is above
what detailed routing can fill there. The routability check found no place
that would not route.

The picture (``build/spmm_part/place.png``) shows the front end gathered
between the south value macro and the bank columns and up to the north-east
corner, and the bank channel full. The 15.1 um channel between the two value
macros is nearly empty: the align logic sits east of the south value macro,
next to the lanes that read it, so the even macro's read data cross the
channel and pass over the odd macro on M5 and M6. It costs no failing path.

``signoff run signoff/spmm_part.toml --early build/spmm_part/place.def``
ended SIGNOFF PARTIAL, with lock, placement (taps, all 18,815 cells on a
tapped row), exceptions, constrained (17,976 timed endpoints) and sdc
passed.

Not run: clock tree, hold repair, routing and the whole sign-off.
