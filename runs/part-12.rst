part-12: the product outputs' budget from the tile's wires
==========================================================

In the flat timing of run tile-13 the tile's side of the product bundle, from
a partition's ``prod_*`` pin through the source skid's write select to its 528
entry bits, took up to 649.8 ps of the period counted from the partition's
mean clock arrival (``u_part_3``), against a share of 500 ps. The partition's
side of the same outputs took at most 214.3 ps (``u_part_1``) with 30 ps of
uncertainty on top, against 409 ps. Both sides together fit the 909 ps
period, but the 55/45 split of the estimates did not hold
(*Timing budgets*, section Split).

The product outputs (``prod_valid``, ``prod_cblk``, ``prod_data``) now give
the top 72% of the period (654.5 ps) and keep 28% (254.5 ps) for the
partition (``constraints/spmm_part.sdc``, and a ``[[timing.port]]`` entry in
the sign-off configuration that holds the SDC to it). Every other port keeps
its budget. Pins, outline, macros and RTL are those of part-11.

The partition was built again (``make part-gds part-abstract``, about four
minutes at eight threads, synthesis included, since synthesis reads the port
budgets), and the whole sign-off passed, both modes, with ``--record``
(``SIGNOFF PASS spmm_part: 28 passed``, about 12 minutes at ``-j 8``):

======================== ============ ============
Figure                   part-11      part-12
======================== ============ ============
setup, SS (sign-off)     +39.4 ps     +32.3 ps
hold, FF (sign-off)      +6.6 ps      +10.2 ps
routed setup, SS (flow)  +33.7 ps     +25.6 ps
routed hold, FF (flow)   +7.9 ps      +9.5 ps
static drop, VDD         0.67%        0.67%
static drop, VSS         0.66%        0.66%
power                    107.7 mW     107.9 mW
cells after synthesis    17,329       17,366
design area (flow)       8,696 um2    8,724 um2
utilization (flow)       54%          54%
die area                 17,361 um2   17,361 um2
======================== ============ ============

In the flow's routed timing the worst product output, ``prod_data[91]``,
meets its new budget by +36.1 ps at SS: its register is clocked at 186.4 ps,
and the port driver (BUFx3 on 40 fF) brings the output to the pin at
367.8 ps. The worst setup end is still a register-file read into the
accumulator's forwarding register (``g_bank[2].u_acc_bank``). Power and drop
rest on the memories' typical-only views and are estimates; the drop is the
sign-off's own, fed from the partition's M6 straps.
