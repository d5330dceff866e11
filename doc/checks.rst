Project checks
==============

The sign-off command does not measure four of the design's targets: the scan
shift through every chain, the control outputs after a four-state reset, the
Vt mix and flat timing of the tile across both levels. Each of them has a make
target of its own in ``scripts/checks.mk``, which prints one verdict line and
exits with a non-zero status on a failure. A check that cannot run, because a
tool, a netlist, a parasitics file or a line of its own output is missing,
fails in the same way. The targets write into ``build/checks/``.

=================== =========================================== ==========================================
Target              Holds                                       Runs on
=================== =========================================== ==========================================
``check-scan``      every flop on a chain, and each chain       the stitched netlist of ``LEVEL``
                    shifting in exactly its length in cycles
``check-xreset``    no control output unknown after reset       the tile's RTL, and the RTL with the
                                                                partition's netlist
``check-vt``        SLVT at most 32% of the cells               the netlist or DEF of ``LEVEL``
``flat-timing``     no negative setup or hold slack, flat,      both levels' netlists and parasitics
                    in both modes at both corners, and a table
                    of slack by partition port group
``budget-table``    both sides of every partition port group,   the flat timing's tables of ``func`` and
                    in all four placements, and every scan      the partition's ``spmm_part_budgets.tcl``
                    link between partitions inside its share
``tile-drop``       static drop at most 1.5% of the supply on   the routed tile, with the power of its
                    VDD and VSS, the partitions' current over   sign-off run (``flow/tile.mk``)
                    their supply pins
=================== =========================================== ==========================================

The tile's checks judge the ECO'd tile of release 1.4,
``build/spmm_tile_eco``, and its sign-off run ``spmm_tile_eco``, and
``check-xreset`` and the latency test read the patched copy's RTL
(``build/spmm_tile_eco/src/rtl``). ``make eco-drop`` is ``tile-drop`` on the
ECO'd tile, and ``make released-check`` holds the ECO's start to run
tile-16's DEF (``flow/tile_eco.mk``). ``tile-drop`` and ``tile-check`` still
judge the released tile of release 1.3 when named.

``tile-drop`` stands in for the sign-off's drop check at the partitions' pins,
where that check injects each partition's current at the midpoints of its
supply pins on its centre line, 74% of it taking the two middle M7 straps (run
tile-14). It gives every instance of the top the power of the tile's sign-off
run of the same layout, each directory memory the specification's 8 mW on top
of it as the sign-off does, and each partition the power that its own sign-off
run recorded in ``runs/signoff.csv``, spread by the analysis over its supply
pins. The grid is fed at the M9 bump sites alone, since the specification
has no supply at the strap ends that the grid generator leaves on the die's
edge, where the sign-off's check also feeds it. It fails when the power report names an instance that the layout lacks
or lists a different number of instances.

``LEVEL`` is ``spmm_part`` (the default) or ``spmm_tile``. Each level's
netlist is ``final.v`` once the routed database exists and ``place.v`` until
then, and ``NETLIST=FILE`` replaces it. For the tile the partition's netlist is
read as well, because the tile's netlist holds the partition as four instances.

Scan shift
----------

``scripts/scan_chains.py`` reads the structural Verilog and traces each chain
backwards from every serial input, through buffers and inverters, to the flop
output, scan input or partition scan output that drives it. A chain runs from
``scan_in[k]`` and must end at ``scan_out[k]``. Inside the tile a chain passes
through the partition's chain of the same number in each of the four
instances, so its length there is the sum of both levels. Every inverter and
every SDFH flop, whose only output is ``QN``, inverts the shifted bit, and the
parity of their count is the inversion that ``scan_out[k]`` shows. A flop is
any cell named ``DFF*``, ``SDF*``, ``DHL*`` or ``DLL*``. The trace fails when a
flop has no serial input or is fed from a constant or from logic, when a chain
stops or branches, or when it ends at another output.

