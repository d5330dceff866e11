Verification
============

The tile is verified by one self-checking testbench, ``tb/spmm_tile_tb.sv``,
written from the interface specification, and by a reference model in Python.
The model computes every expected sum and register value. The bench drives the
tile's ports alone and judges it from the outside. It never looks inside the
design.

The bench, model, generator and cases in ``tb/``, ``model/`` and
``tests/cases/`` check ``STALL_COUNT`` and version 2 of ``ID``, which release
1.2 added, and from release 1.3 the directory writes across a core reset.
Release 1.4 is an ECO, so its bench is release 1.3's with the patch
``eco/replay_bench.patch`` applied in the ECO's copy of the sources
(*Functional ECO: the replay flag*): ``core_reset`` also cuts the directory
write that the register port replays after a core reset with a config reset,
and the config monitor accepts the acknowledge that the interface allows in
the two cycles after ``cfg_rst_n`` falls. The results below are those of the
patched bench on release 1.4's RTL.

Reference model and cases
-------------------------

``model/spmm_model.py`` models the tile's function. It looks a row up in the
directory, walks its headers with a running value offset and the wrap of
headers at 512 and of bytes at 8,192, places each block's packed bytes in its
lanes by the bitmap, forms exact INT16 products and accumulates them in INT32
with wrap. A drain returns sums 0 to 4,095 and clears them. The model also holds
the register map, with the staging registers, ``DIR_HIGH``, the colors and the
counters. Memories start unknown, and the model refuses to read a word that was
never written.

``model/packer.py`` lays rows out in the owners' memories and writes the
register loads. With rotation on, it orders each row's blocks so that the
``j``-th block that a partition holds lies in partition ``j mod 4``, and the
count carries on from one row of a partition to its next.

``model/gen_cases.py`` writes every input of the bench into ``tests/cases/``
as hex files that the bench reads with ``$readmemh``. Each file names its
generator in its first line, and ``tests/cases/README.rst`` gives the formats.
The model and packer have their own unit tests, which also check that the
committed cases are those the generator writes::

   python3 -m unittest discover tests
   python3 -m model.gen_cases

Runs
----

Each run loads its weight image through the register port, so every run also
checks the register path's response bound on each load. Runs are chosen with
``+test=NAME`` and ``+seed=N``. The seed changes the bench's timing choices and
never the data. ``clk`` runs at ``+period_ns`` (0.909 ns) and ``cfg_clk`` at
5 ns.

================ ======================================================= ========== ==================================
Run              What it checks                                          Review     Figures
================ ======================================================= ========== ==================================
``workload``     Rows of four blocks in rotating owner order, row ``r``  R6, R8     ``macs_per_cycle``,
                 owned by ``r mod 4``, 8,192 activations offered one a              ``macs_per_cycle_vector``,
                 cycle. The rate over the middle half must reach 64                 ``middle_start_ns``,
                 MACs per cycle. All 4,096 sums are checked. This run               ``middle_end_ns``
                 gives the activity for power.
``rows8``        Rows of eight rotated blocks, held to 64 MACs per       R6         ``macs_per_cycle_rows8``
                 cycle.
``rows5``        Rows of five blocks, the rotation carried across rows,  R6         ``macs_per_cycle_rows5``
                 held to 64 MACs per cycle.
``random``       Rows of 0 to 9 blocks at random owners and columns,     R6         ``macs_per_cycle_random``
                 rows that share a block list, zero and full bitmaps,
                 headers that wrap at 511 and a block across value
                 words 511 and 0. ``fab_out_ready`` is random.
``contention``   Two and then three sources whose blocks all lie in      R1         ``bundles_per_cycle_two_sources``,
                 partition 2, for about 2,000 and 1,500 cycles. The                 ``bundles_per_cycle_three_sources``
                 destination must take one bundle per cycle (at least
                 0.98, measured as acceptance rate times four bundles).
``regs``         Register reads and writes of the directory, headers,    R7, R9     (none)
                 values, accumulators, tile registers and unmapped space
                 at random cycles during traffic, including a phase in
                 which one partition's queue is full, each within 8 or
                 10 ``cfg_clk`` cycles. ``ID`` must read 0x0002_0410,
                 and ``STALL_COUNT`` is read with the other counters. An
                 accumulator write into a burst of updates to its word,
                 and reads and registers during a drain held by
                 ``fab_out_ready``.
