Timing budgets
==============

The tile is timed in two modes. In ``func`` the core clock runs at 909 ps and
the config clock at 5 ns, with ``scan_en`` held at 0. In ``shift`` both clocks
run at 10 ns, and ``scan_en`` is timed to every scan enable with the test
budget (2.5 ns at the tile's pin, the scan inputs' 60% at the partition's). Periods, uncertainties and the tile's
port budgets are those of the specification (see *Clocks, modes and test* in
the *Engine specification*). This document gives how the constraints apply them,
derives the port budgets of the partition ``spmm_part`` for its four
placements, and compares them with the flat timing of the tile.

Every budget counts from the mean clock arrival at the registers of its level,
which the sign-off helper ``at_mean_arrival`` gives once the clock tree is
built. Every input port has a BUFx4 RVT driver (``BUFx4_ASAP7_75t_R``) and
every output port a 4 fF load, at the partition as at the tile, except the
partition's bus outputs, which drive 40 fF (section Partition). Cells and nets
carry a 5% derate, early and late, and the kit's memories carry 10% on their
cell arcs because they come with a typical Liberty view only. Every slack
through a memory is therefore an estimate.

Constraint files
----------------

================================ ===============================================
File                             Contents
================================ ===============================================
``constraints/mode.sdc``         mode, periods and the value of ``scan_en``
``constraints/spmm_tile.sdc``    clocks, fabric and register ports, scan ports,
                                 reset pins and the crossings of the tile
``constraints/spmm_part.sdc``    clock and port budgets of the partition
================================ ===============================================

The mode comes from ``SIGNOFF_MODE`` in sign-off and from ``SDC_MODE`` in the
flow, and is ``func`` when neither is set. A third mode, ``build``, is ``func``
with ``scan_en`` left free and given the core budget, so that placement and hold
repair see the shift paths too. ``SDC_NO_DRIVERS=1`` leaves out the port
drivers, and abstract views must be written with it, because a timing model
would otherwise count the clock port's driver into every arc. After the clock
tree the constraints must be read again with ``::clock_tree_built`` set to 1, so
that the port delays take their reference pin. Synthesis must be allowed to
read the sign-off helper's folder, or the port delays are lost there.

The constraints set no slew or fanout limit of their own. The Liberty limits
and the sign-off bar of 60 ps on clock pins apply, and a tighter data slew is a
repair setting of the flow rather than a target.

Tile
----

=================================== =========== ============ ============ =========================
Ports                               Clock       func         shift        Note
=================================== =========== ============ ============ =========================
``fab_in_*``, ``fab_out_*``         ``clk``     360 ps       2.5 ns       specification
``cfg_*``                           ``cfg_clk`` 2.75 ns      2.5 ns       specification
``scan_in[3:0]``, ``scan_out[3:0]`` ``clk``     360 ps       2.5 ns       func: as the fabric ports
``scan_in[4]``, ``scan_out[4]``     ``cfg_clk`` 2.75 ns      2.5 ns       func: as the register
                                                                          port
``rst_n``, ``cfg_rst_n``            none        909 ps bound 909 ps bound asynchronous
=================================== =========== ============ ============ =========================

In ``func`` the scan ports are held or unread, but they are timed all the same,
with the budget of the other ports on their clock, so that no endpoint is left
unconstrained and none of them reads as asynchronous. The minimum input and
output delay of every port is 0.

The two reset pins are asynchronous and reach only the first flops of their
synchronizers. They are bounded by ``set_max_delay 909 -ignore_clock_latency``
with hold cut. Paths between ``clk`` and ``cfg_clk`` are bounded the same way in
both directions, for the reason given in the specification: the held request
fields and the read data are sampled no earlier than one receiving cycle after
the first synchronizer flop can have seen the level that qualifies them. The
bound stays at 909 ps in ``shift``, since it limits wires and logic rather than
the phase of the clocks.

Partition
---------

Every partition port is driven by a register on one side of the boundary and
received by a register on the other. Inside the partition there is no gate
between the pin and its port register, except behind ``prod_ready`` and
``drain_ready``, which enable the port registers directly (``prod_ready`` also
updates the output counter of ``prod_out``). At the top, ``prod_valid`` passes
through the write select of the source skid to all 528 entry bits,
``drain_valid`` through the load enable of the drain link's skid and
``acc_slot_req`` through the slot flag of the destination. The budget of a port
is split between the two levels. Its input or output delay is the top's share
of the period, and the rest is the partition's share, from which the partition
also pays the setup uncertainty of 30 ps.

Wire delay
~~~~~~~~~~

The long routes of the top are repeated wires. The delay per millimetre was
estimated with a chain of BUFx12f repeaters timed at SS (0.63 V, 100 C), each
segment a distributed RC with the layer values of the platform's RC settings.

===== ============ ============ ============ ============
Layer Resistance   Capacitance  RVT          LVT
      (ohm/um)     (fF/um)      (ps/mm)      (ps/mm)
===== ============ ============ ============ ============
M4    20.3         0.189        648          545
M5    19.3         0.172        595          497
M6    11.9         0.176        481          397
M7    12.5         0.147        443          368
===== ============ ============ ============ ============

A spacing of 150 um is close to the best on every layer. At 100 um the delay
per millimetre is 5 to 10% higher, and BUFx4 repeaters are about half again as
slow. With the 5% late derate the budgets take 0.50 ps/um for the top's long
routes on M6 and M7 and 0.68 ps/um for the short runs on M4 and M5 in the
channel arms, both RVT. No repeater can stand over a partition, so a bus wire
crosses the north partition as one segment of about 145 um on M7, driven by
the partition's port driver or by the top's last repeater in the strip.

The cells at the ends, at SS with the derate, take about 105 ps from clock to
output of a DFFHQNx1, 25 ps for the inverter behind its ``QN`` output, 30 ps
of setup, 50 ps for a port buffer, 40 ps for each BUFx12f stage of a fan-out
tree and 37 ps for a select or enable gate in front of a register. A further
30 ps is allowed on each side for the skew between the port registers of the
two levels.

Routes
~~~~~~

The partition is 131.76 um square, and the channels are 12 um wide. In every
placement the partition's north edge faces the horizontal channel and its east
edge the vertical one (*Tile floorplan*, section Partitions). The 531 bus pins
stand on the north edge over about 110 um from the port corner, the handshake,
block and slot pins nearest the corner. The control pins stand on the east
edge, 68 to 87 um from the channel crossing. The crossbar stands in the north
strip, 37.8 um high above the north partitions. Each bit of a skid or a
destination register stands above the column of its pins, and the skid control
and the arbiters stand at the middle of the strip above the vertical channel.
The link registers of the activation, drain and register bus stand in the
partition's half of the vertical arm, in a window of 42 um centered on its
control pins. The table gives the top's longest route to any of the four
placements.

+-----------------------+-------------------------------------+--------+------+
| Interface             | Top end of the route                | Length | Wire |
|                       |                                     | (um)   | (ps) |
+=======================+=====================================+========+======+
| Product and bundle    | skid or destination register of the | 225    | 113  |
| data                  | bit in the strip, for a south       |        |      |
|                       | partition's bit that jogs 16 um     |        |      |
|                       | into the crossing, climbs the north |        |      |
|                       | arm and returns along the strip     |        |      |
+-----------------------+-------------------------------------+--------+------+
| Handshake, block and  | skid control or arbiter at the      | 190    | 95   |
| slot, ``prod_ready``  | middle of the strip, from a south   |        |      |
|                       | partition's corner up the north arm |        |      |
|                       | to the top of the strip             |        |      |
+-----------------------+-------------------------------------+--------+------+
| Write select of the   | from the skid control along the     | 117    | 59   |
| source skid           | strip to the farthest bit column    |        |      |
+-----------------------+-------------------------------------+--------+------+
| Activation, drain and | link register in the window beside  | 33     | 22   |
| register bus          | the pins, along and across the arm  |        |      |
+-----------------------+-------------------------------------+--------+------+
| Reset                 | ``part_copy_rst_n[N]``, which is    | 40     | 27   |
|                       | placed freely and stands in the     |        |      |
|                       | vertical arm within 40 um of the    |        |      |
|                       | pin in run tile-10                  |        |      |
+-----------------------+-------------------------------------+--------+------+
| Scan                  | the next partition's ``scan_in``,   | 156    | 78   |
|                       | up the vertical arm from the        |        |      |
|                       | south-east to the north-west        |        |      |
|                       | partition                           |        |      |
+-----------------------+-------------------------------------+--------+------+

Scan chain ``k`` enters ``u_part_0`` from the tile's ``scan_in[k]`` and passes
from each partition's ``scan_out[k]`` to the next one's ``scan_in[k]``
directly. Between ``u_part_0`` and ``u_part_1``, and between ``u_part_2`` and
``u_part_3``, that link only crosses the vertical channel. In run tile-10 the
top's flops of each chain follow ``u_part_3``.

An input of the partition then costs the top the clock-to-output delay, the
inverter, the wire and the skew. An output costs it the wire, any gates in
front of its register, the setup and the skew. ``prod_valid`` needs the most:
95 ps of wire to the skid control, the write select, three BUFx12f stages and
59 ps of wire along the strip to the 528 entry bits, the gate in front of each
bit, setup and skew, 408 ps in all. ``drain_valid`` takes the link's load
enable through two stages, 236 ps. Between two partitions the scan link has
no register of the top, so its budget is what the two partitions' budgets
leave: from the first partition's output budget (379 ps after its mean clock
arrival) to the second one's input budget (545 ps with the scan split of
section Split). The estimate gave its wire and skew 108 ps.

