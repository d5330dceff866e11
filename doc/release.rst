Releases
========

Release 1.4
-----------

Release 1.4 is the partition of run part-13, byte for byte, and the tile of
release 1.3 (run tile-16) with one mend made as a functional ECO on its routed
database (run eco-02, *Functional ECO: the replay flag*). ``ID`` still reads
version 2. Power, drop and every slack through a memory rest on the memories'
typical-only views and are estimates.

* A directory write that the register port replays after a core reset is
  performed with the data of its request even when a config reset withdraws
  the request as the core half starts the write: the entry then holds the new
  data with the ``DIR_HIGH`` from before the core reset, or keeps its old
  contents (the interface specification, section Resets). On release 1.3 such
  a write could store the new data with bits 38:32 at 0. The core half's
  replay flag now falls only when the sequence is back in IDLE with the
  request low (``eco/replay_rtl.patch``, ``38aae61``); the bench's test is
  ``eco/replay_bench.patch`` (``5f54e33``).
* The released sources stay those of release 1.3. Make applies the patches to
  a copy, synthesizes it and runs the ECO stage on the released tile, whose
  DEF it first holds to run tile-16's. The stage adds the 7 cells of the
  flag's new cone, sweeps 1 cell of the old one and reroutes 19 nets; ports,
  pins, pin order, outline and every other cell stay as they were.
* The interface specification also says at which edge ``fab_in_ready`` is
  first high after a core reset, when the tile takes a request, and that a
  request raised during a core reset may be taken during it or after the
  clear; two of its tables render as written (``1d1229d``).

Release 1.2's ECO stays in the tree outside the build and CI and runs at
``49bd370``.

What is signed off
~~~~~~~~~~~~~~~~~~

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes, on its
  DEF of run part-13.
* The ECO'd tile is **not** signed off. Its sign-off ends ``SIGNOFF OPEN
  spmm_tile_eco`` with 29 checks passed and only the drop check open, on its
  ``tool:`` row (run signoff-10). Run eco-02's sign-off of the same layout
  ended ``SIGNOFF FAIL`` on that check alone, because it read the pending
  list before the ECO'd tile's row was back in it.
* The hand-off's pin order is that of release 1.3.
* A clean clone of ``5471138`` rebuilt the partition, the released tile and
  the ECO'd tile with the same DEFs and GDS byte for byte, and ``make
  signoff`` there failed no step of seventeen (run signoff-10). Under the
  release bars the partition passes and the ECO'd tile fails on the drop
  check alone (run release-1.4).

Figures
~~~~~~~

========================================= ================= ====================== ================
Figure                                    Limit             Measured               Run
========================================= ================= ====================== ================
setup at SS, partition                    0 ps              +45.5 ps               part-13
hold at FF, partition                     0 ps              +8.7 ps                part-13
setup at SS, tile (``func``)              0 ps              +45.4 ps               eco-02
hold at FF, tile                          0 ps              +7.3 ps                eco-02
setup at SS, tile (``shift``)             0 ps              +664.7 ps              eco-02
flat timing across both levels            0 ps              +44.8 ps, +7.3 ps      eco-02
partition port budgets, both sides        0 ps              every group and link   eco-02
                                                            inside its share,
                                                            25.1 ps (scan link)
slew at SS, tile                          320 ps            0 over, worst 319.4 ps eco-02
clock slew at TT; port skew, tile         60 ps; 45.45 ps   50.2 ps; 40.2 ps       eco-02
static drop, partition                    1.0%              0.67%                  part-13
static drop, top's own cells              1.5%              1.35%, 1.20%           eco-02
                                                            (``make eco-drop``)
static drop, the sign-off's check, tile   1.5%              **4.65%** (``tool:``)  eco-02
DRC, LVS, routing, tile                   clean             clean                  eco-02
power, tile, sustained workload at TT     none              468.0 mW               eco-02
ECO: cells added, removed, moved          7 to 12, 2, 1     7, 1, 0                eco-02
ECO: nets rerouted                        32                19                     eco-02
========================================= ================= ====================== ================

Release 1.3
-----------

Release 1.3 keeps the partition of run part-13, byte for byte, and lays the
tile out anew (run tile-16) from sources that hold release 1.2's
``STALL_COUNT`` and three changes. ``ID`` still reads version 2. Power, drop
and every slack through a memory rest on the memories' typical-only views and
are estimates.

