part-04: clock tree, routing and the first sign-off of timing and layout
=======================================================================

The placement of part-03 taken through the clock tree, routing and the GDS
at ``7b7d7ad``, and judged by ``signoff run --only timing,layout``.

The clock tree was built with the memories' clock pins taken off the clock,
and each pin was then given a buffer fed from the net above its nearest leaf.
The tree builder reported a skew of 4.8 ps on its own estimate and 34.8 ps
over all ways and edges with the derates.

::

  [INFO CTS-0901]  Latency 174.3 - 179.1 ps, skew 4.8 ps, largest slew at a register 26.5 ps, wire 5090 um
  cts: 19 macro clock pins hung on the register tree
  cts: scan_en reaches its loads through 209 buffers and inverters, at most 37 pins a net

Clock arrival from ``reports/cts_clock.rpt``:

====== ====================== ======== ========
Corner Group                  Mean     Spread
====== ====================== ======== ========
SS     port registers         171.9 ps 10.4 ps
SS     lane gated registers   171.3 ps 4.1 ps
SS     macro clock pins       188.0 ps 23.5 ps
FF     port registers         99.9 ps  9.4 ps
FF     macro clock pins       110.5 ps 26.1 ps
====== ====================== ======== ========

Timing repair after the tree met setup with 9.9 ps and hold with 6.3 ps on
estimated wires, with 1,363 hold buffers, most of them on memory inputs.
Global routing with a 25% reserve on every layer left 1,147 edges over the
reserve, all with free tracks. The reserve was lowered to 15%, which left 64,
and detailed routing ended with no violation.

======================== ============ ============ ============
Figure                   placement    clock tree   routed
======================== ============ ============ ============
setup slack at SS        +1.6 ps      +9.9 ps      +25.7 ps
hold slack at FF         -5.3 ps      +6.3 ps      +8.8 ps
total negative slack     0            0            0
design area              8,426 um2    8,627 um2    8,693 um2
router violations        -            -            0
======================== ============ ============ ============

The worst routed path is no longer the accumulate loop but a lane product,
from ``lane_expand`` to ``product_q`` of lane 3. Sign-off read 31.6 ps of
setup at SS and 8.8 ps of hold at FF, a port skew of 15.5 ps and a clock
skew of 24.5 ps, and passed slack, clocks, sdc, constrained, exceptions,
placement, macros, routing and grid. It failed twice::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 11 ports meet logic with no buffer or pad between: acc_slot, acc_valid, act_valid, drain_start, prod_ready and 6 more
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.7707 % (at most 1), 12.4 mV at g_bank[1].u_acc_bank.u_rf.u_macro (104.836, 72.24)
          fail drop/VSS: 1.74 % (at most 1), 12.2 mV at g_bank[1].u_acc_bank.u_rf.u_macro (104.836, 72.24)

Synthesis left nine inputs on gates or flops and the scan outputs on their
last flops. Placement now puts a BUFx4 between each such port and its logic
and keeps it from later repair (``1c269be``). The drop is all at the eight
accumulator banks, 10.8 to 12.4 mV, where the cells around them drop 0.22 mV
on average. Each bank draws its current through M4 pins 0.096 um wide, and
had two M5 straps of each net over it. The grid now has M5 straps every
2.16 um and M6 straps every 4.32 um (``6331273``).

Power and drop rest on the memories' typical-only views and the power given
for them, so they are estimates. The function, logic and deck groups were not
run here.
