Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Concrete cases were worked
through it step by step, and only faults that could be shown with a failing
case were reported (rows R1 to R12). The plan was then fixed, and the fixes
stand in the *Engine specification*. A second set of cases (rows S1 to S5) was
found later by reading the plan and the requirements. Nothing was run to find
them.

The column "Covered by" names the bench run or flow run that exercises each
row. The bench results are those of the sign-off runs recorded in
``runs/signoff.csv``, and the flow results name their run in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 12 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - With the ready registered in the top and again in the partition, its
       round trip is three to four cycles. Two sources that send to one
       destination in every cycle then overflow a two-entry skid and lose a
       bundle of 16 products. A ready that is safe against this caps each
       source at one half or two thirds of full rate (32 to 43 MACs per
       cycle).
     - The ready is registered once, in the receiving skid, and the sender's
       port register takes it directly. The round trip is two cycles, and two
       entries carry full rate. The drain link follows the same rule.
     - bench run contention
     - passed, 1.000 bundles a cycle with two and with three sources
   * - R2
     - high
     - With every port corner at the channel crossing, the four diagonal
       264-bit buses (1,056 wires) all pass the 12 x 12 um crossing, about
       528 wires on each side. That is more than its tracks once the pin
       access of crossbar logic placed there and about 340 dispatch and
       register wires are counted.
     - The crossbar is distributed. Source skids stand at the source corners,
       and destination arbiters, multiplexers and registers at the
       destination corners. The diagonals run along the channel arms, one
       pair per arm, and dispatch, drain and register wires use the north and
       south strips. If an arm overflows, the diagonals move to the strips
       with one more stage for every pair.
     - flow run tile global route
     - failed, arm demand 109% to 128% of the free tracks (run tile-07);
       86% to 109% with the crossbar split by lane and looped (rows D1 to D4),
       but 93% to 135% after the tree's and the route's repair (run tile-08)
   * - R3
     - medium
     - The tile draws about 250 mW in 0.11 mm2, and about 120 mW of it
       (banks, adders and crossbar) in a band around the channel crossing, at
       about 6 W/mm2. Scaled from known ASAP7 results, a 40 um bump pitch
       drops 3% or more in that band against the 1.5% given to the top.
     - Bumps start at a 20 um pitch per rail. The first drop analysis sets the
       pitch and the M8/M9 width over the band.
     - flow run power and drop analysis
     - partition passed, 0.67% (part-09, estimate); top failed, 20.9% at the
       east arm's mouth on the placed tile (run tile-08, estimate)
   * - R4
     - medium
     - An outline sized for 54% on the synthesis netlist reaches 57% to 61%
       once scan flops, hold buffers on about 970 macro inputs and repair
       cells are in.
     - Utilization is counted on the final placement, and the outline is
       sized from a placed scan netlist with an allowance for hold and repair
       (about 130 um partition, about 330 um tile).
     - flow run floorplan check
     - passed, 51.6% on the final placement (part-05)
   * - R5
     - medium
     - ``macs_per_cycle`` computed as acceptance rate x 4 x ``LANES`` reports
       16 instead of 32 at 8 lanes. At 8 lanes the four-block workload also
       makes sources meet.
     - The figure counts 16 MACs per block at either lane count. An 8-lane
       build offers its workload at one activation every two cycles.
     - bench run workload
     - passed at 16 lanes, 64.0; no 8-lane build
   * - R6
     - medium
     - Full rate needs each row's blocks to rotate over the owners. With rows
       stored in ascending column order, two sources meet on one destination
       (block 1 of row 3 and block 0 of row 4 in the same cycle).
     - The rotating owner order is a rule of the weight layout, written by
       the reference model's packer and stated in the *Interface
       specification* (see also S5).
     - bench run workload
     - passed, 64.0 for rows of four, five and eight blocks
   * - R7
     - low
     - Under the full-rate workload no crossbar slot is ever empty, so a
       register access to an accumulator waits for the whole run and the
       register port hangs.
     - The access is a fifth requester in the destination's round-robin
       arbiter and is served within five cycles.
     - bench run regs
     - passed, slowest accumulator access 7 cfg_clk cycles
   * - R8
     - low
     - The middle-half window leaves out the 4,096-cycle drain, so vectors
       run back to back reach far less than 64 MACs per cycle.
     - The figure is stated as the rate while a vector is computed, and the
       whole-vector rate is reported beside it as no target.
     - bench run drain
     - passed, 42.5 MACs a cycle over the whole vector
   * - R9
     - high
     - A one-cycle stall for a register access to a single-port macro lets
       the next stage capture the register word. Header ``h`` is read at edge
       ``k``, the register word at ``k+1``, and at ``k+2`` the header register
       takes that word as a spurious block. Value and directory macros fail
       in the same way.
     - A register access takes two cycles of the reading unit, the access and
       a re-read of the held address.
     - bench run regs
     - passed
   * - R10
     - high
     - A core reset alone with a register read in flight clears the core's
       acknowledge. The read is performed again and answers the next
       request, and every later response is one behind. On a config reset the
       mirror case merges two requests.
     - After either reset the config half takes no request until the
       synchronized acknowledge and the core's busy flag are low. The
       handling of a core reset was changed again by S1.
     - bench run core_reset, bench run cfg_reset
     - passed
   * - R11
     - medium
     - With the accumulators kept through reset, a core reset during a drain
       or in mid-vector leaves old sums, and after power-up the banks hold
       unknown values.
     - After a core reset the tile writes zero to every accumulator word
       (64 cycles) with ``fab_in_ready`` low.
     - bench run core_reset
     - passed
   * - R12
     - low
     - ``fab_in_ready`` is a register, so it is still high in the cycle in
       which the synchronized reset first asserts, and an activation is taken
       into logic that is being reset.
     - The ready, valid and acknowledge of each port are gated by the
       synchronized reset of their domain.
     - bench run core_reset, bench run cfg_reset
     - passed
   * - S1
     - high
     - A core reset alone while the master holds ``cfg_req`` for a read
       leaves the master waiting for an acknowledge that the cleared bridge
       never sends. Or the cleared config half takes the held request as a
       new one and performs a write twice.
     - The config half keeps its handshake state through a core reset, and
       the held request is acknowledged exactly once. An access that the
       core had not finished is performed after the reset and the
       accumulator clear. One that it had finished is completed by the
       acknowledge already crossing, with the result from before the reset.
     - bench run core_reset
     - passed
   * - S2
     - high
     - A config reset between the synchronized request reaching the core and
       the core seeing the reset lets the core sample an address and data
       that the master is already changing after its reset. A write then
       lands on a wrong directory entry, header or value word.
     - Address, data and write strobe are captured in config-domain
       registers without reset, loaded only when a request is taken. They
       stay stable until the core half is idle.
     - bench run cfg_reset (a set of words read back)
     - passed, every cut write whole, no other word changed
   * - S3
     - medium
     - After a core reset the 64-cycle accumulator clear owns the write
       ports, but the config half can take a request two config edges after
       the reset ends. A register write to an accumulator can then be lost,
       or zeroed later by the clear.
     - The core's busy flag stays high from the reset until the clear has
       finished, and the register port takes no request before then.
     - bench run core_reset (access to the last word cleared)
     - passed
   * - S4
     - high
     - A register write to a sum followed in the next slot by an update to
       the same word is lost, because forwarding covered only adder results.
     - Register accesses pass through the same read-modify-write stage as
       updates. A write replaces only the addressed half, loads the
       forwarding register and uses the same address comparison.
     - bench run regs (write and update to one sum in adjacent slots)
     - passed
   * - S5
     - medium
     - With rows of five blocks the header order of the plan (block ``k`` of
       each row in partition ``k mod 4``) cannot hold for every row. Two
       sources then meet somewhere in every period, and the rate falls below
       64 MACs per cycle.
     - The rotation of a partition carries on from one of its rows to the
       next, and rows of five, six and seven blocks are held to the same
       target.
     - bench run rows5
     - passed, 64.0 MACs a cycle