* A directory write that the register port replays after a core reset stores
  the ``DIR_HIGH`` from before the reset (the interface specification,
  section Resets). A core reset still clears ``DIR_HIGH``. On release 1.2 such
  a write stored 0 in entry bits 38:32 when the reset came within about two
  ``cfg_clk`` cycles of the request (``5449d87``, the bench's test in
  ``c3042e9``).
* ``shift`` times ``scan_en`` to every scan enable, with 2.5 ns for the tile's
  pin and the scan inputs' share for the partition's, where both modes had
  held it by case analysis (``df4d22a``, ``4f2c799``).
* The tile's clock tree and route stages repair setup to 20 ps, as the
  partition and the ECO stage's rounds do (``95b6676``).

The new layout needed four changes of the tile's flow, each with its cause in
run tile-16: the route stage repairs setup by sizing and threshold swaps alone
(``e85738c``), the ECO stage runs up to six rounds (``45c5ea0``) and hangs a
register far from its clock leaf on the nearest leaf (``d488cbf``), and the
reset crossing is declared in ``shift`` too (``654ed1f``). Release 1.2's
functional ECO stays in the tree outside the build and CI and runs at
``49bd370``.

What is signed off
~~~~~~~~~~~~~~~~~~

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes, on its
  DEF of run part-13 with the new constraints.
* The tile is **not** signed off. Its sign-off ends ``SIGNOFF OPEN spmm_tile``
  with 28 checks passed and only the drop check open, on its ``tool:`` row.
* The new layout moved 151 of the tile's 178 pins by up to 18 um along their
  edges, on the same edges and layers. The hand-off's pin order is the new
  one.
* A clean clone of ``81ca1db`` rebuilt both layouts with the same DEFs and GDS
  byte for byte, and ``make signoff`` there failed no step of seventeen
  (run signoff-09). The release bars were not run on this release.

Figures
~~~~~~~

========================================= ================= ====================== ================
Figure                                    Limit             Measured               Run
========================================= ================= ====================== ================
setup at SS, partition                    0 ps              +45.5 ps               part-13
hold at FF, partition                     0 ps              +8.7 ps                part-13
setup at SS, tile (``func``)              0 ps              +45.4 ps               tile-16
hold at FF, tile                          0 ps              +7.3 ps                tile-16
``scan_en`` in ``shift``, tile; partition 0 ps              +5.05 ns; +3.63 ns     tile-16
flat timing across both levels            0 ps              +44.8 ps, +7.3 ps      tile-16
partition port budgets, both sides        0 ps              every group and link   tile-16
                                                            inside its share,
                                                            25.1 ps (scan link)
slew at SS, tile                          320 ps            0 over, worst 319.4 ps tile-16
clock slew at TT; port skew, tile         60 ps; 45.45 ps   50.2 ps; 40.2 ps       tile-16
static drop, partition                    1.0%              0.67%                  part-13
static drop, top's own cells              1.5%              1.35%, 1.20%           tile-16
                                                            (``make tile-drop``)
static drop, the sign-off's check, tile   1.5%              **4.65%** (``tool:``)  tile-16
DRC, LVS, routing, tile                   clean             clean                  tile-16
power, tile, sustained workload at TT     none              468.0 mW               tile-16
========================================= ================= ====================== ================

Release 1.2
-----------

Release 1.2 adds the register ``STALL_COUNT`` at 0x00007 and version 2 of
``ID`` (the interface specification, section Register map) to the tile of
release 1.1, as a functional ECO on its routed database (*Functional ECO:
STALL_COUNT*). The partition is that of run part-13, byte for byte. The
ECO'd tile is that of run eco-01, as commit ``92af531`` and every later
commit of the release build it: ``make signoff`` first rebuilds the released
tile, whose DEF it checks against run tile-15's, then the ECO. Power, drop and every slack through a memory rest on
the memories' typical-only views and are estimates.

The change (commits ``bdf806b`` to ``92af531``):

* The specification gains ``STALL_COUNT`` and the new ``ID``, and says which
  edge a read during stalls samples and that a core reset and its clear are
  never counted.
* Patches in ``eco/`` change the RTL (``tile_regs``: the counter, a register
  of the stalled edge, its read select and ``ID``), the model, the case
  generator, the cases and the bench. The released sources stay as they are,
  and make applies the patches to a copy.