Inside the partition an ordinary input takes a port buffer, about 30 um of
wire (20 ps), setup, skew and uncertainty, which is 160 ps, and an ordinary
output takes 235 ps. A bus output drives 40 fF instead of 4 fF, which takes
about 20 ps more, 255 ps. ``prod_ready`` fans out to the enables of 266 port
register bits along 110 um of the north edge, through three BUFx12f stages,
which is 372 ps in all. ``drain_ready`` enables 33 bits through two stages,
which is 277 ps.

Port loads
~~~~~~~~~~

``constraints/spmm_part.sdc`` loads ``prod_valid``, ``prod_cblk``,
``prod_data`` and ``acc_slot_req`` with 40 fF, for their wires of up to about
200 um up to the crossbar (about 30 fF of M7 at 0.147 fF/um, and the vias and
the pin at the far end), so that the partition's own repair sizes their
drivers. Every other output has 4 fF, and every input a BUFx4 RVT driver.

In the flat view of the tile the bus outputs carry 24 to 27 fF on average in
each placement, the partition's own wire from the driver to the pin included.
Of the 1,064 bus outputs 17 carry more than 40 fF: 16 bits of ``prod_data``,
up to 42.9 fF, and ``acc_slot_req`` of ``u_part_1`` with 56.6 fF. The control
outputs carry 5 to 19 fF against the 4 fF of the constraints (``reg_rdata`` up
to 19.3 fF, ``drain_data`` up to 15.9 fF). These loads were read with
``report_net`` in a session of the flat timing at SS.