R2 stays open, and so does R3 at the top. The plan's fallback of moving the
diagonal buses to the strips does not empty the arms' mouths, because each
skid drives one bus to all four destinations (row C1 below). The next step is
a change of the crossbar's structure, which has to pass the same review before
it is built. One candidate gives each source a separate launch register for
its diagonal destination, whose bus crosses the two partitions beside it on M7
and turns in a strip, with one more stage for every pair (eight cycles, within
the nine allowed), so that a mouth carries only the orthogonal hops. Splitting
the product and bundle pins by bit halves between the two edges would halve
what is left. Neither has been built or run.

That candidate was reviewed on paper before any work on it, with the measured
track and demand figures, and the review rejected it:

.. list-table::
   :header-rows: 1
   :widths: 5 8 44 43

   * - ID
     - Severity
     - Failing case
     - Consequence
   * - C1
     - high
     - A skid's head is one net that feeds four destinations, and a mouth
       carries every net with a sink beyond it. The arm that holds a source's
       diagonal destination always holds one of its orthogonal destinations,
       so the net still crosses that mouth when the diagonal sink leaves it.
     - No mouth loses a wire. With bit halves a perfect route needs 518 to
       534 wires at a horizontal mouth against 530 usable, and the measured
       demand (944, 819, 669, 649) stands.
   * - C2
     - high
     - Only M7, which is vertical, may cross a partition, so the high halves
       in the vertical arms can reach the strips only along their own arm.
       The four high-half diagonals add 528 wires to the outer part of each
       vertical arm, where the east partitions' control wires also run.
     - At least 603 wires against 568 usable in the south and north arms
       near the strips.
   * - C3
     - medium
     - A diagonal stage placed before the multiplexer and the other pairs'
       stage after it make a diagonal bundle and the next source's bundle meet
       at the multiplexer once every four cycles on the rotated workload.
     - 51.2 MACs per cycle instead of 64, unless every multiplexer input is
       registered one cycle after the grant (2,112 more flops).
   * - C4
     - medium
     - The pin zone of an arm (36 x 11.976 um) already holds 792 flops, and
       the launch registers add 528.
     - The cells fill 89% of the zone before any multiplexer and spill into
       the mouths.