* The ECO stage (``flow/tile/functional_eco.tcl``) brings in the fan-in cones
  of the 32 changed and 34 new registers from the copy's synthesis, sweeps
  the released cone that they replace, places only the new cells, stitches
  the new scan flops into chain 0 and runs the repair stage's rounds, whose
  procedures now stand in files of their own.
* Every GDS is the same bytes from the same inputs, and is rebuilt, with what
  depends on it, only when its inputs' content changes (``5a28c84``).

ECO figures against their targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ================== =========
Figure              Goal               eco-01
=================== ================== =========
``cells_added``     362 to 612         366
``cells_removed``   at most 175        125
``cells_moved``     at most 34         0
``nets_rerouted``   at most 1,400      921
=================== ================== =========

The frozen check keeps ports, pin shapes, pin order, outline and placement
from the released tile, with the 125 swept cells under ``except``.

What is signed off
~~~~~~~~~~~~~~~~~~

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes.
* The ECO'd tile is **not** signed off, as release 1.1's tile was not. Its
  sign-off ends ``SIGNOFF OPEN spmm_tile_eco`` with 29 checks passed and only
  the drop check open, on its ``tool:`` row. Every other check that release
  1.1's tile passed passes on the ECO'd tile, and so do equivalence against
  the patched copy's synthesis, frozen and the goals.

Figures
~~~~~~~

========================================= ================= ====================== ================
Figure                                    Limit             Measured               Run
========================================= ================= ====================== ================
setup at SS, partition                    0 ps              +45.5 ps               part-13
hold at FF, partition                     0 ps              +8.7 ps                part-13
setup at SS, tile (``func``)              0 ps              +33.6 ps               eco-01
hold at FF, tile                          0 ps              +5.4 ps                eco-01
flat timing across both levels            0 ps              +33.5 ps, +5.4 ps      eco-01
partition port budgets, both sides        0 ps              every group and link   eco-01
                                                            inside its share,
                                                            21.9 ps (scan link)
slew at SS, tile                          320 ps            0 over, worst 318.7 ps eco-01
clock slew at TT; port skew, tile         60 ps; 45.45 ps   43.9 ps; 22.7 ps       eco-01
static drop, partition                    1.0%              0.67%                  part-13
static drop, top's own cells              1.5%              1.22%, 1.49%           eco-01
                                                            (``make eco-drop``)
static drop, the sign-off's check, tile   1.5%              **4.65%** (``tool:``)  eco-01
DRC, LVS, routing, tile                   clean             clean                  eco-01
power, tile, sustained workload at TT     none              468.0 mW               eco-01
sustained rate                            64 MACs/cycle     64.0                   bench
latency, all 16 pairs                     equal, at most 9  7 cycles               eco-01
========================================= ================= ====================== ================

What is open
~~~~~~~~~~~~

The drop check's ``tool:`` row (``spmm_tile_eco:ir``) and the global route's
2,132 gcell edges over the router's reserve, as in release 1.1.

Runs
~~~~

``make signoff`` from a clean checkout of ``7577618`` (run signoff-08) failed
no step: it rebuilt the partition with run part-13's DEF and the released
tile with run tile-15's, byte for byte, then the ECO with run eco-01's DEF,
ended ``SIGNOFF PASS spmm_part`` and ``SIGNOFF OPEN spmm_tile_eco`` (30
passed, open: ir), and passed every project check on the ECO'd tile and the
21 hand-off views. Under the release bars (run release-1.2) the partition
passes and the ECO'd tile fails on the drop check alone, whose pending row is
a ``tool:`` row. CI passed on a clean clone of ``7577618``.

Release 1.1
-----------

Release 1.1 is the partition ``spmm_part`` of run part-13 and the tile
``spmm_tile`` of run tile-15, as commit ``557bb81`` builds them, with the
records at the commit that carries this note. ``make signoff`` from a clean
checkout of ``557bb81`` (run signoff-06) ended with no failed step of
fifteen, rebuilt both layouts with DEFs byte for byte those of the runs of
record, passed every project check, the budget table among them, and built
the 21 hand-off views. Run signoff-07, from a clean checkout of
``c523965``, the commit of this note, gave the same results in every step.
The sign-off's
release runs (run release-1.1) were made on these layouts at ``08f56cf``. The
commits after ``557bb81`` change only records, documents and a comment. Power,
drop and every slack through a memory rest on the memories' typical-only views
and are estimates.