The simulator then runs ``scripts/scan_shift_tb.sv`` on the netlist with the
kit's cell models and the memory models of ``sim/macros``, in four states and
without cell timing. The kit models only the regular Vt cells, so renamed
copies of them for the LVT and SLVT cells are written into ``build/checks`` at
run time. ``scan_en`` is held at 1, both clocks run at 10 ns and every other
input is held at 0. Each chain shifts a walking one followed by an alternating
pattern, each eight bits longer than the longest chain, and the bench compares
``scan_out[k]`` in every cycle against the bit that entered ``LENGTH[k]``
cycles earlier. The walking one must appear exactly once, so a chain that is
one flop longer or shorter than traced fails, and so does a flop whose scan
enable does not select its serial input.

Reset
-----

``scripts/xreset_tb.sv`` starts every register and every memory word unknown.
It holds both resets low for six cfg_clk cycles (30 ns) with ``clk`` at 909 ps
and ``cfg_clk`` at 5 ns, and every other input at 0, ``scan_en`` included. The
control outputs are sampled at every falling edge of their clock from the
fourth cfg_clk edge after the reset pins fall, by which time both synchronized
resets are asserted, until 400 core cycles after the release:

* of the tile: ``fab_in_ready``, ``fab_out_valid`` and ``cfg_ack``,
* of each partition: ``act_credit``, ``prod_valid``, ``acc_slot_req``,
  ``drain_valid``, ``drain_idle`` and ``reg_ack``.

The check fails on any unknown sample. It also fails unless ``fab_in_ready``
rises and all four ``drain_idle`` outputs are high at the end, which shows that
the run passed the accumulator clear. The data outputs are not judged.
``check-xreset`` runs the bench twice, once on the RTL and once with
``rtl/spmm_part.sv`` replaced by the partition's netlist and the kit's cell
models. There ``NETLIST=FILE`` names the partition's netlist.

Vt mix
------

``scripts/vt_mix.py`` counts every instance of a kit standard cell by its
suffix (``_R``, ``_L``, ``_SL``) in a Verilog netlist or in the ``COMPONENTS``
section of a DEF. Tap, fill and decap cells (``TAPCELL*``, ``FILLER*``,
``DECAP*``) are always left out, because they have no logic and appear in
some netlists and not in others. Tie cells, clock gates, flops and buffers are
counted, and macros are not. A cell that is neither a kit cell, a kit macro
nor a module of the netlists read fails the check, and so does a DEF whose
component count disagrees with its header. For the tile the check counts the
top's own cells and the whole tile with four copies of the partition, and
both must be at most 32%.

The floorplan check of the partition flow counts only cells of type ``CORE``,
so it leaves out the tie cells. On ``build/spmm_part/place.v`` that gives
1,881 SLVT of 18,248 cells, against 1,881 of 18,776 here.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the layout tool on 4 threads, one session
for each mode (``func``, ``shift``) and corner (``SS``, ``FF``). It reads the
corner's standard-cell Liberty and the memories' typical Liberty, the
partition's and the tile's netlists, and links the tile with its hierarchy
kept, from Liberty alone. Copies of the netlists without tap, fill and decap
cells are read, because those cells have no Liberty view. The run stops if the
tile lacks any of ``u_part_0`` to ``u_part_3``. The tile's parasitics are read
for the top, and the partition's under each of the four instances with
``read_spef -path``. The constraints are ``constraints/spmm_tile.sdc`` with
``SIGNOFF_MODE`` set to the mode, read after the clock tree is declared built,
so that every clock is propagated. They give the port drivers, the 5% derates
and the doubled derate of the directory memories. The script adds the doubled
derate of the partition's memories, which only the partition's own
constraints give. It leaves out the paths from and to the tile's own ports:
the tile's sign-off judges them against the mean clock arrival at the tile's
registers, as its constraints define the port budgets, and in the flat view
that mean also counts the partitions' registers, whose clock arrives later
(run tile-10). Every path between registers is judged, within each level and
across the partitions' edges. Each run takes about 15 s on the
placed tile, and the whole target about a minute.