The review found two directions that the numbers favour, and neither is built:
routing each north-edge half-net's far branch as one loop over the neighbour
partition and through a strip, which empties the horizontal mouths, with more
of the bus pins moved to the north edge (at least 185 of 264 bits); or 8 lanes
a partition, which halves every bus and brings each mouth under its tracks,
but halves the throughput target, which the specification ties to the lane
count and the locked goal holds at 64.

A second candidate keeps the RTL, the seven stages and the crossbar's
structure, and changes only the partition's pins and the tile's layout. Lanes
0 to 10 of the product and bundle buses stand on the partition's north edge
and lanes 11 to 15 on its east edge, bit ``i`` of both side by side, so that
each channel holds a full crossbar for its own bits. Bits on the east edge
cross the vertical channel directly. In the horizontal channel, the far branch
of each outer bit runs through the crossing, and that of each inner bit is
buffered in the south or north strip straight below or above its column, runs
on M7 over the partition, along the strip and over the far partition into the
far arm. The review of this candidate, on paper and before any work on it,
found:

.. list-table::
   :header-rows: 1
   :widths: 5 8 44 43

   * - ID
     - Severity
     - Failing case
     - Consequence and what was done
   * - D1
     - medium
     - The mouth count held bus wires only. The horizontal arms of the first
       plan carried 230 to 300 wires beyond their buses.
     - With that load a horizontal mouth needs 575 to 645 wires against 530
       usable. The first global route of the candidate measured the arms
       before anything else was settled (run tile-08).
   * - D2
     - medium
     - The place step moved every one-input cell into its driver's region,
       the loop buffers too, and the south strip under ``u_part_0`` is the
       register region.
     - The loop buffers are placed on free sites of the strips' rows
       nearest the partitions, firm and do-not-touch, and the place step
       leaves firm cells where they are (the loop script of run tile-08, since removed).
   * - D3
     - medium
     - A loop path has about 175 ps of margin at SS on ideal clocks, and the
       first tile clock tree spread its latency by 633 ps in the crossbar
       regions.
     - The skew across the corner regions must be held to about 150 ps for
       the loop paths to close. Open (run tile-08).
   * - D4
     - low
     - The region densities left out the scan swap and the drivers.
     - The horizontal half takes the whole arm, at 52% of its area on the
       scan netlist, and placement runs at a density of 0.72.

The review found the pin counts, the mirror placements, the vertical mouths
(about 365 of 568 usable tracks), M7 over the partitions, the strips, the
keep-out, the arbitration loop (about 500 ps with the skid control and
arbiters at the corners), latency and hold without a fault. The candidate was
built, and its results stand in run tile-08 and under R2 above.

Cases worked through in the first review without a fault:

* the directory, header and value field widths,
* values that straddle two words, word 511 included,
* the lane expansion rule and the product masking, against the reference
  digest, MaskPE article, section on innovations and implementation details,
* the seven-cycle latency, equal for all 16 pairs,
* the accumulate read-modify-write traced at R, R+1 and R+2, with about
  580 ps for the loop's logic,
* four dispatch credits,
* scan chains in one domain each, with clock gates enabled by ``scan_en``,
* the fabric and register port budgets,
* the partition pin count against 250 um of edge,
* the top's cell estimate.

Crossbar in the north strip
---------------------------