What changed since 1.0 (commits ``4d07f5c`` to ``08f56cf``):

* The partition port budgets hold in all four placements. The tile's ECO
  stage ends with a pass that times the partitions at their budgets and swaps
  the threshold of the top's cells, then sizes them, on every port path under
  20 ps against them (``caff969``). The scan inputs give the top 60% of the
  period, since the scan link from ``u_part_1`` to ``u_part_2`` needs more
  than the 55% shares left it (``a2eba18``, run part-13). ``make
  budget-table`` holds both sides of every port group and every scan link to
  the budgets on the flat timing (``7023061``).
* The ECO's detailed route has no wall-time limit, under which a route went
  by the clock (``3fffbe7``), and its rounds judge slew at the cells' own
  limit. The stage ends by reading slew as the sign-off does, in the open
  layout tool, and repairs each net over the limit there (``caff969``).
* The partition was re-hardened and signed off again (run part-13), and the
  tile rebuilt on it (run tile-15). The tile's register port pins on the
  south edge came out in another order; the committed pin order was written
  again.
* The documents state the drop check as its current file shows it, and name
  each release by its commits (``4d07f5c``, ``08f56cf``).

What is signed off
~~~~~~~~~~~~~~~~~~

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes, in run
  part-13, in the clean checkout's run and under the release bars.
* ``spmm_tile`` is **not** signed off. Its sign-off ends ``SIGNOFF OPEN``
  with 28 checks passed and only the drop check open, on its ``tool:`` row;
  under the release bars that check fails (``SIGNOFF FAIL``, 29 passed).

Figures
~~~~~~~

========================================= ================= ====================== ================
Figure                                    Limit             Measured               Run
========================================= ================= ====================== ================
setup at SS, partition                    0 ps              +45.5 ps               part-13
hold at FF, partition                     0 ps              +8.7 ps                part-13
setup at SS, tile (``func``)              0 ps              +40.9 ps               tile-15
hold at FF, tile                          0 ps              +5.4 ps                tile-15
flat timing across both levels            0 ps              +40.2 ps, +5.4 ps      tile-15
partition port budgets, both sides        0 ps              least 19.7 ps (top),   tile-15
                                                            47.7 ps (partition),
                                                            21.9 ps (scan link)
slew at SS, tile                          320 ps            0 over, worst 318.7 ps tile-15
clock slew at TT; port skew, tile         60 ps; 45.45 ps   43.9 ps; 22.7 ps       tile-15
static drop, partition                    1.0%              0.67%                  part-13
static drop, top's own cells              1.5%              1.22%, 1.49%           tile-15
                                                            (``make tile-drop``)
static drop, the sign-off's check, tile   1.5%              **4.65%** (``tool:``)  tile-15
DRC, LVS, routing, tile                   clean             clean                  tile-15
power, tile, sustained workload at TT     none              467.9 mW               tile-15
sustained rate                            64 MACs/cycle     64.0                   bench
latency, all 16 pairs                     equal, at most 9  7 cycles               signoff-06
outline, tile and partition               107,795, 17,361   107,794, 17,361 um2    tile-15, part-13
========================================= ================= ====================== ================

What is open
~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause:

* ``spmm_tile:ir`` (``tool:`` row): the sign-off's drop check injects each
  hardened partition's whole current at the midpoints of its supply pins on
  its centre line, from where 74% of ``u_part_0``'s reaches M7 through the two
  middle straps, and reads 4.65% at the partitions' pins, again with signoff
  1.6d. ``make tile-drop`` stands in for it and passes (1.22% on VDD, 1.49%
  on VSS).
* ``global-route``: 2,132 gcell edges over the router's 25% reserve after
  the clock tree and every repair, by 2,866 tracks, none short of its free
  tracks; the detailed route and every ECO round converge with no violation.

Hand-off
~~~~~~~~

``make handoff`` builds the same 21 views as for release 1.0 (below), from
commit ``557bb81`` in run signoff-06. The partition's budgets file gives the
scan inputs 545.4 ps for the top, and the tile's pin order lists the
register port on the south edge in its new order.

Release 1.0
-----------

