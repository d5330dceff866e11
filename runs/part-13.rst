part-13: the scan inputs' budget from the tile's wires
======================================================

The scan link between two partitions has no register of the top: it runs
from one partition's ``scan_out[k]`` straight to the next one's
``scan_in[k]``, so its budget is what the two partitions' budgets leave. With
the 55% shares that was 121 ps. From ``u_part_1`` to ``u_part_2`` the link
runs from the south-east to the north-west partition, and with both
partitions timed at their budgets it read -90.2 ps on the layout of run
tile-14 (flow's extraction). The ECO's budget pass of run tile-15 swapped its
three buffers to SLVT and sized them up to BUFx12f, and left it at -2.1 to
+0.5 ps with its 110 ps of wire and cells and 13 ps of skew, where the pass
aims at +20 ps (run tile-15, step a). That is the wire's own need, so the
split moves.

The scan inputs (``scan_in``) now give the top 60% of the period (545.4 ps)
and keep 40% (363.6 ps) for the partition (``constraints/spmm_part.sdc``,
and a ``[[timing.port]]`` entry in the sign-off configuration that holds the
SDC to it). The partition's own side of a scan input took at most 266 ps with
the uncertainty (flat timing of run tile-14). Every other port keeps its
budget. Pins, outline, macros and RTL are those of part-12.

The partition was built again (``make part-gds part-abstract``, about three
minutes at eight threads), and the whole sign-off passed, both modes, with
``--record`` (``SIGNOFF PASS spmm_part: 28 passed``, about 10 minutes at
``-j 8``):

======================== ============ ============
Figure                   part-12      part-13
======================== ============ ============
setup, SS (sign-off)     +32.3 ps     +45.5 ps
hold, FF (sign-off)      +10.2 ps     +8.7 ps
routed setup, SS (flow)  +25.6 ps     +38.0 ps
routed hold, FF (flow)   +9.5 ps      +8.9 ps
static drop              0.67%        0.67%
power                    107.9 mW     107.9 mW
cells after synthesis    17,366       17,366
design area (flow)       8,724 um2    8,732 um2
utilization (flow)       54%          54%
die area                 17,361 um2   17,361 um2
======================== ============ ============

The new budget is looser than the old one for every scan path, and the
layout changed with it, by the repair's other choices, so the routed DEF is a
new one. The sign-off's worst setup path is still a register-file read into
an accumulator's forwarding register (``g_bank[5]``). Power and drop rest on the memories'
typical-only views and are estimates; the drop is the sign-off's own, fed
from the partition's M6 straps.