After run tile-08 the plan was revised so that the crossbar stands in the
north strip instead of the channel arms, with its buses on M7 over the north
partitions (*Engine specification*, section Floorplan, and *Tile floorplan*,
sections North strip to Track budgets). The revision was reviewed on paper
from the requirements and the revised plan only, before any run of it, and the
plan was fixed for each of the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 12 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - N1
     - high
     - Over the north-east partition about 1,060 bus wires, about 530 from
       each of the two partitions on that side, meet about 1,430 free M7
       tracks west of the keep-out. The global router uses 75% of them, about
       1,070, so the demand is 99% of the usable tracks before any detour, via
       landing or repair.
     - Every layer is budgeted against 75% of its free tracks, and M7 over
       the north partitions is relieved as given in N3.
     - flow run tile-09
     - not run yet
   * - N2
     - high
     - One layout serves all four placements, so the pin span that the
       keep-out allows in the north-east placement (about 100 um from the
       port corner) also holds in the north-west one. Straight columns over
       the north-west partition then need 101% of the usable M7 tracks, and
       spreading them over its whole width takes jogs of up to 35 um, about
       280 wires along a horizontal arm.
     - The bus pins span about 110 um, and the spread that remains is stated
       and counted with the relief of N3 (*Tile floorplan*, section Track
       budgets).
     - flow run tile-09, the horizontal arms beside M7
     - not run yet
   * - N3
     - medium
     - The relief through the north arm of the vertical channel cannot be
       reached, because the bus pins face the horizontal channel and only
       jogs of a few micrometres were allowed. The keep-out also starts 2.8 um
       above the north-east partition, so M7 over the partition's far 32 um
       is open, which the plan did not count.
     - About 150 wires of each side jog up to 16 um into the crossing and run
       up the north arm, which keeps about 270 usable tracks for the control
       links. The columns under the keep-out turn west in the 2.8 um gap
       (about 120 usable tracks). M7 over each north partition then stands
       near 75% of its usable tracks. The top's M7 straps can stop at the
       partitions' edges if the M8 straps land on the partitions' M6 straps
       through stacked vias.
     - flow run tile-09 and the floorplan check on the routed tile
     - not run yet

Run tile-09 is the first global route of the revised floorplan, on a stand-in
abstract with the new pins. Before the clock tree it measures M7 over each
north partition, the north arm, the gap, the middle of the strip and every arm
against 75% of their free tracks. The floorplan check on the routed tile holds
the keep-out clear on every layer through M7, so no column that turns west
under it may leave the gap.

The review found no fault in the strip's area (about 3,200 flops, near 25% of
it), its horizontal tracks (1,056 wires across its middle on about 1,660
usable), the pins and via landings, every top stage at the slow corner (the
longest strip wire about 245 um), the arbitration loop and the fan-out of its
selects, the registered ready, the latency of seven cycles for all 16 pairs,
hold across the partition boundary and the scan chains.

Directory strips above the horizontal channel
---------------------------------------------

In run tile-13 the directory strips were moved from the top of the west
column's span beside the array (y = 123.94 to 290.52 um) to stand above the
horizontal channel (y = 158.76 to 325.36 um), because every repair of the
long nets between the west column and the array had stalled the detailed
route at the channel's west mouth, which the strips covered on M1 to M4
(*Tile floorplan*, section West column). The move was first tried on a
scratch build (run tile-13, step e). Before it was taken into the flow it was
reviewed on paper from the requirements and the revised specification only,
and the rows below were fixed as given.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 12 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - W1
     - medium
     - The revised note named run tile-13 both for the stalled repairs with
       the strips in their old place and for the clean route with the strips
       moved, so the run that covers the move could not be told apart.
     - The run record gives each placement its own steps (run tile-13, steps
       a to d with the strips beside the channel, steps e and f with them
       above it), with the slew misses, the router's violations and the
       global route's overflow of each.
     - run tile-13
     - fixed in the record
   * - W2
     - medium
     - The drop analyses fed the grid at the supply pins that the grid
       generator leaves at the ends of the M7, M8 and M9 straps on the die's
       edge, which the specification does not have. After the move the M7
       straps over the west column end 2.96 um above the strips' tops, and
       the nearest VSS bump row is 17 um below those pins.
     - ``make tile-drop`` and ``make tile-ir`` feed the grid at the M9 bump
       sites alone. The sign-off's drop check also feeds the M9 pins on the
       die's edge, and the layout keeps them.
     - ``make tile-drop`` on the layout of run tile-13
     - passes, 1.22% on VDD and 1.28% on VSS (run tile-13, step h)
   * - W3
     - low
     - The north strip's rows no longer run on over the west column, where
       every strap kept its stack, and the strip keeps stacks only on every
       second strap, so the westmost feeds left are VDD at 55.46 um and VSS
       at 60.86 um. A row's west end then has 6.5 um of VDD rail and 11.9 um
       of VSS rail fed from one side.
     - The first two straps of each rail east of the array's west edge were
       to keep their stacks in the strip, as the last two before the
       keep-out do. Tried in run tile-13, step f: the added stacks moved the
       placement, and the detailed route of that build ended with 244,481
       violations at the north arm, so the change was not taken. The strip's
       west end holds no crossbar cell (its first two slices are empty).
       The two buffers that clock the directory memories stood there on one
       VSS rail point (1.90% in step g) and now take feed pairs of their own
       (step h).
     - run tile-13, steps f to h, and ``make tile-drop``
     - stacks not taken; the drop there is within the top's share (step h)
   * - W4
     - low
     - The note's picture showed the strips in their old place.
     - The picture is redrawn by ``make tile-gds`` from the layout of record.
     - run tile-13, step f
     - redrawn
   * - W5
     - low
     - The specification gave the logic's height below the strips as 159 um
       and the note as 157.7 um.
     - The specification gives the note's figure of 157.7 um.
     - this document
     - fixed