Split
~~~~~

With 55% of the period (500 ps) for the top and 45% (409 ps) for the
partition, both sides keep at least 92 ps on every interface but the scan link
between two partitions, by the estimates. The readys reverse the split, 45%
for the top and 55% for the partition, because their partition side is the
longer one. The product outputs give the top 72% (654.5 ps) and keep 28%
(254.5 ps), a split taken from the tile's wires rather than from the
estimates: in the flat timing of run tile-13 the top's side of the product
took up to 649.8 ps and the partition's side up to 214.3 ps with the 30 ps of
uncertainty on top (section Flat timing, and run part-12, which hardened the
partition on this split). The scan inputs give the top 60% (545.4 ps) and
keep 40% (363.6 ps), also from the wires: the link from ``u_part_1`` to
``u_part_2`` runs from the south-east to the north-west partition, and with
its three buffers sized up to BUFx12f and swapped to SLVT it took 110 ps of
wire and cells and 13 ps of skew on the flow's extraction, over the 121 ps
that the 55% shares leave it (run tile-15, step a). The partition's side of a
scan input is its port buffer and the scan input of the first flop, at most
266 ps with the uncertainty (run tile-14). The shares are fractions of the
period, so they also hold in ``shift`` (5.5, 4.5, 7.2, 2.8, 6.0 and 3.6 ns).

