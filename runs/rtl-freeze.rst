rtl-freeze: RTL frozen at 003fc66
=================================

The RTL of both levels is frozen at commit ``003fc66``. Later changes need a
reason from a report, a review or a failing test, and each is recorded in
``runs/`` with that reason.

Changes since the trial netlist
-------------------------------

The last changes before the freeze came from the tile's placed and clock-tree
timing (run tile-08):

* ``crossbar_skid``: each lane reads its head through its own copy of the read
  pointer. One pointer for the whole bus started the slowest crossbar path,
  -204 ps after the clock tree, 145 ps of it in the select tree along the
  channel.
* ``spmm_tile``, ``crossbar_skid``, ``crossbar_dest``: every unit takes the
  synchronized core reset, and the end of the accumulator clear, through a
  register of its own beside it. The broadcast from the synchronizer missed by
  352 ps at placement. Every unit leaves reset one cycle later and in the same
  order, and the interface now allows three cycles instead of two between
  ``rst_n`` falling and the fabric ports closing.

The bench passes all 15 items with both changes (64 MACs per cycle on rows of
four, five and eight blocks), and the latency test gives seven cycles for all
16 pairs.

Outline
-------

================================ ================= =================================
Level                            Outline           From
================================ ================= =================================
``spmm_part``                    core 127.44 um    54% utilization on the final
                                 square, die       placement (design area 8,718 um2
                                 131.76 um         with the 11 macros, run part-07)
``spmm_tile``                    328.32 um square  the partition's die, two 12 um
                                                   channels, the 50 um west column
                                                   and the 35 um keep-out strip
                                                   (``doc/floorplan.rst``, Outline)
================================ ================= =================================

The partition's outline follows from its placed scan netlist with the measured
allowances for hold, repair and the clock tree (run part-06): 52.2% at
placement and 53.8% with those still to come, against the 54% target within two
points (``make part-check``). The tile places 32,062 cells of its own, 4,646 um2,
around the four partitions (run tile-08).
