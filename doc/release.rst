Release 1.0
===========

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
------------------

* ``spmm_part`` is signed off: ``SIGNOFF PASS``, whole, both modes, in run
  part-12, in the clean checkout's runs and under the release bars
  (``--release``).
* ``spmm_tile`` is **not** signed off. Its sign-off ends ``SIGNOFF OPEN``
  with 29 checks passed and only the drop check open, on its ``tool:`` row;
  under the release bars that check fails (``SIGNOFF FAIL``, 29 passed).

Figures
-------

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
------------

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
--------

``make handoff`` builds every view of both levels from the final layouts and
the sign-off runs (*Integration notes*, section Hand-off views): for the
partition the LEF abstract, GDS, a Liberty view and parasitics of each
corner, the netlist, the constraints of both modes, the pin order and the
port budgets; for the tile the assembled GDS with the partition's GDS in its
four placements, the netlist, parasitics of each corner, the constraints of
both modes and the pin order, with a manifest of the 21 files and the commit
they came from. Only the pin order and the documents are committed.
