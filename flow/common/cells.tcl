# cells kept out of synthesis and repair
# flops without a scan twin, negative-edge flops and latches go with the weak xp cells
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_*
  DHLx* DLLx*
}

# scan flops enter only through the swap after the floorplan
set synthesis_dont_use [concat $dont_use_cells {SDF*}]

# scan twin of each flop that synthesis may use
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set tap_cell TAPCELL_ASAP7_75t_R
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell {TIELOx1_ASAP7_75t_R L}
set hold_buffer BUFx2_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