=============== ================================= ==== ===== ===== ==== ==== ======
Interface       Ports                             Dir  Top   Part  Top  Part Least
                                                       share share need need margin
=============== ================================= ==== ===== ===== ==== ==== ======
Activation      ``act_valid``, ``act_value``,     in   500   409   182  160  249
                ``act_hdr_start``,
                ``act_hdr_count``,
                ``act_val_offset``
\               ``act_credit``                    out  500   409   82   235  174
Product         ``prod_valid``, ``prod_cblk``,    out  655   254   408  255  -1
                ``prod_data``
\               ``prod_ready``                    in   409   500   255  372  128
Bundle and slot ``acc_valid``, ``acc_cblk``,      in   500   409   273  160  227
                ``acc_data``, ``acc_slot``
\               ``acc_slot_req``                  out  500   409   192  255  154
Drain           ``drain_start``                   in   500   409   182  160  249
\               ``drain_valid``, ``drain_data``,  out  500   409   236  235  174
                ``drain_idle``
\               ``drain_ready``                   in   409   500   182  277  223
Register bus    ``reg_req``, ``reg_we``,          in   500   409   182  160  249
                ``reg_addr``, ``reg_wdata``
\               ``reg_ack``, ``reg_rdata``        out  500   409   82   235  174
Reset           ``rst_n``                         in   500   409   187  160  249
Scan            ``scan_in``                       in   545   364   487  160  58
\               ``scan_out``                      out  500   409   487  235  13
=============== ================================= ==== ===== ===== ==== ==== ======

All figures are in picoseconds for ``func``. The least margin is the smaller of
the two sides' shares less their needs. The product's partition side is
estimated 1 ps over its share; the partition's layout takes at most 214.3 ps
there with the uncertainty on top (run tile-13) and meets the share in its own
sign-off (run part-12). The top's need of a scan link is the
first partition's 379 ps, the wire and the skew. In ``func`` the scan ports are
timed only so that no endpoint is unconstrained, and in ``shift`` they have
over 9 ns. The minimum delay of every port is 0, so hold at the port registers
is judged as if the top's side had no delay, and the partition's own path
covers it. ``scan_en`` is held by case analysis in ``func`` and has no
budget there. The estimates use RVT cells throughout.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times both levels flat and writes, for each mode and
corner, the worst setup and hold slack of every path through each port group
of each placement and through each scan link between partitions, and
``make budget-table`` holds both sides of each to the partition's budgets
(*Project checks*, section Port budgets). The figures below are from the
sign-off outputs of runs part-13 and tile-15, setup in ``func`` at SS and
hold in ``func`` at FF. The flat timing passed: setup +40.2 ps and hold
+5.4 ps in ``func``, +647.6 ps and +5.4 ps in ``shift``. ``scan_in`` of
``u_part_0`` is reached only from the tile's ``scan_in`` ports, which the
tile's sign-off judges.

============= ===== ===== ===== ===== ===== ===== ===== ===== ====== ======
Group         Setup (ps)                   Hold (ps)                   Least margin
------------- ----------------------- ----------------------- -------------
\             0     1     2     3     0     1     2     3     Top    Part
============= ===== ===== ===== ===== ===== ===== ===== ===== ====== ======
activation    568.6 574.7 520.3 571.6 21.0  19.4  24.0  20.3  373.6  135.9
act_credit    488.0 487.8 488.7 483.0 136.0 136.7 140.8 136.1 310.8  172.2
product       196.9 176.2 163.8 150.5 93.3  103.4 100.8 101.3 44.8   100.7
prod_ready    165.4 210.3 247.3 264.2 181.1 158.2 145.4 143.1 117.7  47.7
bundle        281.3 277.0 326.7 275.3 96.9  109.2 102.0 105.5 82.1   142.7
acc_slot_req  388.0 401.7 376.1 396.5 175.3 168.9 193.9 173.8 174.7  195.6
drain_start   595.7 595.1 611.6 608.5 41.5  41.9  32.3  32.4  449.9  143.8
drain         244.1 218.8 248.6 213.7 120.7 120.8 125.6 127.7 19.7   194.0
drain_ready   411.5 414.2 496.0 418.3 65.1  63.2  30.8  59.1  294.4  115.6
register_in   531.0 544.7 560.6 558.0 19.6  17.9  17.6  11.9  431.6  99.4
register_out  471.4 467.3 461.0 454.1 97.1  97.8  100.4 98.2  346.4  107.8
rst_n         611.9 606.4 234.7 389.4 45.0  47.8  241.5 156.0 37.4   180.4
scan_in       \-    423.7 268.1 423.6 \-    103.4 175.1 101.8 186.2  81.9
scan_out      423.7 268.1 423.6 374.6 103.4 175.1 101.8 126.4 127.5  140.7
============= ===== ===== ===== ===== ===== ===== ===== ===== ====== ======