``core_reset``   Core reset alone in mid-traffic three times: with a     R10, R11,  (none)
                 read pending, with a write pending, and with a read of  R12
                 ``STALL_COUNT`` raised in the first ``cfg_clk`` cycle
                 after it. Each is answered once and only after the
                 clear. ``fab_in_valid`` is high through each reset and
                 its clear, and eight directory reads before the third
                 reset stall the input, so the third read must return 0
                 although the count was not 0 before. Memories survive,
                 the last accumulator word reads 0, and the next
                 vector's sums are exact. Then four of the shortest
                 resets, the pin low across two ``clk`` edges, while
                 products and credits are in flight, with the first
                 activation offered as the tile opens. The input must
                 open again and the vector after them must have exact
                 sums. Last, seven directory writes with ``DIR_HIGH``
                 at 1, each held until ``cfg_ack`` with the core reset
                 pin falling one to three ``cfg_clk`` cycles after the
                 request in steps of a third; each entry's bits 38:32
                 must read back as 1 through ``DIR_HIGH``.
``cfg_reset``    Config reset alone in mid-traffic, cutting five         R10, R12   (none)
                 writes (value words, a header pair, a directory
                 entry) 0 to 4 cycles after the request, then a read in
                 the first ``cfg_clk`` cycle after it. Each write took
                 effect whole or not at all, no other word changed, and
                 the sums are exact.
``drain``        A drain held 400 cycles and then stalled for long       R11        (none)
                 stretches, and rows that update one sum in consecutive
                 cycles and one cycle apart, from one and from several
                 sources. An activation waits through the drain and
                 opens the next vector, and ``STALL_COUNT`` is read
                 while it waits. ``COLORS.OUT`` is written while the
                 drain is held and about 150 times more through both
                 drains.
``regmap``       The register map at rest from a script that the model   (spec)     (none)
                 writes: ID, colors, status, counters, unmapped and
                 read-only addresses, staging, ``DIR_HIGH``, accumulator
                 halves and INT32 wrap, a row of 256 blocks, wavelets of
                 other colors, equal activation and drain colors, and
                 weights rewritten between two vectors. An activation
                 waits through the first drain, and ``STALL_COUNT`` is
                 then read, written and read again. The unmapped words
                 beside it (0x00008, and 0x00007 with one of bits 3 to
                 11 inverted) must read 0.
``queue``        Each partition in turn walks a row of 128 blocks while  (spec)     (none)
                 four short rows wait in its queue and 60 short rows of
                 the other partitions follow. All 65 must be accepted
                 before the long row could have ended, so no activation
                 waits for it. Then each partition's queue is kept full
                 by 24 rows of 16 blocks offered back to back, and the
                 sums are checked.
================ ======================================================= ========== ==================================

Every run prints ``FIGURE cycles``. These checks are made in every cycle of
every run, once the reset of their domain has acted:

* No transfer completes on ``fab_in`` or ``fab_out`` while the core reset is
  asserted, and ``cfg_ack`` is low while the config reset is asserted (R12).
  A reset counts as asserted from the third edge of its clock after the pin
  falls, which allows for the two-flop synchronizer.
* ``fab_in_ready`` stays low for 64 cycles after the core reset ends and
  throughout a drain.
* ``fab_out_valid`` is high only during a drain, and ``fab_out_valid``,
  ``fab_out_data`` and ``fab_out_color`` hold while ``fab_out_ready`` is low.
* Every wavelet has the color of ``COLORS.OUT``. From the request of a write
  that changes it until a sum leaves with the new color, the old color is
  also accepted, and after that only the new one. A write made with more than
  256 sums of the drain to go must reach one of them.
* ``cfg_ack`` rises only while ``cfg_req`` is high, once for each request, and
  falls only after ``cfg_req`` has fallen. ``cfg_rdata`` of a read holds while
  ``cfg_ack`` is high.
* ``fab_in_ready``, ``fab_out_valid`` and ``cfg_ack`` are never unknown, and
  the data outputs are known whenever they are valid.

The bench keeps its own count of the ``clk`` edges at which ``fab_in_valid`` is
high and ``fab_in_ready`` is low. The count is cleared while ``rst_n`` is low,
because the tile's synchronized reset clears any edge counted before it, and it
starts again at the first edge after the clear with ``fab_in_ready`` high. The
tile takes ``STALL_COUNT`` at one edge of a read, so a read must equal the
bench's count when no edge between the request and ``cfg_ack`` stalled, and
must lie between the counts at those two times otherwise. Every run reads it at
rest in its closing counter check and fails if it was never compared exactly.

