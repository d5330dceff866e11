tile-09: the crossbar in the north strip, judged at global route on a stand-in
==============================================================================

The floorplan of the specification's revision (the crossbar in the north
strip, its buses on M7 over the north partitions, every bus pin on the
partition's north edge) was judged at the global route of the placed tile,
before the partition was hardened with the new pins. The tile read a stand-in
abstract written from the RTL's port list with the north pin plan
(``flow/tile/part_standin.py --plan north``: 531 bus pins on M5 over 110 um
of the north edge) and the partition's slow timing view of run part-07. No
clock tree; 25% of each layer kept back by the router. Every figure is from
the stand-in and the directory's typical-only memory model, and is an
estimate.

The runs a to g were made on the working tree between commits ``7545b0e``
and ``1bd7bf6``; their flow, with the two changes listed under "After run g",
is the one committed with this record. Each run is the placement
(``make tile-place``) followed by its global route (``make
tile-place-route``), which writes the channel report
(``reports/place_channels.rpt``, from ``flow/tile/tracks.tcl``).

How the channels are counted
----------------------------

Each cut line across a channel or the strip counts the tracks of each routing
layer that no supply wire covers at the cut (free), and the wires of the
global route that cross it (demand). Shares are of the usable tracks, 75% of
free, which is the plan's budget and the part that the router uses. Runs a to
d counted free tracks without the supply wires' spacing, so their shares are
a few points low against runs e to g.

Runs
----

=== ============================================ ========== ======================== ===============================================
Run Change                                       Overflow   M7 over north partitions Other figures
                                                            NW / NE (share)
=== ============================================ ========== ======================== ===============================================
a   one crossbar region over the whole strip,    101,516    51-58% / 59-67%          north arm 125-159%: placement repair buffers
    the kit's wire RC at placement                                                   on bus nets stacked in the arm
b   M6 wire RC at placement (the buses' layer    20,580     \- / 80-86%              north arm 73-88%, west arm up to 114%
    is M7; the kit's estimate lengthened every
    bus and drew repair buffers into the arms)
c   a buffer chain joins its loads' region       15,729     \-                       north arm 28-40%, strip middle 103%; overflow
                                                                                     at every M7 supply strap column (10.8 um)
d   slices of one bit column each                32,176     \-                       strip middle 141% (1,744 wires, 1,052 of them
                                                                                     nets of repair buffers)
d2  slices by unit (source or destination)       9,444      \-                       strip middle 89%
e   head nets (source to destination) kept       10,169     \-                       strip middle 96% (1,037 head nets cross it)
    whole before placement
f   repair's multi-input cells join their        9,675      \-                       strip middle 89%
    loads' region
g   M7 supply straps at 21.6 um, one pair over   5,354      70-75% / 90-91%          see below
    the vertical channel
=== ============================================ ========== ======================== ===============================================

Run g in full. The share is the demand of the route without track limits
against the usable tracks; the last column gives the wires of the limited
route, which detours into free cuts, against the same usable tracks:

============================ ============ ===============
Cut                          demand share routed / usable
============================ ============ ===============
M7 over the north-west       70-75%       \-
M7 over the north-east       90-91%       876 routed (78%)
north arm                    30%          392 / 565
gap under the keep-out       26%          121 / 129
strip, middle                86%          1,437 / 1,665
strip, west quarter          51%          \-
strip, east quarter          55%          \-
other arms                   up to 3%     \-
============================ ============ ===============

M7 fits over both north partitions, so the plan's fallback (a lane slice in
the south strip or the vertical arms) is not taken. The remaining overflow,
4,942 of the 5,354 edges, is horizontal, in the strip between x = 160 and
210 um, over the vertical channel where the control and every source's
head nets meet. The strip's west quarter carried about 375 wires beyond the
head nets: destination, remap and read-pointer nets of select trees whose
buffers had been joined to the middle slice by their driver, and about 40
act-link wires of the dispatch.

Causes and fixes, in order
--------------------------

- Run a: the placement's estimate of a bus wire used the kit's default layer,
  about three times M7's resistance per um, so placement repair put buffers
  on every bus net where the arms had room. The placement now estimates
  signal wires on M6 (``set_wire_rc -signal -layer M6``, also at the clock
  tree), the layer pair the buses take.
- Run b: buffers that repair inserted on a bus joined the region of their
  driver, a destination slice, and were legalized into the arm below it. A
  buffer now joins the region of its loads, through chains of buffers and
  inverters up to eight deep.
- Run c: the M7 supply straps at 10.8 um put a via stack into every fifth
  column of the strip's horizontal layers. The straps are now 21.6 um apart,
  with one pair over the middle of the vertical channel (``flow/tile/pdn.tcl``).
- Run d: one slice a bit split the units across slices, so the repair
  buffers of a unit's internal nets crossed the strip's middle. Slices are
  now per unit, and a bit's column is spread within its unit only.
- Run e, f: a head net that placement repair buffered became a chain whose
  buffers went to the middle slice. Head nets are kept whole before global
  placement, and multi-input cells that repair builds join their loads'
  region.

After run g
-----------

Two changes in the committed flow are not measured by run g; both first ran
in tile-10, on the hardened partition:

- a free cell whose loads all lie in one crossbar slice joins that slice
  before any other rule, so that the select trees' buffers leave the middle;
- the bump sites stand at the crossings of each rail's own M8 and M9 strap
  centers, read from the supply wires; they had stood 1.08 um off. This
  touches M8 and M9 only, which carry no signal.

The partition with the new pins came next (run part-10), then the tile on its
abstract (run tile-10).
