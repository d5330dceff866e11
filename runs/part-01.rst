part-01: first synthesis and placement
======================================

The first run of the committed partition RTL (``ae38d21``) through placement,
with the flow as it stood before synthesis got its own late derate. It was
made at ``554d6d6`` with that derate taken out of ``tools/synth.tcl``, which
is the flow of ``82ce8de``.

First synthesis
---------------

==================== ==============
Figure               Value
==================== ==============
standard cells       17,253
of them registers    3,758
cell area            2,559.9 um2
SLVT cells           1,492 (8.6%)
macros               11, 5,383.8 um2
==================== ==============

The plan estimated 26,000 cells, so the outline rests on the netlist's own
area. Synthesis reported the clock met by its estimate of the layout.

Placement
---------

The floorplan sized the core at 129.6 um a side (die 133.92 um): 2,559.9 um2
of cells, 279.8 um2 more for scan, 356.1 um2 for hold buffers on 977 driven
macro inputs, 13% for repair and the clock tree, and the macros, over 0.54.
The placed design filled 50.2% of the core, 53.9% with the remaining
allowance. The floorplan check passed, with four chains of 959 and 960 flops.

The placement missed 909 ps by 49.5 ps, and every one of the 17 failing
endpoints was a bit of the partition's register read data::

  Startpoint: u_part_regs.held_address[2]$_DFFE_PP_
  Endpoint: u_part_regs.reg_rdata[5]$_DFFE_PP_
     25   24.6   72.3   80.9  627.6 ^ rebuffer378/Y (BUFx6f_ASAP7_75t_R)
      1    8.8  143.7  134.1  761.7 ^ _28636_/Y (AO332x1_ASAP7_75t_R)
                               -49.5   slack (VIOLATED)

The held address is decoded in RVT gates into selects with a fanout of 25,
which drive the read multiplexer over wires that reach the banks, the
staging registers and the status bits. An earlier run on the RTL before it
was committed missed by 33.8 ps in the accumulate loop instead, where
synthesis had built the 32-bit add as a ripple of FAx1 and MAJx2 cells. In
both cases synthesis had built slow logic that met the clock only by its own
estimate, and placement wires took the rest.

Fix
---

Synthesis now times cell delays 5% later than layout does
(``set_timing_derate -late 1.10 -cell_delay`` after the constraints in
``tools/synth.tcl``, commit ``f7b7345``). Run part-02 is the result.

No path missed by more than 45 ps once the fix was in, so no RTL change was
asked for. Clock tree, hold repair and routing were not run.
