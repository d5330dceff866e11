tile-03: bus pins split by bit halves
=====================================

The flow at ``d94a442`` with ``TILE_STANDIN_PLAN=sliced``: the stand-in
partition puts the low 128 bits of the product and bundle buses on its north
edge and the high 128 bits on its east edge, each product bit beside the
bundle bit of its lane, and the valid, block, ready and slot pins on the north
edge by the corner. Everything else is as in tile-02. Figures are estimates
on stand-in pins and the abstract's slow Liberty view.

With this plan each channel holds a whole crossbar for half of the bits, and
each mouth passes two half buses out and two in, 512 wires. The regions
follow the pins and give each corner's logic both arms.

======== ====== =================== ===================
Arm      Free   Demand at the mouth Peak demand
======== ====== =================== ===================
south    758    976 (tile-02 1,363) 1,056 at 105 um
north    758    not at the mouth    878
west     706    681 (tile-02 802)   681
east     706    634 (tile-02 799)   634
======== ====== =================== ===================

Overflow by layer: M2 17,388, M3 17,921, M4 16,725, M5 14,246, M6 16,120 and
M7 17,956, 100,356 in all (tile-02 154,395), with 9.6% of the die above what
detailed routing can fill.

The mouths carry 30% less than in tile-02, but still 464 wires more than the
512 of the buses at the south mouth. Of the 961 nets that cross it in the
unlimited route, about 500 carry skid outputs to the destinations, as the
buses need, and 248 run from one repair buffer to another: each skid output
feeds four destinations round the crossing, and the buffer tree that repair
builds on it crosses a mouth again for each branch. The vertical arms are now also full along their whole length.
Half of each corner's logic stands there, in regions that reach 130 um at 40%
density, and the partitions' control pins on the south half of their east
edges bring the dispatch, drain and register wires into the same arms from
the strips. The crowded spot at 181.3, 38.8 um is where both meet.

Placed slack fell to -406.8 ps (total -8.4 ns), on the drain paths from the
north-east partition, whose wires now wind through the full vertical arm.

The split pins take the mouths' demand toward the 512 wires that the buses
need, which is 68% of a vertical arm's free tracks and 73% of a horizontal
arm's, but no arrangement tried here routes: the global router keeps a quarter
of the tracks for detailed routing, which leaves 568 and 530.

The row in ``runs.csv`` gives placed slack, and its area is the top's own
cells and the two directory strips. Slack on the global route's wires was read
without the platform's layer resistances (see tile-05) and is not given.

Not run: clock tree, detailed routing and any sign-off.
