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
