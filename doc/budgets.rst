Timing budgets
==============

The tile is timed in two modes. In ``func`` the core clock runs at 909 ps and
the config clock at 5 ns, with ``scan_en`` held at 0. In ``shift`` both clocks
run at 10 ns with ``scan_en`` held at 1. Periods, uncertainties and the tile's
port budgets are those of the specification (see *Clocks, modes and test* in
the *Engine specification*). This document gives how the constraints apply them
and derives the port budgets of the partition ``spmm_part``, which hold in all
four of its placements.

Every budget counts from the mean clock arrival at the registers of its level,
which the sign-off helper ``at_mean_arrival`` gives once the clock tree is
built. Every port has a BUFx4 RVT driver (``BUFx4_ASAP7_75t_R``) and a 4 fF
load, at the partition as at the tile. Cells and nets carry a 5% derate, early
and late, and the kit's memories carry 10% on their cell arcs because they come
with a typical Liberty view only. Every slack through a memory is therefore an
estimate.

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

================== =========== ============ ============ =========================
Ports              Clock       func         shift        Note
================== =========== ============ ============ =========================
``fab_in_*``,      ``clk``     360 ps       2.5 ns       specification
``fab_out_*``
``cfg_*``          ``cfg_clk`` 2.75 ns      2.5 ns       specification
``scan_in[3:0]``,  ``clk``     360 ps       2.5 ns       func: as the fabric ports
``scan_out[3:0]``
``scan_in[4]``,    ``cfg_clk`` 2.75 ns      2.5 ns       func: as the register
``scan_out[4]``                                          port
``rst_n``,         none        909 ps bound 909 ps bound asynchronous
``cfg_rst_n``
================== =========== ============ ============ =========================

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
received by a register on the other, with no gate between them. The only
exceptions are ``prod_ready`` and ``drain_ready``, which the partition's port
registers take directly as their enable. The budget of a port is split between
the two levels. Its input or output delay is the top's share of the period, and
the rest is the partition's share, from which the partition also pays the
setup uncertainty of 30 ps.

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
channel arms, both RVT.

The cells at the ends, at SS with the derate, take about 105 ps from clock to
output of a DFFHQNx1, 30 ps of setup, 50 ps for a port buffer, 40 ps for each
BUFx12f stage of a fan-out tree and 37 ps for the enable gate in front of a
port register. A further 30 ps is allowed on each side for the skew between
the port registers of the two levels.

Routes
~~~~~~

The partition is 132 um square, and the channels are 12 um wide. The bus pins
take about 100 um of each port edge from the port corner, at the plan's pitch
of 0.36 um. The other ports sit at the end of the partition's east edge away
from the port corner. In every placement that end lies at the outer end of the
vertical channel, next to the north strip for the north pair and next to the
south strip for the south pair, so these ports are reached through the strips
and never through the channel arms. The table gives the top's longest route to
any of the four placements.

====================== ================================== ========== =========
Interface              Top end of the route               Length     Wire
                                                          (um)       (ps)
====================== ================================== ========== =========
Product, bundle, slot  crossbar skid or output register   110        75
and ``prod_ready``     at the port corner, along the arm
                       past the bus pins and across the
                       channel
Activation and drain   dispatch and drain merge in the    360        180
                       middle of the west column, then a
                       strip and the end of the vertical
                       channel
Reset                  ``part_rst_n`` beside the          410        205
                       ``rst_n`` pin, then as activation
Register bus and scan  register and test logic at the     500        250
                       west end of the south strip, up
                       the west column and along the
                       north strip
====================== ================================== ========== =========

An input of the partition then costs the top the clock-to-output delay, the
wire and the skew. An output costs it the wire, the setup of its register and
the skew. Inside the partition an ordinary input takes a port buffer, about
30 um of wire (20 ps), setup, skew and uncertainty, which is 160 ps, and an
ordinary output takes 235 ps. ``prod_ready`` fans out to the enables of 266
port register bits along 100 um of edge, through three BUFx12f stages, which
is 365 ps in all. ``drain_ready`` enables 33 bits through two stages, which is
277 ps.

Split
~~~~~

The register bus needs 385 ps of the top and an ordinary output 235 ps of the
partition. With 55% of the period (500 ps) for the top and 45% (409 ps) for the
partition, both keep more than 110 ps. The readys reverse the split, 45% for
the top and 55% for the partition, because their partition side is the longer
one. The shares are fractions of the period, so they also hold in ``shift``
(5.5 and 4.5 ns).

=============== ================================= ==== ===== ===== ==== ==== ======
Interface       Ports                             Dir  Top   Part  Top  Part Least
                                                       share share need need margin
=============== ================================= ==== ===== ===== ==== ==== ======
Activation      ``act_valid``, ``act_value``,     in   500   409   315  160  185
                ``act_hdr_start``,
                ``act_hdr_count``,
                ``act_val_offset``
\               ``act_credit``                    out  500   409   240  235  174
Product         ``prod_valid``, ``prod_cblk``,    out  500   409   135  235  174
                ``prod_data``
\               ``prod_ready``                    in   409   500   210  365  135
Bundle and slot ``acc_valid``, ``acc_cblk``,      in   500   409   210  160  249
                ``acc_data``, ``acc_slot``
\               ``acc_slot_req``                  out  500   409   135  235  174
Drain           ``drain_start``                   in   500   409   315  160  185
\               ``drain_valid``, ``drain_data``,  out  500   409   240  235  174
                ``drain_idle``
\               ``drain_ready``                   in   409   500   315  277  94
Register bus    ``reg_req``, ``reg_we``,          in   500   409   385  160  115
                ``reg_addr``, ``reg_wdata``
\               ``reg_ack``, ``reg_rdata``        out  500   409   310  235  174
Reset           ``rst_n``                         in   500   409   340  160  160
Scan            ``scan_in``                       in   500   409   385  160  115
\               ``scan_out``                      out  500   409   310  235  174
=============== ================================= ==== ===== ===== ==== ==== ======

All figures are in picoseconds for ``func``. The least margin is the smaller of
the two sides' shares less their needs. The tightest ports are ``drain_ready``
at the top and ``prod_ready`` in the partition. The minimum delay of every port
is 0, so hold at the port registers is judged as if the top's side had no
delay, and the partition's own path covers it. ``scan_en`` is held by case
analysis in both modes and has no budget. The estimates use RVT cells
throughout, and LVT repeaters on the long routes would give the top about
another 40 ps.

The first placed partition bears these needs out. Its slow timing view, written
from the placement with ideal clocks and so an estimate, gives the worst figures
over the view's slew and load range below. Each lies within the partition's
share less the 30 ps of setup uncertainty.

======================================= ============ ============== =========
Ports                                   Figure       View (ps)      Share less
                                                                    uncertainty
                                                                    (ps)
======================================= ============ ============== =========
ordinary inputs                         setup        137            379
``prod_ready``                          setup        349            470
``drain_ready``                         setup        398            470
ordinary outputs                        clock to     211            379
                                        output
======================================= ============ ============== =========

``drain_ready`` needs up to 180 ps more than estimated above, because it
reaches more than the drain port register. With the 30 ps of skew it keeps
about 40 ps in the partition at the view's worst slew, the least of any port.
