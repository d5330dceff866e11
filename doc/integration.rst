Integration notes
=================

The tile ``spmm_tile`` holds four placements of the hardened partition
``spmm_part`` around a shared top. This document gives the partition
boundary, which chip integration and the partition's own sign-off rely on.

Partition boundary
------------------

Every partition port is driven by a register on one side and received by a
register on the other, with no logic gate on the path across the boundary.
The partition has no instance number: the top routes every bundle by column
block, so all four placements hold the same netlist.

=================== ===== =======================================================
Port                Dir   Protocol
=================== ===== =======================================================
``clk``             in    core clock
``rst_n``           in    the tile's synchronized core reset, active low,
                          registered once more inside the partition
``act_valid``       in    one-cycle pulse per activation, with ``act_value``,
                          ``act_hdr_start``, ``act_hdr_count`` and
                          ``act_val_offset``; sent only against a credit
``act_credit``      out   one-cycle pulse each time the activation queue pops
                          an entry; the top starts with four credits
``prod_valid``      out   product bundle valid, with ``prod_cblk`` (column
                          block) and ``prod_data`` (lane ``l`` in bits
                          ``16l+15:16l``)
``prod_ready``      in    registered in the top's receiving skid; a bundle moves
                          in each cycle in which ``prod_valid`` and
                          ``prod_ready`` are both high
``acc_valid``       in    one-cycle bundle for this partition, with
                          ``acc_cblk`` (local block, column block bits 7:2) and
                          ``acc_data``; always accepted
``acc_slot_req``    out   one-cycle pulse: a register access to the accumulators
                          is waiting for a slot; at most one is outstanding
``acc_slot``        in    one-cycle pulse granting the requested slot, never in
                          a cycle with ``acc_valid``; the access then passes the
                          bank pipeline in place of a bundle
``drain_start``     in    one-cycle pulse: read and clear all 1,024 sums
``drain_valid``     out   sum valid, with ``drain_data``; sums leave in local
                          order, block 0 lanes 0 to 15 first
``drain_ready``     in    registered in the top's receiving skid
``drain_idle``      out   high when the partition has no activation, bundle,
                          update or register access in flight and is neither
                          clearing nor draining
``reg_req``         in    one-cycle pulse with ``reg_we``, ``reg_addr`` (offset
                          in the partition space) and ``reg_wdata``; one access
                          outstanding at a time
``reg_ack``         out   one-cycle pulse ending the access, with ``reg_rdata``
``scan_en``         in    shift enable
``scan_in[3:0]``    in    chain inputs, all on ``clk``
``scan_out[3:0]``   out   chain outputs
=================== ===== =======================================================

Latency from the product register to the accumulator write is seven cycles for
every source and destination pair, the partition's own included:

===== =================================================== ==========
Edge  Register                                            Level
===== =================================================== ==========
0     product register (``mac_lanes``)                    source
1     product port register (``prod_out``)                source
2     crossbar input skid, at the source's port corner    top
3     crossbar output register, at the destination corner top
4     bundle port register (``acc_bank`` input)           destination
5     bank distribution register                          destination
6     bank read, address sampled by the macro             destination
7     bank write, result sampled by the macro             destination
===== =================================================== ==========

A bundle that loses arbitration or meets a full skid waits and arrives later;
the stages are the same.
