part-06: outline from the measured allowances, east pins on M4
===============================================================

The partition built at ``5329fbb``, whose outline and pins changed in
``fdbd5ab``. The routed partition of part-05 filled 51.6% of its core,
against the target of 54% on the final placement. The outline had allowed five hold buffers on
each of the 977 driven macro inputs and 13% of the synthesized cell area for
repair and the clock tree, where the routed runs used 1.4 a pin and 9.6%. The
floorplan now takes the measured allowances, which shrinks the core from
129.6 to 127.44 um and the die from 133.92 to 131.76 um. The east pins also
keep to M4: a mirrored copy in the tile moves the M4 and M6 track offsets
differently, so no placement of the copy kept pins on both layers on track.

::

  outline: cells 2575.1 um2, scan +279.8, hold 99.7 (977 macro inputs), final estimate 3201.8, macros 5383.8
  outline: core 127.44 um a side, die 131.76 um
  check utilization: pass, 52.1% at place, 53.7% with the repair, clock tree and hold buffers still to come, target 54% within 2 points

The shorter wires gave the placement and every later stage more slack. The
clock tree, with the same settings, has 5 ps less latency.

======================== ============ ============
Figure                   part-05      part-06
======================== ============ ============
core side                129.6 um     127.44 um
setup at placement       +1.2 ps      +13.9 ps
setup at global route    -15.9 ps     +18.9 ps
routed setup, SS         +10.1 ps     +26.6 ps
routed hold, FF          +6.3 ps      +9.7 ps
port registers, SS mean  171.6 ps     166.5 ps
port registers, SS range 7.7 ps       8.1 ps
macro clock pins, SS     187.0 ps     181.8 ps
hold buffers             1,291        1,457
design area              8,673 um2    8,671 um2
======================== ============ ============

The routed slack is the flow's own, on its extraction with both corners. The
worst path is still the accumulate loop, now of bank 1.

Sign-off, run whole with ``--record``, passed in both modes and wrote the new
figures to ``runs/signoff.csv``::

  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS spmm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================== ============ ============
Sign-off figure          part-05      part-06
======================== ============ ============
setup slack, func SS     +13.7 ps     +29.0 ps
hold slack, func FF      +6.2 ps      +9.7 ps
setup slack, shift SS    +4,213 ps    +4,218 ps
clock latency            163.4 ps     159.1 ps
clock skew               17.4 ps      19.8 ps
port skew                8.2 ps       9.3 ps
static drop              0.67%        0.67%
placed cells             20,899       20,910
die area                 17,935 um2   17,361 um2
======================== ============ ============

A plain whole run afterwards held the figures to that record and passed::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS spmm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off now reads a core of 109.62 by 127.44 um and a utilization of 62.1%,
because it measures the core by the rows. The west column of macros now
reaches to within 1.2 um of the core's north edge, so no row spans the full
width. By the core of the floorplan the routed partition fills 53%.

Slack on paths through the memories, the power and the drop rest on their
typical-only views, so they are estimates.

The partition was rebuilt at ``720b322``, because the top's link stages had
changed ``rtl/spmm_tile.sv``, which every stage's stamp includes. The layout
came out the same, and the whole sign-off, run again without ``--record``, held every figure to the
record and ended::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS spmm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
