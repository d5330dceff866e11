part-07: bus pins split by lane between the two edges
=====================================================

The partition was hardened again with the pin plan of the tile's crossbar
change (``doc/design_review.rst``, rows D1 to D4). Lanes 0 to 10 of
``prod_data`` and ``acc_data`` stand on the north edge and lanes 11 to 15 on
the east edge, bit ``i`` of both side by side, seven tracks apart, from the
port corner outward. Before, all product pins stood on the north edge and all
bundle pins on the east edge, each within 13 um of the corner. Outline,
macros and settings are those of part-06.

The first try put the pins five tracks apart (86 um of the north edge). It
passed the whole sign-off (``SIGNOFF PASS spmm_part``, 28 passed, run of
``build/signoff/part-07``), but in the tile the crossbar cells spread over the
whole arm while the pins spanned 86 um, so the pins were spread to seven
tracks (122 um of the north edge, 57 um of the east edge).

======================== ============ ============ ============
Figure                   part-06      five tracks  seven tracks
======================== ============ ============ ============
routed setup, SS         +26.6 ps     +13.7 ps     +5.2 ps
routed hold, FF          +9.7 ps      +7.2 ps      +7.6 ps
design area              8,671 um2    8,712 um2    8,718 um2
utilization (flow)       54%          54%          54%
======================== ============ ============ ============

The routed slack is the flow's own. The bundle lanes on the north edge now
arrive up to 120 um from the bank columns by the east edge, which costs the
port paths setup slack. The partition was built twice from the same inputs,
in two folders, and gave the same routed DEF and abstract byte for byte.

Static drop
-----------

The whole sign-off run part-09 of this layout (``SIGNOFF PASS spmm_part``)
analysed the drop with the bench's workload activity and the memories' power
from the limits, fed over the partition's 30 supply pin shapes on M6 at
0.7 V: 4.68 mV on VDD and 4.62 mV on VSS, 0.67% against the partition's share
of 1.0% (an estimate, on the memories' typical-only views). The worst drop per
16.5 um square, in mV:

VDD:

=========== ===== ===== ===== ===== ===== ===== ===== =====
y \ x (um)      0    16    32    49    65    82    98   115
=========== ===== ===== ===== ===== ===== ===== ===== =====
115             -   0.7   0.5   1.0   1.0   1.0   0.4   0.4
98            1.3   0.0   0.9   0.5   0.8   0.5   4.7   4.7
82              -   0.1   1.3   1.1   0.4   1.1   0.9   1.2
65              -   0.0   0.5   0.9   0.9   0.7   4.6   4.6
49              -   0.0   0.5   0.6   0.7   0.5   1.1   1.4
32            0.9   0.0   0.9   0.3   0.5   1.1   4.7   4.7
16              -   0.0   0.1   0.1   0.0   0.5   1.2   0.6
0               -   0.0   0.0   0.0   0.0   0.0   4.6   4.6
=========== ===== ===== ===== ===== ===== ===== ===== =====

VSS:

=========== ===== ===== ===== ===== ===== ===== ===== =====
y \ x (um)      0    16    32    49    65    82    98   115
=========== ===== ===== ===== ===== ===== ===== ===== =====
115             -   1.0   0.6   0.8   0.7   0.7   0.5   0.4
98            1.3   0.0   0.9   0.5   0.9   0.6   4.6   4.3
82              -   0.1   1.6   0.7   0.4   1.0   1.2   0.9
65              -   0.0   0.5   0.8   1.0   0.8   4.5   4.3
49              -   0.0   0.5   0.6   0.7   0.6   1.0   1.5
32            0.8   0.0   0.9   0.3   0.5   1.2   4.6   4.4
16              -   0.0   0.2   0.1   0.0   0.5   1.1   0.6
0               -   0.0   0.0   0.0   0.0   0.0   4.5   4.2
=========== ===== ===== ===== ===== ===== ===== ===== =====

The peaks lie on the two columns of accumulator banks along the east edge.