The bench drives every input a fifth of a period after the clock edge and
judges transfers on the values before the edge, so both simulators agree on
every cycle.

Results
-------

All eleven runs pass in Verilator and in the four-state simulator, with the
same cycle counts in both; the four-state runs of release 1.4 were made on the
ECO's patched copy of the sources. In the sign-off's build of release 1.4 (run
eco-02) they take 4.1 s together, the longest ``core_reset`` with 0.93 s. The random and all-ones start states were run on the ten earlier
runs, before the ``queue`` run, the short resets of ``core_reset`` and
``STALL_COUNT`` were added, and have not been repeated since.

================ ======== ======== ================================= ========
Run              Cycles   Stalled  Figure                            Result
================ ======== ======== ================================= ========
``workload``     44,694   0        ``macs_per_cycle`` 64.000,        pass
                                   ``macs_per_cycle_vector`` 42.508
``rows8``        70,827   2,020    ``macs_per_cycle_rows8`` 64.000   pass
``rows5``        47,599   627      ``macs_per_cycle_rows5`` 64.000   pass
``random``       83,638   1,971    ``macs_per_cycle_random`` 34.956  pass
``contention``   47,819   2,624    1.000 bundles per cycle with two  pass
                                   and with three sources
``regs``         47,951   877      slowest response 6 cycles, 7 for  pass
                                   an accumulator
``core_reset``   167,103  16, 0    pending requests answered 110 and pass
                                   122 cycles after the reset ends,
                                   ``STALL_COUNT`` read 0 at 124,
                                   first activation after a short
                                   reset 93 cycles after it ends,
                                   7 of 7 directory writes hold
                                   ``DIR_HIGH``; of 275 replayed
                                   writes cut by a config reset,
                                   257 performed whole and 18
                                   withdrawn
``cfg_reset``    48,061   1,203    every cut write took effect whole pass
``drain``        25,299   10,064   152 writes of ``COLORS.OUT``      pass
``regmap``       33,304   4,646                                      pass
``queue``        47,720   1,171    65 activations in 68 cycles       pass
                                   behind each long row
================ ======== ======== ================================= ========

The stalled edges are the bench's count at the run's last ``STALL_COUNT`` read,
which every run matched exactly. For ``core_reset`` they are the count before
the third reset and the count at the end, since each reset clears it.

Each check was seen to fail once. A sum changed by one in a case file, a
wrong expected ``ID`` and a missing case file each fail their run. So do the
rate, bundle, response-bound and clear-window checks when their limits are
moved past the measured values. With the reset allowance taken away, the
reset checks fail in the first two cycles of each reset, which shows that
they watch the ports. The hold, drain-window, handshake, whole-or-none and
accumulator-series checks failed when their input was corrupted.

The two newest checks failed on a scratch copy of the RTL with one line
changed. With the credit test of one partition's link reading two credits as
none, ``queue`` failed because that partition's third short row waited about
195 cycles for the long row. With the partition links released from reset
before the accumulator clear had ended, the first short reset in
``core_reset`` left the input closed until the stall limit, because a credit
returned in the cycle of the reset was counted twice and the clear never saw
all credits home. The unit test of the ``queue`` case failed when the run of
empty rows after a long row was made shorter than that row.

The directory writes across a core reset failed on the RTL of release 1.2,
whose core reset cleared ``DIR_HIGH`` before the write that the register port
replays after the clear. The four writes whose reset fell 1 to 2 ``cfg_clk``
cycles after the request stored 0 in bits 38:32; in the three later ones the
acknowledge that was crossing completed the write, which had stored 1::

   error: DIR[4003] written across a core reset 3/3 cfg_clk cycles after the request holds 00000000 in bits 38:32, not DIR_HIGH's 1

The replayed directory writes cut by a config reset fail on the RTL of
release 1.3, which lowered the replay flag as soon as the request fell, even
in the cycle in which the core half had started the write. With seeds 7, 11,
12 and 13, 4, 5, 3 and 4 of the 275 points stored the new data with bits
38:32 at 0, each with the config reset falling 76.5 or 79.3 ``clk`` cycles
after ``rst_n`` rose, and the four-state simulator gave the same 4 failures
at seed 7; release 1.4's RTL passes at all four seeds::

   error: DIR[1031] written across a core reset of 7 clk cycles, cut by a config reset 76.5 clk cycles after rst_n rose: read 83d45729 with DIR_HIGH 00000000, not 83d45729 with 1 or 17f7a78a with 0