The parasitics come from each level's sign-off run, in
``build/signoff/NAME/parasitics/CORNER.spef``, together with that run's
``layout/final.v``, whose names the file follows. The kit has one set of
extraction rules, so both corners read the same parasitics. ``TILE_SPEF_SS``,
``TILE_SPEF_FF``, ``PART_SPEF_SS`` and ``PART_SPEF_FF`` name other files.
Where a level has no sign-off run, the flow's netlist of that level is read and
its wires stay unannotated. The run then says so, and goes on to print its
figures, although the timer would otherwise stop at the nets across the
partitions' edges that are annotated on one side only.

A net that crosses a partition's edge is annotated in two parts, inside the
partition from the partition's file and outside from the tile's, and the timer
joins them at the partition's pin. Each run counts, for the top and for each
instance, the drivers whose nets have loads and no parasitics, or parasitics on
part of the net only. The loads are those of the whole net across the edges,
output ports included, so that drivers of unused outputs are not counted. The
timer's annotation report judges partial parasitics only among the nets of the
file read last, and counts every other annotated net as whole. On the tile, a
net missing from the tile's file at the edge of ``u_part_0`` was not seen after
``u_part_1`` had been read. Each file is therefore read a second time, and the
partial drivers are collected after each of these reads.

Each run also writes ``ports_MODE_CORNER.rpt``, the worst setup and the worst
hold path through each port group of each of ``u_part_0`` to ``u_part_3``,
found with ``find_timing_paths -through`` the group's pins. Every pin of an
instance but ``clk`` and ``scan_en`` must belong to a group, or the run stops.

============== ===================================================================
Group          Partition ports
============== ===================================================================
activation     ``act_valid``, ``act_value``, ``act_hdr_start``, ``act_hdr_count``,
               ``act_val_offset``
act_credit     ``act_credit``
product        ``prod_valid``, ``prod_cblk``, ``prod_data``
prod_ready     ``prod_ready``
bundle         ``acc_valid``, ``acc_cblk``, ``acc_data``, ``acc_slot``
acc_slot_req   ``acc_slot_req``
drain_start    ``drain_start``
drain          ``drain_valid``, ``drain_data``, ``drain_idle``
drain_ready    ``drain_ready``
register_in    ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
register_out   ``reg_ack``, ``reg_rdata``
rst_n          ``rst_n``
scan_in        ``scan_in``
scan_out       ``scan_out``
============== ===================================================================

A row gives the side, the instance, the group, its direction and pin count,
the slack, the edge time and the path's start and end point. The edge time,
given on setup rows only, is the path's arrival at the partition's edge less
the mean late clock arrival at the instance's registers, which the log prints.
The arrival is taken at the first cell pin inside the instance for an input
and at the last one for an output. A group without a path between registers
reads ``port`` where every start point of its inputs, or every end point of
its outputs, is a port of the tile, whose paths are left out, and ``none``
otherwise. The table ends with a line that gives its row count. The port
tables of run tile-10 are compared with the partition's budgets in *Timing
budgets*, section Flat timing.

``scripts/flat_timing.py`` prints one line for each mode and corner with the
worst (WNS) and total (TNS) negative slack of setup and hold and the counts of
unannotated and partial drivers, and a second line with the least setup and
hold slack over the port groups. It passes only when

* all four runs ended and each reported a setup and a hold path,
* the tile's parasitics and the partition's were read, the partition's under
  every instance,
* no driver with loads lacks parasitics in whole or in part,
* neither level's parasitics file is older than the ``final.def`` from which
  its sign-off run extracts it,
* setup and hold slack are at least 0 in every run,
* every run wrote its port table whole, with its title, header, all 112 rows
  and the closing line, and every row parsed,
* no port group reads ``none``.

The worst paths and the port tables of each run are written to
``build/checks/flat_timing/``, or to ``DIR/flat_timing/`` with
``CHECK_DIR=DIR``.

