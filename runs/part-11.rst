part-11: port drivers sized for the wires up to the crossbar
==============================================================

Run part-10 sized the partition's bus outputs for the 4 fF of a port next to
its reader. In the tile of the north strip each bus output drives a wire of up
to about 200 um up to the crossbar, and the tile's placement on that
abstract buffered the partitions' outputs 9,860 times to win back -425 ps.
The constraints now load ``prod_valid``, ``prod_cblk``, ``prod_data`` and
``acc_slot_req`` with 40 fF (``constraints/spmm_part.sdc``), so that the
partition's own repair sizes their drivers, and the flow keeps 20 ps of setup
in hand instead of 5 (``flow/part/config.tcl``), since the register read path
(``acc_bank`` to ``part_regs.reg_rdata``) was -54 ps at global route with the
heavier ports. Pins, outline, macros and RTL are those of part-10.

The partition was built from a clean checkout of commit 1bd7bf6 (``make
part-gds part-abstract``, two minutes at eight threads), and the whole
sign-off passed, both modes, with ``--record`` (``SIGNOFF PASS spmm_part: 28
passed``, 17 minutes at ``-j 8``):

======================== ============ ============
Figure                   part-10      part-11
======================== ============ ============
setup, SS (sign-off)     +15.2 ps     +39.4 ps
hold, FF (sign-off)      +7.9 ps      +6.6 ps
routed setup, SS (flow)  +9.3 ps      +33.7 ps
routed hold, FF (flow)   +8.0 ps      +7.9 ps
static drop, VDD         0.66%        0.67%
static drop, VSS         n/a          0.66%
power                    107.6 mW     107.7 mW
cells after synthesis    17,424       17,329
design area (flow)       8,718 um2    8,696 um2
utilization (flow)       54%          54%
die area                 17,361 um2   17,361 um2
======================== ============ ============

The worst setup end at SS in ``func`` is a register-file read into the
accumulator's forwarding register (``g_bank[1].u_acc_bank``); the worst
output paths are ``prod_data[14]`` (setup +112 ps at SS) and ``reg_rdata[20]``
(hold +55 ps at FF), each with its 40 fF or its budget. In ``shift`` setup
has over 4 ns to spare. The worst hold end at FF, in both modes, is the input
``acc_data[248]`` into its bundle register (+6.6 ps); at SS it is a scan
input in ``u_lane_expand`` (+24.4 ps). Power and drop rest on the memories' typical-only views and are
estimates; the drop is the sign-off's own, fed from the partition's M6 straps.

The partition's hold margin (+6.6 ps) is what the tile's flat timing of both
levels reads against; a block's hold inside the top has read 4 to 6 ps worse
than alone.