The review found no fault in the outline and the 1.88 um between the strips'
tops and the core's edge, the keep-out, the crossbar and its M7 columns, the
directory's one-cycle lookup, the fabric port budgets, the dispatch credit
loop, the drain links from both ends of the vertical channel (about 240 um
each), the register access to the directory, the channel's west mouth, the
clock tree groups, the straps and bump sites over the column, the routing over
the macros and the scan chains. It could not check from these documents that
the strips' read data leave at their south end, which rests on the memory's
pin order. The kit's view of the memory puts ``rd_out`` on the lowest
67.6 um of its pin edge and the address, enables and clock on its top 26 um,
so the claim holds in either placement.

STALL_COUNT as an ECO
---------------------

The plan of release 1.2's change, ``STALL_COUNT`` added to the released tile
as an ECO, was reviewed before any script, with only the requirements, the
plan and the released design. Its cases and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 12 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - E1
     - high
     - The ECO's configuration has a name of its own, so the pending row
       ``spmm_tile:ir`` does not cover its drop check, and a whole sign-off
       of the ECO'd tile would fail on it.
     - The ECO'd tile has its own pending rows (``spmm_tile_eco:ir``, a
       ``tool:`` row with this layout's figures), and ``make eco-drop``
       stands in for the check at the partitions' pins.
     - sign-off run eco-01, whole
     - open on its ``tool:`` row alone
   * - E2
     - high
     - The generated ``regmap`` script reads the old ``ID`` and 0x00007 as
       unmapped, and the bench's ``ID`` check compares against the package
       constant that the RTL patch edits, so both would follow a wrong
       ``ID``.
     - The patched generator writes ``regmap`` again with the new ``ID`` and
       ``STALL_COUNT``, and the patched bench holds the specification's
       0x0002_0410 itself.
     - ``regmap`` and ``regs`` on the patched copy; the patched bench on the
       release RTL
     - pass; the release RTL's ``ID`` fails both runs
   * - E3
     - high
     - With ``fab_in_valid`` held through a core reset and the 64-cycle
       clear, a counter of every such edge reads about 65 at the first
       access after the reset.
     - The counter starts when ``fab_in_ready`` first rises after the clear.
     - ``core_reset`` with ``fab_in_valid`` held and a read at the first
       access, and ``drain`` with its count checked
     - pass; a counter that counts the clear fails ``core_reset`` (90)
   * - E4
     - medium
     - Coverage and mutants of the counter, its enable and its read select
       are only judged if they run on the patched copy.
     - CI runs the ECO configuration's ``lock``, ``design``, ``bench``,
       ``coverage`` and ``mutants`` on the patched copy.
     - ``make ci``; sign-off run eco-01
     - pass (100% lines, 30 of 30 and 18 of 20 mutants)
   * - E5
     - medium
     - ``cells_moved`` and ``nets_rerouted`` cannot be bounded by the
       synthesized difference alone: the clock leaves that new flops join,
       resized cells and the router's moves of neighbours add to them.
     - The ECO note derives each goal with a written allowance for these,
       and the sign-off judges the goals.
     - sign-off run eco-01, ``goals`` and ``frozen``
     - pass