The tile's constraints hold no multicycle path and no false path within one
clock, so no exception needs a proof here. The timing of the memories rests
on their typical-only Liberty, so every slack on a path through a memory is an
estimate. The age of the parasitics is judged by file times only, so a layout
copied without its times can pass that condition with parasitics of an older
layout.

Port budgets
------------

``scripts/budget_table.py`` reads the port tables of ``func`` at SS and FF
and the scan link table that ``flat-timing`` writes, and the budgets that the
partition's abstract stage writes with its views. The top's share of each
port group is that of its ports in the budgets, and the run stops if the
ports of one group have different shares. For an input the top's side of the
worst setup path is the top's share less the path's edge time and the
partition keeps the rest of the slack; for an output the partition's side is
its share less the 30 ps of uncertainty less the edge time and the top keeps
the rest. Each side's least margin over the four placements goes into the
table of *Timing budgets*, section Flat timing, together with the worst
setup and hold slack of every group and placement.

A scan link from ``scan_out[k]`` of one partition to ``scan_in[k]`` of the
next has no register of the top between them, so ``flat-timing`` also times
the worst path through each link and writes both of its edge times, each
counted from its own partition's mean clock arrival. The link's share is the
input's top share less the output's arrival budget (the partition's share
less the uncertainty), its time is the difference of the two edge times, and
its margin is the share less the time. The target writes the table to
``build/checks/flat_timing/budgets.rst`` and fails on any negative margin, on
a missing report or group, and on a line it cannot parse.

Seen to fail
------------

Each check was run on inputs with one fault, most of them edited copies under
``build/checks/faults/``, and each run ended with a non-zero status.

================== ============================================ =================================================
Check              Input                                        Verdict
================== ============================================ =================================================
``check-scan``     ``place.v`` with the scan enable of one flop ``chain 2 of 959 flops: 485 mismatches of 1936
                   of chain 2 tied to 0                         bits, the walking one seen 0 times``
``check-scan``     ``place.v`` with the serial input of the     ``36 other faults, the first:
                   same flop tied to 0                          bundle_data[100]$_DFF_P_ takes its serial input
                                                                from constant const0``
``check-scan``     the tile's ``place.v``, not yet stitched     ``4247 flops without a serial input and 1 other
                                                                fault``
``check-scan``     a netlist that does not exist                ``netlist ... is missing``
``check-scan``     the simulator named wrongly                  ``no result for chain 0, the simulation ended
                                                                with status 127``
``check-xreset``   the RTL with the reset of ``prod_valid``     ``RTL: 430 of 3371 samples unknown``, with
                   removed in ``prod_out.sv``                   ``prod_valid is xxxx at 18.200 ns``
``check-xreset``   ``place.v`` with the data input of           ``netlist: 741 of 3371 samples unknown``
                   ``u_prod_out.prod_valid`` left open
``check-xreset``   the simulator named wrongly                  ``the RTL run did not finish (status 127)``
``check-vt``       ``place.v`` with every second RVT cell       ``SLVT 8785 of 18776 (46.8%)``
                   made SLVT
``check-vt``       ``place.def`` with the component count       ``declares 121824 components and lists 21824``
                   raised
``check-vt``       ``place.v`` with a cell of an unknown name   ``cell INVx1_UNKNOWN is neither a kit cell, a kit
                                                                macro nor a module``
``tile-check``     the routed ``final.def`` with an M2 wire     ``keepout_routing: FAIL, signal metal inside:
                   added to net ``_0001_`` inside the keep-out  _0001_``
``flat-timing``    the placed tile without parasitics, with the ``the tile's wires are unannotated, for want of
                   partition's                                  its parasitics``
``flat-timing``    the tile's netlist with ``u_part_2`` removed every run stops at the link, on 338 undriven nets
``flat-timing``    the same netlist with ``u_part_2`` renamed   ``the tile has no instance u_part_2``
``flat-timing``    ``PART_SPEF_SS`` and ``PART_SPEF_FF`` naming every run stops, as the file cannot be read
                   a file that does not exist
