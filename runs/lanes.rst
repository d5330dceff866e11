Lane count from the first synthesis
===================================

The specification plans 16 lanes a partition and accepts 8 once trial
synthesis gives the area, a block then taking two cycles. The first full-size
synthesis of each level, with 16 lanes, gave these counts.

============ ============= ============ =========================================
Level        Estimate      Synthesized  Run
============ ============= ============ =========================================
spmm_part    26,000        17,253       part-01, RTL ``ae38d21``
spmm_tile    15,000 own    15,684 own   trial synthesis of the top, RTL
                                        ``f97d642``, partition as a black box
============ ============= ============ =========================================

The partition came out about a third below its estimate. Its cells are
dominated by the 16 multipliers, the eight banks' adders and forwarding
registers and the crossbar port registers, all of which scale with the lane
count, so 8 lanes would take the count further from the estimate, to roughly
11,000. ``LANES`` therefore stays at 16, as planned, and the throughput target
stays at 64 MACs per cycle. No function was added or removed to approach the
estimate.
