part-05: port buffers, denser grid and the whole sign-off
=========================================================

The two faults of part-04 were mended at their cause and the partition was
built again from the power grid to the GDS at ``6331273``. Placement put a
BUFx4 on 363 ports whose nets met a gate or a flop before repair, and the grid
has M5 straps every 2.16 um and M6 straps every 4.32 um.

Sign-off was then run whole, in both modes. Every check passed but
``record``, which found no row of the partition in ``runs/signoff.csv``::

  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 30 pin shapes on M6; VSS over its 30 pin shapes on M6
  PASS  drc          3 of 3 items passed
          note: 28047 markers lie in 11 rules that stock blocks break too, and are not judged
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for spmm_part: run once with --record, and commit it

======================== ============ ============
Figure                   part-04      part-05
======================== ============ ============
setup slack, func SS     +31.6 ps     +13.7 ps
setup slack, func TT     +185.8 ps    +169.1 ps
hold slack, func FF      +8.8 ps      +6.2 ps
hold slack, func SS      +23.3 ps     +20.1 ps
setup slack, shift SS    +4,253 ps    +4,213 ps
port skew                15.5 ps      8.2 ps
clock skew               24.5 ps      17.4 ps
static drop, VDD         1.77%        0.67%
port buffers missing     11           0
placed cells             21,135       20,899
utilization              51.8%        51.6%
router violations        0            0
======================== ============ ============

A second whole run with ``--record`` wrote the 22 figures of the partition
to ``runs/signoff.csv`` and ended::

  SIGNOFF PASS spmm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop fell to 4.7 mV, still at the accumulator banks. The port buffers
cost the port paths a few picoseconds, and setup at SS is again bound by the
accumulate loop of banks 3 and 2, from read data to write data of the same
macro (10.1 ps in the flow's own extraction, 13.7 ps at sign-off). Its
last stage at sign-off is a hold buffer on ``wdata_in[61]`` of bank 2
(75 ps), which the write data needs because the forwarding registers reach
the same pins with little delay::

       1    0.6508    0.0389    0.0445    0.8737 v _21997_/SN (FAx1_ASAP7_75t_SL)
       2    9.6425    0.1070    0.0542    0.9279 ^ _21998_/Y (INVx1_ASAP7_75t_SL)
       1    5.2335    0.0461    0.0751    1.0029 ^ hold2823/Y (BUFx2_ASAP7_75t_R)
                      0.0346    0.0004    1.0033 ^ g_bank[2].u_acc_bank.u_rf.u_macro/wdata_in[61] (fakeregfile_64x64)
                                          0.0137   slack (MET)

Global routing left setup at -15.9 ps (TNS -36.0 ps) after its repair,
within the 20 ps floor below which the stage stops, and detailed routing
with extraction gave +10.1 ps. The floor was seen to stop the stage once, on
a scratch copy with the floor set to +50 ps::

  Error: route_floor.tcl, 47 route: setup slack -15.855072021484375 ps at global route, below the floor of 50 ps The hold
figure at FF equals the flow's 6 ps margin. Flat timing across the tile has
read hold inside a partition 4 to 6 ps worse than the partition alone, so
that margin is what the tile has left.

Slack on paths that touch the memories, and the power and drop, rest on the
memories' typical-only views and the power given for them, so they are
estimates. The deck ran on 40 of the die's 196 windows, and the memories are
black boxes in both decks because the kit has no layout of them.