``flat-timing``    ``PART_SPEF_SS`` and ``PART_SPEF_FF`` empty  ``the wires of u_part_0, u_part_1, u_part_2,
                                                                u_part_3 are unannotated, for want of the
                                                                partition's parasitics``
``flat-timing``    the tile's parasitics estimated from the     ``loaded nets without parasitics or with them in
                   placement, without the top's part of         part``, with 1 partial driver in ``u_part_0`` and
                   ``u_part_0/act_credit`` and without one net  1 unannotated driver in the top
                   of the top
``flat-timing``    the partition's sign-off parasitics, with    ``the parasitics of spmm_part (...) are older
                   its ``final.def`` rebuilt since              than its layout``
``flat-timing``    the whole estimated parasitics of the tile   ``negative slack in func SS, func FF, shift SS,
                                                                shift FF``, with no unannotated or partial driver
``flat-timing``    the port table of ``func`` at SS cut after   ``func SS has a port table ports_func_SS.rpt cut
                   5,000 bytes, within a row                    short or without its closing line``
``flat-timing``    the port table of ``shift`` at FF removed    ``shift FF has no port table ports_shift_FF.rpt``
``flat-timing``    one slack of that table written ``1O2.1``    ``func SS has an unparsed line 19 in
                                                                ports_func_SS.rpt``
``flat-timing``    the row of ``drain_start`` of ``u_part_2``   ``no path between registers through u_part_2
                   set to ``none``                              drain_start (func SS setup)``
``flat-timing``    the script with the group ``act_credit``     the run stops, ``u_part_0/act_credit is in no
                   left out                                     port group``
``budget-table``   the flat timing of release 1.0's layouts     ``FAIL, 6 overruns``: ``acc_slot_req`` (the top
                   (runs part-12 and tile-14), its links timed  by 69.5 ps), the drain (7.9 ps) and the four
                   again with the link table                    chains of the link from ``u_part_1`` to
                                                                ``u_part_2`` (11.7 to 74.9 ps)
``budget-table``   a port table with a row cut after its group  exit status 2, ``unparsed line``
                   (``tests/test_budget_table.py``)
``budget-table``   the link table removed (same test)           exit status 1, the file is missing
``released-check`` the released DEF with one space added to its  exit status 1, ``final.def: FAILED``
                   first line
``test_latency``   ``LATENCY_RTL`` naming a folder without RTL  ``FAILED (errors=1)``, no RTL in the folder
================== ============================================ =================================================

The tile's estimated parasitics were written from its placed DEF only to test
the script, and the tile's clock is one unbuffered net there. They and their
slacks are no result of the design. Before each file was read a second time,
the partial net at the edge of ``u_part_0`` went unseen.
The faulty netlists and parasitics are kept under
``build/checks/faults/flat_timing/``. The faulty port tables are edited
copies of a run on the sign-off outputs of runs part-11 and tile-10, kept
under ``build/checks-budgets/faults/flat_timing_ports/``.

Latest results
--------------

The checks ran at ``5471138`` in the build of run eco-02, on the routed
partition of run part-13 and the ECO'd tile of run eco-02, each after its
sign-off. Flat timing, the budget table and the drop ran on the sign-off
outputs of that run. The netlists are named with the first twelve digits of
their SHA-256.

================ ================================================== ==========================================
Check            Netlist                                            Result
================ ================================================== ==========================================
``check-scan``   ``build/spmm_part/final.v`` (``cf7934b86d64``)     pass, 4 chains of 959, 960, 959 and 960
                                                                    flops
``check-scan``   ``build/spmm_tile_eco/final.v`` (``eff1834915dc``) pass, 5 chains of 5,120, 5,124, 5,120,
                 with the partition's ``final.v``                   5,124 and 93 flops
``check-xreset`` the patched RTL, and with                          pass, 3,371 samples in each run
                 ``build/spmm_part/final.v``