Release 1.0 is the partition ``spmm_part`` of run part-12 and the tile
``spmm_tile`` of run tile-14 (its layout of record, step b), as commit
``94d5749`` builds them, with the records at commit ``5f0a574``.
``make signoff`` from a clean checkout of ``94d5749`` (run signoff-05) ended
with no failed step of fourteen and rebuilt both layouts with DEFs byte for
byte those of the runs of record, and so did the run from ``2c2e25e``
(signoff-04), whose only failed step was the hand-off's check of the committed
pin order, written again in ``94d5749``. The sign-off's release runs (run
release-1.0) were made on these layouts at ``2c2e25e``. The commits after
``94d5749`` up to ``5f0a574`` change only the documents and records. Power,
drop and every slack through a memory rest on the memories' typical-only views
and are estimates.

What is signed off
~~~~~~~~~~~~~~~~~~

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes, in run
  part-12, in the clean checkout's runs and under the release bars
  (``--release``).
* ``spmm_tile`` is **not** signed off. Its sign-off ends ``SIGNOFF OPEN``
  with 29 checks passed and only the drop check open, on its ``tool:`` row;
  under the release bars that check fails (``SIGNOFF FAIL``, 29 passed).

Figures
~~~~~~~

========================================= ================= ====================== ================
Figure                                    Limit             Measured               Run
========================================= ================= ====================== ================
setup at SS, partition                    0 ps              +32.3 ps               part-12
hold at FF, partition                     0 ps              +10.2 ps               part-12
setup at SS, tile (``func``)              0 ps              +35.7 ps               tile-14
hold at FF, tile                          0 ps              +5.6 ps                tile-14
flat timing across both levels            0 ps              +27.8 ps, +5.6 ps      signoff-05
slew at SS, tile                          320 ps            0 over, worst 308.6 ps tile-14
clock slew at TT; port skew, tile         60 ps; 45.45 ps   42.3 ps; 26.3 ps       release-1.0
static drop, partition                    1.0%              0.67%                  part-12
static drop, top's own cells              1.5%              1.29%, 1.28%           ``tile-drop``,
                                                            (``make tile-drop``)   signoff-05
static drop, the sign-off's check, tile   1.5%              **4.65%** (``tool:``)  tile-14
DRC, LVS, routing, tile                   clean             clean                  tile-14
power, tile, sustained workload at TT     none              467.7 mW               tile-14
sustained rate                            64 MACs/cycle     64.0                   bench
latency, all 16 pairs                     equal, at most 9  7 cycles               signoff-05
outline, tile and partition               107,795, 17,361   107,794, 17,361 um2    tile-14, part-12
========================================= ================= ====================== ================

What is open
~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts:

* ``spmm_tile:ir`` (``tool:`` row): the sign-off's drop check injects each
  hardened partition's whole current at the midpoints of its supply pins on
  its centre line, from where 74% of ``u_part_0``'s reaches M7 through the two
  middle straps, and reads 4.65% at the partitions' pins, again with signoff
  1.6d. The project's own drop check, ``make tile-drop``, with the partitions'
  current over their supply pins and the grid fed at the bump sites alone,
  stands in for it and passes (1.29% on VDD, 1.28% on VSS).
* ``budgets``: the product bundle's budget holds on both sides in all four
  placements, but the top overruns its 500 ps share of ``acc_slot_req`` of
  ``u_part_2`` by 69.5 ps and of the drain of ``u_part_1`` by 7.9 ps; the
  partition's unused share covers both, and every port group meets its flat
  slack. Three attempts are recorded in run tile-14 (steps a, b and c to f).
* ``global-route``: 1,785 gcell edges over the router's 25% reserve after the
  clock tree and every repair, by 2,329 tracks, none short of its free
  tracks; the detailed route converges with no violation. The count has
  fallen over runs tile-11 to tile-14 (3,901, 2,378, 2,570, 1,785) with the
  grid, strip and budget changes of those runs; no change aimed at it alone.

Hand-off
~~~~~~~~

``make handoff`` builds every view of both levels from the final layouts and
the sign-off runs (*Integration notes*, section Hand-off views): for the
partition the LEF abstract, GDS, a Liberty view and parasitics of each
corner, the netlist, the constraints of both modes, the pin order and the
port budgets; for the tile the assembled GDS with the partition's GDS in its
four placements, the netlist, parasitics of each corner, the constraints of
both modes and the pin order, with a manifest of the 21 files and the commit
they came from. Only the pin order and the documents are committed.