=========== ===== ====== ====== ===== ======
Scan link   Chain Slack  Share  Time  Margin
=========== ===== ====== ====== ===== ======
0 to 1      0     497.7  166.3  3.4   162.9
0 to 1      1     446.9  166.3  3.7   162.6
0 to 1      2     423.7  166.3  4.5   161.8
0 to 1      3     545.8  166.3  4.6   161.7
1 to 2      0     340.7  166.3  131.0 35.3
1 to 2      1     281.0  166.3  144.4 21.9
1 to 2      2     268.1  166.3  120.8 45.5
1 to 2      3     369.6  166.3  143.2 23.1
2 to 3      0     496.1  166.3  3.4   162.9
2 to 3      1     444.7  166.3  3.6   162.7
2 to 3      2     423.6  166.3  3.7   162.6
2 to 3      3     546.9  166.3  3.8   162.5
=========== ===== ====== ====== ===== ======

The columns 0 to 3 are the placements ``u_part_0`` to ``u_part_3``. Every
slack is positive, and every group holds its budget on both sides in all four
placements. The least margins split the worst setup path of each group at the
partition's pin, by its arrival there counted from the partition's mean clock
arrival (the edge time of the check's table). For an input the top's margin
is its share less that time, for an output the partition's margin is its
share less the uncertainty less that time, and the other side keeps the rest
of the slack. They are the least over the four placements, and another path
of the same group can use more of one side's share. The shares are those of
section Split: 72% of the period for the top on the product, 60% on the scan
inputs, 45% on the readys and 55% elsewhere.

A scan link's share is the next partition's scan input budget (545.4 ps)
less the first one's output arrival budget (379.1 ps), 166.3 ps, and its time
is the difference of the path's two edge times, each counted from its own
partition's mean clock arrival. The links between ``u_part_0`` and
``u_part_1`` and between ``u_part_2`` and ``u_part_3`` only cross the
vertical channel (4 ps). The link from ``u_part_1`` to ``u_part_2`` crosses
from the south-east to the north-west partition and takes 120.8 to 144.4 ps,
21.9 ps inside its share on chain 1.

On the layout of release 1.0 (runs part-12 and tile-14) the top overran its
share of ``acc_slot_req`` of ``u_part_2`` by 69.5 ps and of the drain of
``u_part_1`` by 7.9 ps, and the link from ``u_part_1`` to ``u_part_2`` its
120.9 ps by up to 74.9 ps. The top's repair stops once a path meets the
period through the partition's real view, so the top's side of a port took
what the partition left over. The ECO stage now ends with a pass that times
the partitions at their budgets and speeds up the top's cells on every port
path under 20 ps against them (*Flow*, section Port budgets). On that layout
its 66 threshold swaps brought ``acc_slot_req`` and the drain inside their
shares on the flow's extraction (``acc_slot_req`` passed two BUFx3 and a BUFx2, all RVT, 315 ps for
18.8 fF, where the split estimated 192 ps for the whole route), and sizing
brought the diagonal scan link to -2.1 ps, its wire's own need, for which the
scan inputs' split moved (section Split, run part-13). On the tile of
run tile-15 the pass needed 4 swaps on that link.

The partitions' registers are clocked after the crossbar's: their mean late
clock arrival is 157.3 ps after their clock pins in the partition's own view,
and the pins sit 278.5 to 283.7 ps down the tile's tree at SS (the clock tree
stage's estimate, run tile-15). The skew comes off
the top's share of every output and adds to that of every input, and the
pass judges each port path with it.

Hold is least on the inputs from the link registers, whose early clock works
against it: 11.9 ps on the register bus of ``u_part_3`` at FF.