``check-vt``     ``build/spmm_part/final.v``                        pass, SLVT 2,378 of 21,493 cells (11.1%)
``check-vt``     ``build/spmm_tile_eco/final.v`` with the           pass, SLVT 1,952 of the top's 32,835 cells
                 partition's ``final.v``                            (5.9%) and 11,464 of the tile's 118,807
                                                                    (9.6%)
floorplan        ``checks/floorplan_tile.tcl`` on the routed        pass, every check, the crossbar's 13,123
                 ``build/spmm_tile_eco/final.def``                  cells in the north strip
``flat-timing``  the sign-off netlists of both levels               pass, setup +44.8 ps at SS and hold +7.3 ps
                 (``c6fa1dfe3150``, ``affdf76fd793``) and their     at FF in ``func``, +658.3 ps and +7.3 ps in
                 parasitics                                         ``shift``, no driver without parasitics
``budget-table`` the flat timing's tables of ``func`` and the       pass, every group and scan link inside its
                 partition's budgets                                share on both sides; 25.1 ps on the scan
                                                                    link ``u_part_1`` to ``u_part_2``
``eco-drop``     ``build/spmm_tile_eco/final.odb`` with the power   pass, fed at the bump sites: 9.4 mV
                 of its sign-off run                                (1.35%) on VDD at ``clkleaf_south_arm_22``,
                                                                    8.4 mV (1.20%) on VSS at
                                                                    ``clkleaf_strip_east_55``
``test_latency`` the patched RTL                                    pass, 7 cycles for all 16 pairs
================ ================================================== ==========================================

``make released-check`` passed on the ECO's start, the DEF of run tile-16.
Run tile-16 ran the same checks at ``654ed1f`` on the released tile of
release 1.3 (``9b3d87b2ec4b``), with the same chains, flat timing, budget
table and drop, and SLVT in 1,952 of the top's 32,829 cells.

Run signoff-08, from a clean checkout of ``7577618``, ran the same checks on
the ECO'd tile of release 1.2 (run eco-01): 5 chains of 5,143, 5,114, 5,109,
5,114 and 93 flops, SLVT 5.6% of the top's 33,016 cells, flat timing
+33.5 ps and +5.4 ps, and ``make eco-drop``, 1.22% and 1.49%.

Run signoff-06, from a clean checkout of ``557bb81``, ran the same checks on
the released tile of run tile-15 (``4e0d1c46d3c6``): 5 chains of 5,109,
5,114, 5,109, 5,114 and 93 flops, SLVT 5.5% of the top's 32,775 cells, flat
timing +40.2 ps and +5.4 ps, and the drop of ``make tile-drop``, 1.22% and
1.49%.

Flat timing leaves the tile's own ports to the tile's sign-off, which judges
them with their budgets. On the tile of run tile-13, step g, the drop check
failed with 13.3 mV (1.90%) on VSS at the two buffers that clock the
directory memories, and on the tile of run tile-12 with 11.1 mV (1.59%) on
VSS at ``clkleaf_south_arm_4``.

On the tile of run tile-10 flat timing passed with setup +39.4 ps and hold
+2.2 ps, and the drop check failed with 25.7 mV (3.68%) at ``u_part_0``. The
drop check also failed, as it must, on a power report of another layout
(``FILLER_0_3368 of the power report is not in this layout``) and on one with
an instance added (``u_bogus``).

At ``990e9e4`` flat timing failed on the sign-off outputs of run tile-08
(``06952a2f748a``, ``46aca60259ce``), whose route was kept after the detailed
route's first pass with 1,325 nets open. The timer stopped at 34 loads of 21
nets that no resistor joined to their drivers, and printed no figure. It
stopped at the same loads with each parasitics file read once, so the second
reading did not cause it.

Flat timing ran earlier at ``56a6bae`` on the placed tile without a clock tree
and with the partition's parasitics alone. Those slacks came from clocks of
about 8.4 ns of slew and were no figures of the design.
