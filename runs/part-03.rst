part-03: south value macro mirrored
===================================

In part-02 the 15.1 um channel between the value macros held 6% of its rows'
area, and the align logic stood east of the south value macro, on the side
away from its pins, which then faced west. The plan asks for the value and
header macros' pins to face the middle. At ``bc973e7`` the south value macro
is mirrored like the west one and the header, so its pins face the align
logic, and the channel shrinks to 6.48 um. That still leaves 4.3 um of rows
beside the west macro's pins for about 60 um2 of hold buffers (690 BUFx2),
and 135 M5 tracks for its 266 wires, most of which cross the south macro on
M6.

======================== ============= =============
Figure                   part-02       part-03
======================== ============= =============
worst setup slack        +7.4 ps       +1.6 ps
total negative slack     0             0
worst hold slack         -5.6 ps       -5.3 ps
global placement HPWL    179,417 um    178,809 um
global route usage       14.9%         14.9%
placed utilization       50.2%         50.2%
======================== ============= =============

The picture now shows the align and lane logic against the south macro's
pins. Wire length fell by 0.3% and the route usage did not move. The worst
paths are still the accumulate loops, from read data through the forwarding
multiplexer and the 32-bit adder to write data of the same bank (banks 3, 5
and 0 at 1.6 to 8.2 ps). The macros on the west side do not touch them, and
their slack moves by a few picoseconds between placements of the same
netlist. The loop is the partition's tightest structure: the read takes
240 ps with the memories' 10% derate, and the write needs 50 ps of setup.

Synthesis at high effort was tried once on the same RTL, since the loop is
an adder that synthesis shapes. It gave 1% less cell area (2,549.7 against
2,575.1 um2) and missed 909 ps by 14.3 ps at placement, in bank 0's loop and
in the walker's block offset from the header bitmap, so medium effort stays.

Not run: clock tree, hold repair and routing.