Before the config monitor accepted an acknowledge in the two cycles after
``cfg_rst_n`` falls, the same sweep reported about twenty acknowledges with no
request on either RTL, each one or two ``cfg_clk`` edges after the fall, where
the master had already lowered ``cfg_req``. The narrowed check still fails
elsewhere: on a scratch copy of release 1.4's RTL whose config half takes a
request with ``cfg_req`` low, it reported acknowledges with no request in
``regs``, ``core_reset`` and ``workload`` (3, 20 and 20).

The release 1.1 RTL fails ten of the eleven runs. ``ID`` reads 0x0001_0410 in
``regs`` and ``regmap``, and ``STALL_COUNT`` reads 0 wherever the ports had
stalled, for example in ``drain``::

   error: STALL_COUNT read 0, the ports stalled on 1664 to 1686 edges during the read
   error: STALL_COUNT read 0, the ports stalled on 10064 edges

Only ``workload``, in which no edge stalls and no ``ID`` is read, passes. A
scratch copy whose counter also counted during the clear failed ``core_reset``
alone, at the read after the third reset::

   error: STALL_COUNT 90 at the first read after a core reset, not 0

Scratch copies with other single faults failed as follows. With the counter's
reset removed, ``core_reset`` read 70 after the reset. With ``fab_in_valid``
left out of the enable, every run read several thousand edges too many. With
the read select returning ``VECTOR_COUNT``, every run failed, and with the tile
registers decoded from four address bits instead of three, ``regmap`` read
``ID`` at 0x00008 and the count at 0x0000F. The bench's own conditions failed
on a scratch bench each: no stalled edge before the third reset, ``fab_in_valid``
low for two edges of a reset, a drain that stalls fewer edges than it must, no
exact read in a run, a read at rest whose access stalled, and a script step of
an unknown kind.

The color check failed on a scratch copy of the drain merge whose output
register took ``COLORS.OUT`` only between drains: ``drain`` reported that the
writes during each of its two drains reached none of their sums.

Mutants
-------

For the committed RTL, the sign-off's mutant check catches 30 of its 30 drawn
mutants and 18 of the 20 drawn in control logic. Two earlier survivors are now
caught, and the two that remain cannot be seen at the ports. One drawn mutant
lies in the stall counter.

+--------------------------------+-------------------------------------------------+----------------+
| Mutant                         | What the ports see                              | Caught by      |
+================================+=================================================+================+
| ``dispatch.sv`` line 46, bit 1 | Two credits read as none and none as some. A    | ``queue``      |
| of a credit count inverted in  | link loses a credit only by sending, so its     |                |
| the credit test                | count never falls below two and no queue        |                |
|                                | overflows. The sums stay exact, but a           |                |
|                                | partition takes two activations behind a busy   |                |
|                                | row instead of four and the input waits for     |                |
|                                | that row.                                       |                |
+--------------------------------+-------------------------------------------------+----------------+
| ``spmm_tile.sv`` line 126,     | The partition links leave reset before the      | ``core_reset`` |
| ``!clearing`` stuck at 1       | accumulator clear. After a reset whose pin is   |                |
|                                | low for two edges the partitions are still      |                |
|                                | running when the links restart, so a credit     |                |
|                                | returned then is counted twice and the input    |                |
|                                | never opens again.                              |                |
+--------------------------------+-------------------------------------------------+----------------+
| ``tile_regs.sv`` line 106,     | ``STALL_COUNT`` also counts the edges of the    | ``core_reset`` |
| ``!clear_seen`` stuck at 1     | reset and the clear while ``fab_in_valid`` is   |                |
|                                | high, so the read after the third reset         |                |
|                                | returns 90 instead of 0.                        |                |
+--------------------------------+-------------------------------------------------+----------------+
| ``value_store.sv`` line 69,    | Nothing. The odd value macro is also read in    | none           |
| ``access_odd`` stuck at 1      | cycles in which it was idle before. Every cycle |                |
|                                | whose read data is used already enabled the     |                |
|                                | macro at the same address, and writes are       |                |
|                                | unchanged. The extra reads only change the      |                |
|                                | window of a block that is not valid, whose      |                |
|                                | product lanes stay clock gated and masked.      |                |
|                                | Only power changes.                             |                |
+--------------------------------+-------------------------------------------------+----------------+
| ``drain_merge.sv`` line 185,   | Nothing that the specification forbids. The     | none           |
| ``out_free`` stuck at 1 for    | output register takes ``COLORS.OUT`` in every   |                |
| ``out_color``                  | cycle, also while its sum waits behind a full   |                |
|                                | port stage, so a write of ``COLORS.OUT`` then   |                |
|                                | reaches that sum, one sum earlier than in the   |                |
|                                | design. The port still holds every wavelet and  |                |
|                                | the color still changes once, from old to new,  |                |
|                                | and the specification leaves free which sum     |                |
|                                | takes it. In ``drain`` 61 of the 152 writes     |                |
|                                | reach a sum one earlier, and the run passes.    |                |
|                                | In the cycle after a core reset acts during     |                |
|                                | such a hold, ``fab_out_color`` shows the new    |                |
|                                | color with ``fab_out_valid`` low, where no      |                |
|                                | color is promised.                              |                |
+--------------------------------+-------------------------------------------------+----------------+

