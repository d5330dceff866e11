tile-14: the partitions at their port budgets
=============================================

Run tile-13 signed the tile off but for the drop check's tool row, and left
the partition port budgets open: the top overran its 500 ps share of the
product bundle by up to 149.8 ps (*Timing budgets*, section Flat timing). This
run attacked that overrun three ways: the partitions' clock, the split of the
product's period, and the top's flow timing its side of every port against
its share. Every build ran at four threads on this machine; the partition is
that of run part-12 from step b on. Flow figures are the flow's own and
estimates; sign-off figures say so.

Steps
-----

a. The partitions' clock pins on the trunk. In run tile-13 the partitions'
   registers were clocked at 478 to 504 ps at SS, the crossbar's registers
   that take their products at about 399 ps, because the partition's own
   tree (its views' clock tree path, 173 to 221 ps at SS) is longer than the
   middle and leaf levels below the tap that clocked it. With the four clock
   pins as sinks of the trunk, the builder balanced them on the insertion
   delay of the partition's view: it clocked the pins at 274 to 294 ps and
   moved the top's port registers from 334 to 455 ps (placement estimates),
   and its skew over all registers fell from 130.6 to 52.3 ps. The skew that
   the products had lost now came off the bundle's inputs, and the strip's
   own registers drew apart: at global route ``acc_data[20]`` of ``u_part_2``
   missed by 165.6 ps and a skid to destination path by 62.5 ps. The repair
   inserted 2,969 buffers, the incremental global route overflowed by 112,854
   tracks (up to 1,301% by the keep-out), and the detailed route started its
   first pass with 79,321 violations. Stopped after 11 minutes of that pass,
   not taken.
b. The product's split from the tile's wires. The partition's product
   outputs give the top 72% of the period and keep 28% (run part-12, which
   hardened and signed off the partition on it). The tile, built again on
   that partition from synthesis: routed setup +46.2 ps at SS and hold
   +5.5 ps at FF, the ECO's four rounds took 476 pins over 288 ps to none
   (setup +19.3 ps, hold +4.6 ps, flow). The whole sign-off (``-j 8
   --record``) ended ``SIGNOFF OPEN spmm_tile``, 28 checks passed, only the
   drop check's tool row open: setup +35.7 ps at SS, hold +5.6 ps at FF. The
   flat timing on its parasitics passed, and the product held on both sides
   (the top kept 27.4 ps, the partition 103.8 ps), but the top now overran
   its share of ``acc_slot_req`` by 69.5 ps (``u_part_2``) and of the drain
   by 7.9 ps (``u_part_1``). The top's repair stops once a path meets the
   period, whatever the partition leaves: ``acc_slot_req`` of ``u_part_2``
   reached the slot flag through two BUFx3 and a BUFx2, all RVT, 315 ps for
   18.8 fF (flow's extraction).
c. The top's flow at the budgets. The partition's abstract stage writes its
   budgets (``spmm_part_budgets.tcl``), and every stage of the tile from
   placement on times the partitions at them at SS (``flow/tile/budgets.tcl``,
   *Flow*, section Tile flow): each output reaches its pin at the partition's
   share after the partition's mean clock arrival, and each input must reach
   its pin within the top's share. Clock tree +9.9 ps, global route -99.3 ps
   before its repair and +7.7 ps after (against the budgets); the global route
   went over the router's reserve on 1,593 edges, by 2,167 tracks (1,785 in
   step b, 2,570 in run tile-13); routed setup +25.8 ps and hold +6.8 ps
   against the views (flow). The ECO's rounds, also against the budgets,
   read -11.0, -11.9, -85.7 and -87.0 ps of setup, and the stage stopped with
   misses left. Not taken for the ECO.
d. As c, with the ECO's rounds judging setup by the partition's views, as
   the sign-off does. The rounds took 522 pins over 288 ps to 35, 23 and 1
   (288.95 ps, accepted); setup +11.8 ps at SS and hold +6.6 ps at FF
   against the views, -11.8 ps against the budgets (flow). That one miss is
   the scan link from ``u_part_1`` to ``u_part_2`` in ``func``, both
   partitions at their budgets and their clock pins 39.5 ps apart; the flat
   timing on the flow's extraction found every port group inside its share
   on both sides. The whole sign-off (``-j 8 --record``) ended ``SIGNOFF
   FAIL spmm_tile``: setup +31.6 ps at SS, hold +6.5 ps at FF, port skew
   39.2 ps, clock slew 40.1 ps, DRC, LVS and routing clean, 27 checks
   passed, and one pin over its slew limit, ``rebuffer11862/A`` at 334.5 ps
   against 320 at SS, where the flow read 261.5 ps. The two extractions put
   the same resistance and capacitance on its net (3,850 against 3,870 ohms,
   49.4 against 50.3 fF) in other networks; the open layout tool's
   extraction, read by the same timer, gave 334.5 ps too.
e. As d, with every ECO round on the open tool's extraction
   (``flow/tile/extract.tcl``, 30 seconds a round). The first round found 501
   pins over 288 ps and buffered other nets than d's; after its route the
   rounds read -195.9, -395.3 and -179.0 ps of setup, the worst through two of
   its new buffers on a drain link's net that stood so far apart that their
   wire of 77.9 fF took 494 ps. Stopped, not taken.
f. As d, with two more rounds on the open tool's extraction after d's four,
   judging slew against 304 ps (95% of the cells' limit). The first try also
   judged setup on that extraction, read in the stage's session of two
   corners, and stopped: it found the pin of d (repaired, none left in the
   sixth round) but read -2.7 ps of setup at SS on d's layout, where a
   session of the slow corner alone read +31.2 ps on the same file and the
   sign-off +31.6 ps. The second try judged setup on the stage's own
   extraction. Its first two rounds matched d's, but the detailed route of
   the second round ended clean where d's had left 5 violations and routed
   404 nets again, and from there the rounds differed: setup -26.1 ps after
   the third round and -26.5 ps after the fourth (flow), which the repair did
   not take back. The stage stopped. Neither the budget timing nor these
   rounds were taken into the flow: ``TILE_BUDGET_TIMING`` stays in the flow
   as an option, off by default, and the open tool's rounds were dropped.
g. The layout of record: b, built again from the floorplan with the flow's
   files of this run (budget timing off). Every stage's flow figures came
   out as b's: routed setup +46.2 ps and hold +5.5 ps, the ECO's rounds 476,
   17, 5 and 1 pins over 288 ps, setup +19.3 ps and hold +4.6 ps at the end,
   no pin over 320 ps (flow).

Layout of record
----------------

The layout of step b: the partition of run part-12 (product outputs at 72%
for the top) and the tile built on it by the flow as it stood before steps c
to f. Its whole sign-off, ``signoff run signoff/spmm_tile.toml -j 8
--record``, ended ``SIGNOFF OPEN spmm_tile`` with 28 checks passed and only
the drop check's tool row open::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 4.6471 % (at most 1.5), 32.5 mV at u_part_0 (115.896, 80.721) [open: tool: ...]
          fail drop/VSS: 4.6379 % (at most 1.5), 32.5 mV at u_part_1 (259.632, 80.337) [open: tool: ...]
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN spmm_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults, record

=============== ===========================================================
Check           Result
=============== ===========================================================
slack           passes: setup +35.7 ps at SS in ``func`` (a skid's read
                pointer to a destination register), +105.3 ps at the
                outputs, +671.7 ps in ``shift``; hold +5.6 ps at FF
electrical      passes: no pin over its slew limit (the worst 308.6 ps
                against 320 at SS), capacitance and fanout
clocks          passes: port skew 25.9 ps at SS against 45.45, clock slew
                42.3 ps at TT against 60
ir              **open** (``tool:`` row): 4.65% on VDD at ``u_part_0`` and
                4.64% on VSS at ``u_part_1``, on the centre lines where the
                check injects each partition's current
routing         0 opens, 0 shorts, 0 rule violations
drc, lvs        no marker of the deck's 258 rules; 0 shorts, 0 of 34,243
                nets open
power           467.7 mW on the sustained workload at TT (estimate)
=============== ===========================================================

Flow figures: routed setup +46.2 ps at SS and hold +5.5 ps at FF; the ECO's
rounds took 476 pins over 288 ps to 17, 5 and 1, with setup -8.8 and
-10.3 ps after the second and third rounds' routes, and ended at +19.3 ps
and +4.6 ps. The global route after the tree and every repair went over the
router's reserve on 1,785 gcell edges, by 2,329 tracks (2,570 in run tile-13),
with no edge short of its free tracks. Own cells 32,688 by kind
(``scripts/cell_kinds.py`` on ``final.def``): crossbar flops 3,300, other
flops 1,887, logic 13,745, repair and other buffers of the flow 13,361, clock
395.

Budgets
~~~~~~~

The flat timing on this layout's sign-off parasitics passed in both modes
(*Timing budgets*, section Flat timing). The product's new split holds on
both sides in all four placements (the top keeps at least 27.4 ps, the
partition 103.8 ps), and so does every other interface but two, where the
top overruns its share: ``acc_slot_req`` of ``u_part_2`` by 69.5 ps and the
drain of ``u_part_1`` by 7.9 ps. The partition keeps 171.7 and 203.1 ps of its
own shares there, so the flat slack stays positive (+106.3 and +195.2 ps).

Causes and next steps
~~~~~~~~~~~~~~~~~~~~~

* The top's repair stops once a path meets the period, so the top's side of
  a port takes what the partition leaves over. Timing the partitions at
  their budgets in the top's flow (steps c and d) put every port group
  inside its share in the flat timing of the flow's extraction, but the
  ECO's rounds on that layout are not yet repeatable: they ended once with
  one pin over its slew limit by the sign-off's extraction and once with
  setup misses. Next: the budget timing with an ECO whose rounds judge slew
  on the sign-off's kind of extraction and whose routes do not vary.
* The drop check's tool row stays: the check still injects each hardened
  partition's whole current at the midpoints of its supply pins on its
  centre line, again with signoff 1.6d.
  ``make tile-drop`` stands in.
* The global route keeps gcell edges over the router's reserve, fewer than
  in run tile-13.

Weaknesses found
~~~~~~~~~~~~~~~~

* The ECO's detailed route did not repeat on the same input: with the same
  routed tile and the same rounds, the second round's route ended once with
  5 violations (then 404 nets routed again) and twice clean, and the rounds
  after it differed (steps d and f). The layout of record's rounds routed
  clean every time, and both clean checkouts (runs signoff-04 and signoff-05)
  rebuilt its DEF byte for byte.
* The flow's extraction and the sign-off's differ on long resistive nets:
  261.5 ps against 334.5 ps of slew on one net of step d, with the same total
  resistance and capacitance. The ECO judges slew against 288 ps, which
  covers the 5.4% seen in run tile-13 but not such a net; on the layout of
  record the sign-off's worst is 308.6 ps.
* Read in a session of two corners, the open tool's parasitics gave -2.7 ps
  of setup at SS on step d's layout, where a session of the slow corner
  alone gave +31.2 ps on the same file and the sign-off +31.6 ps. The cause
  was not found.
* With both partitions at their budgets, the scan link in ``func`` from
  ``u_part_1`` to ``u_part_2`` reads -11.8 ps (flow's extraction, step d):
  the budgets leave the link 121 ps, and the two clock pins stood 39.5 ps
  apart.
* The layout of record was signed off with ``--record`` as first built
  (step b); its DEF was not kept, and the rebuild of step g was judged by the
  release run and the clean checkouts, whose figures are b's to the last
  digit.
* The committed pin order of both levels was not written again when the
  layouts changed, so the hand-off of run signoff-04 failed; ``make
  handoff`` had not been run before that commit.
