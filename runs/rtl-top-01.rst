rtl-top-01: port stage on the fabric output and register links
==============================================================

Three of the worst placed paths of tile-04 and tile-05 had their cause in the
top's RTL. Two are mended here. The third, the crossbar's arbitration loop, is
left as it is, for the reason given below. Figures of this record come from
the bench, the latency test and a synthesis of the top alone with the stand-in
partition views; the tile was not placed again.

Fabric output
-------------

tile-04 at placement, slow corner, 5% derates, ideal clocks::

  u_drain_merge.fab_out_data[31] to port fab_out_data[31]   -117.5   output register held away from the port by the drain ready

``fab_out_ready`` decided in the same cycle whether the drain merge popped a
drain skid, so it reached the skid counters, the sum counter and the drain
ready registers. Placement kept the output registers beside the skids, far
from the west-edge port, and holding them at the port instead made
``fab_out_ready`` the worst input (tile-02, -159.4 ps).

The output register of the drain merge now feeds a port stage: the port
registers that drive ``fab_out_valid``, ``fab_out_data`` and ``fab_out_color``,
and a spare entry for the one sum that can arrive in the cycle after the port
is held. ``fab_out_ready`` enables only these registers. The drain side moves a
sum on ``port_ready``, a flop of its own that is always the inverse of
``spare_valid``, so the wire from the port to the drain logic runs from
register to register in a whole cycle. With ``fab_out_ready`` held high the
port takes one sum per cycle, and the sums leave in the order in which they
were popped. ``fab_out_valid`` is still ``port_valid`` and the synchronized
core reset. The drain now ends when the output register, the port and the
spare entry are all empty, one cycle later than before, which moves
``macs_per_cycle_vector`` from 42.525 to 42.521. Sums reach the port one cycle
later.

The port stage's registers are ``u_drain_merge`` ``fab_out_data``,
``fab_out_color``, ``spare_data``, ``spare_color``, ``port_valid``,
``spare_valid`` and ``port_ready``, for a region by the fabric ports.

Register bus
------------

tile-04::

  u_bridge_core.access_wdata[4] to u_part_2                  -107.6   register bus from the south strip to the north-west partition's pins

Each partition now has a register stage on its register bus both ways, in
the generate block ``reg_link[0]`` to ``reg_link[3]`` of ``spmm_tile``
(``req``, ``we``, ``addr`` and ``wdata`` toward the partition, ``ack`` and
``rdata`` back), so that a floorplan region can hold each block beside its
partition's control pins. The response was as long as the request: the
partition's ``reg_ack`` and ``reg_rdata`` went to the bridge's completion mux
in the south strip in the same cycle.

The register protocol allows one access at a time, so the stages add two core
cycles to an access and change nothing else. Counted from the RTL for an
access with the core idle, the request flop of the config half goes high on
the first ``cfg_clk`` edge and the synchronized request reaches the core
within 1.8 ns. The core acknowledge follows 9 core cycles later for a header or
value access (7 before) and at most 18 for an accumulator, whose
slot waits for at most four bundles (16 before). That is 10.0 ns and 18.2 ns.
The acknowledge then takes at most three ``cfg_clk`` edges through its
synchronizer and ``cfg_ack``'s register, which gives at most 6 and 7
``cfg_clk`` cycles against the bounds of 8 and 10. The tile registers and the
directory have no link and are unchanged. The bench measured the same
slowest responses as before, 6 cycles and 7 for an accumulator.

Arbitration loop
----------------

tile-05 on global-route wires::

  u_crossbar.u_source_*.request to u_crossbar.u_source_*.request   -93.1   arbitration across the crossing

A destination's grant has to reach the source skid in the cycle in which it is
given, so that the skid can show its next bundle in the following cycle. That
round trip across the crossing is the loop. No change found keeps all three
requirements:

* A registered grant leaves the granted bundle at the head of its skid for one
  more cycle. Masking it there loses the cycle in which the next bundle could
  go, and in rotating owner order every source changes destination with every
  bundle, so each source would send every other cycle and the tile would fall
  to 32 MACs per cycle.
* Showing the second entry of each skid as well doubles the 1,056 bus wires
  through the mouths, which already carry 114% to 170% of their tracks
  (tile-01).
* Queues at the destinations would make the loop local, but they move the
  edge 2 register from the source's corner to the destination's, and with
  credits across the crossing they need 16 queues of three or more entries,
  about 12,000 flops more.

The loop is unchanged. The latency test still gives seven cycles for every
pair.

Results
-------

Synthesis of the top alone with the stand-in partition views, the flow's
script and constraints, build mode; wires by fan-out, no placement and no
repair. Before is the RTL at the commit before this one.

========================================== ============== ==============
Figure                                     before         after
========================================== ============== ==============
own cells                                  16,886         17,799
own cell area                              2,426.4 um2    2,576.1 um2
registers                                  4,247          4,648
worst end from ``fab_out_ready``           -36.7 ps,      +54.4 ps,
                                           drain ready    port register
worst end into a partition's register pins +605.8 ps,     +722.9 ps,
                                           ``access_*``   ``reg_link``
worst setup slack                          -123.2 ps      -28.0 ps
total negative slack                       -2.69 ns       -0.32 ns
``macs_per_cycle``                         64.000         64.000
``macs_per_cycle_vector``                  42.525         42.521
slowest register response                  6, 7           6, 7
latency, all 16 pairs                      7              7
========================================== ============== ==============

The 401 new registers are 324 in the links and 77 in the port stage. The worst
ends of both runs lie in ``fabric_in``, ``directory`` and ``tile_regs``,
which this change does not touch, so the change in worst and total slack is
synthesis's own variation and no gain of this change. A synthesis estimate
sees no distance, so it cannot show the placed paths; the next tile placement
will.

The bench passes all 11 runs of ``signoff run signoff/spmm_tile.toml --only
lock,design,bench``, with ``macs_per_cycle`` 64 and one bundle per cycle with
two and with three sources. Verilator's lint with ``-Wall`` gives the same 11
warnings as before, none in the changed lines. Three faults were seen to fail
the bench: the port taking the output register in place of the spare entry
fails the ``drain`` run on sum 158 of vector 0, ``port_ready`` held high fails
it on sum 144, and the links' acknowledge without its register fails
``regmap`` and ``regs`` on wrong read data.

Open
----

* The floorplan has no region for ``reg_link`` or the port stage yet, and
  until it has one the placer may put them anywhere.
* ``port_ready`` and ``spare_valid`` are complementary from reset on. The
  flow's synthesis keeps both, but a synthesis that merges them would bring
  back the load of the port's muxes on the wire to the drain side.
* Not run: the four-state reset simulation, coverage, mutants, gate
  simulation, equivalence and placement.