Limits
------

* The specification gives no synchronizer depth for the resets. The bench
  allows two cycles of the domain's clock, as a two-flop synchronizer needs.
* The response bounds hold at the stated clocks. At a slower core clock
  (2.5 ns) the register port exceeds 8 ``cfg_clk`` cycles, which the
  specification does not forbid.
* Where the specification leaves the order free, the bench checks the set of
  allowed results. An accumulator read during its updates must be a whole
  number of those updates, and a write into a burst must be followed by at
  least every update accepted after its ``cfg_ack``.
* The bus is changed three cycles after a request only when the tile was
  idle at the request. For a request pending across a core reset, or raised
  just after one, it is held until ``cfg_ack``, so the capture of those
  requests is not tested.
* No write cut by a config reset failed to take effect, even with the reset
  in the same cycle as the request, because the config half takes a request
  within the synchronizer's two cycles. The "not at all" outcome is accepted
  but was never seen.
* Directory, header and value writes during traffic go to unused words or
  rewrite used words with the same data. Writes that change the weights are
  checked at rest in ``regmap``.
* Reads of ``STAGE`` are acknowledged but their value, 0 by the
  specification, is not checked. ``scan_out`` is not checked.
* The bench's register master changes ``cfg_we``, ``cfg_addr`` and
  ``cfg_wdata`` three ``cfg_clk`` cycles after raising ``cfg_req``, where the
  specification has the master hold them until ``cfg_ack`` rises. It raises
  requests with the core domain idle, where the tile takes them within two
  cycles, and the accesses across a core reset hold their fields until
  ``cfg_ack``.
* Across a core reset the bench writes the directory with ``DIR_HIGH`` at 1
  only. A ``DIR_HIGH`` write or a directory read pending across a reset and a
  second core reset during the replayed write are not run. A config reset
  across the replayed write is run for directory writes alone, at one seed
  in the sign-off's runs (seeds 11, 12 and 13 were run by hand), and it
  samples the phase between the two clocks at the eleven core reset lengths,
  not at every phase.
* After a short reset the bench waits for the input to open only up to its
  stall limit of 50,000 cycles. The specification gives the clear's 64 cycles
  but no bound on when the input opens, so a credit counted twice shows as a
  stalled run and not as a named error.
* The ``queue`` check shows that a partition holds at least four activations
  behind a busy row. A deeper queue would also pass.
* ``STALL_COUNT`` never wraps in a run, since that takes 2^32 stalled edges.
* A read of ``STALL_COUNT`` during stalls is only held between the counts at
  its request and its ``cfg_ack``. The bench's window starts when ``cfg_req``
  rises, a few edges before the tile takes the request.
* No ``STALL_COUNT`` read is pending across a core reset, and the edges that
  the tile counts between the pin falling and its synchronized reset are never
  seen, because the reset clears them.
* Where ``fab_in_ready`` rises in the first cycle after the clear, a counter
  that starts at the end of the clear reads the same as one that starts when
  ``fab_in_ready`` rises, so the bench does not tell the two apart there.
* ``workload`` and ``core_reset`` end with no stalled edge, so their closing
  reads check only that nothing was counted.
