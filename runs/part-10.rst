part-10: every bus pin on the north edge
========================================

The partition was hardened again for the crossbar in the tile's north strip.
All 531 bus pins (``prod_*``, ``acc_*``, the slot and ready pins) stand on the
north edge on M5, spread evenly over 110 um from 1.2 um off the port corner
(four or five tracks apart): the handshake, block and slot pins nearest the
corner, then bit ``i`` of ``prod_data`` and ``acc_data`` side by side. The
activation, drain, register, scan, clock and reset pins stay on the south half
of the east edge. Outline, macros and settings are those of part-09, and the
RTL is that of the freeze.

The whole sign-off passed at commit 7545b0e, both modes, with ``--record``
(``SIGNOFF PASS spmm_part: 28 passed``, 18 minutes at ``-j 8``):

======================== ============ ============
Figure                   part-09      part-10
======================== ============ ============
setup, SS (sign-off)     +9.0 ps      +15.2 ps
hold, FF (sign-off)      +9.1 ps      +7.9 ps
routed setup, SS (flow)  n/a          +9.3 ps
routed hold, FF (flow)   n/a          +8.0 ps
static drop, VDD         0.67%        0.66%
power                    n/a          107.6 mW
design area (flow)       8,718 um2    8,718 um2
utilization (flow)       54%          54%
die area                 17,361 um2   17,361 um2
======================== ============ ============

Power and drop rest on the memories' typical-only views and are estimates.
The drop is the sign-off's own, with the partition's M6 straps as its
sources. The equivalence proof again leaves 220 of 13,353 compare points to
20,000 random cycles (the block walker's offsets), as in every earlier run.
