source flow/common/platform.tcl
source flow/part/config.tcl
source flow/part/estimates.tcl
run_hook floorplan

read_verilog $::env(PART_DIR)/synth/spmm_part.v
link_design spmm_part
read_sdc $::env(SDC_FILE)

# every endpoint timed and every constraint matched before any layout work
check_setup -unconstrained_endpoints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by kit name, in the order of their instance names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set banks [macros_of fakeregfile_64x64]
set values [macros_of fakeram_256x128]
set headers [macros_of fakeram_256x64]
if {[llength $banks] != 8 || [llength $values] != 2 || [llength $headers] != 1} {
  error "floorplan: expected 8 accumulator, 2 value and 1 header macros, found\
    [llength $banks], [llength $values] and [llength $headers]"
}

# outline from the netlist, with the allowances of config.tcl
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set library [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set twin [$library findMaster $scan_twin($flop)_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set hold_pins [driven_macro_inputs]
set hold_area [expr {$hold_pins * $hold_buffers_per_pin * [master_area [$library findMaster $hold_buffer]]}]
set growth [expr {$placement_repair_share + $timing_repair_share + $clock_tree_share}]
set final_area [expr {$cell_area * (1.0 + $growth) + $scan_area + $hold_area}]

# rows are 0.27 um and M4 tracks 0.048 um, both divide 2.16 um
set grid 2.16
set side [expr {sqrt(($final_area + $macro_area) / ($target_utilization - $tap_share))}]
# the west edge holds a value macro with the header macro on it
set side [expr {max($side, 84.24 + 42.0)}]
set side [expr {ceil($side / $grid) * $grid}]
set margin $core_margin
set die [expr {$side + 2 * $margin}]
puts [format "outline: cells %.1f um2, scan %+.1f, hold %.1f (%d macro inputs), final estimate %.1f, macros %.1f" \
  $cell_area $scan_area $hold_area $hold_pins $final_area $macro_area]
puts [format "outline: core %.2f um a side, die %.2f um" $side $die]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro placement
# Macro origins sit on a 0.432 um step in x (sites and M5 tracks) and a
# 2.16 um step in y, so every macro pin lands on an M4 track.
proc snap {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}
proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set x_step 0.432
set y_step $grid
set bank_width 8.36
set bank_pitch [snap_up 28.0 $y_step]
set value_width 16.72
set value_height [snap_up 84.0 $y_step]

# Accumulator banks stand in two columns along the east edge, from the south
# edge up, which leaves the north-east corner to the port registers. The west
# column is mirrored, so both columns face the channel that holds the adders,
# the forwarding registers and the hold buffers of the bank inputs.
set bank_channel 13.824
set east_column [snap [expr {$margin + $side - $bank_width}] $x_step]
set west_column [snap [expr {$east_column - $bank_channel - $bank_width}] $x_step]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {3 - $index % 4}]
  set y [expr {$margin + $row * $bank_pitch}]
  if {$index < 4} {
    put_macro $bank $west_column $y MY
  } else {
    put_macro $bank $east_column $y R0
  }
}

# Both value macros and the header macro are mirrored, so their pins face the
# align and walker logic in the middle. The channel behind the south value
# macro leaves room for the west one's wires and hold buffers.
set value_channel 6.48
set value_west [lindex $values 0]
set value_south [lindex $values 1]
put_macro $value_west $margin $margin MY
put_macro [lindex $headers 0] $margin [expr {$margin + $value_height}] MY
put_macro $value_south [snap_up [expr {$margin + $value_width + $value_channel}] $x_step] $margin MY

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Every bus pin stands on the north edge, over about 110 um from the port
# corner, which faces the horizontal channel in every placement. From there
# the tile carries each wire onto M7 over the north partitions up to the
# crossbar in the north strip. Handshake, block and slot pins come first, next
# to the corner, for the crossbar's control at the middle of the strip, and
# bit i of the product and of the bundle stand side by side, so both wires of
# a bit reach the strip in one column.
set north_pins [list prod_ready prod_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north_pins "prod_cblk\[$bit\]"
}
lappend north_pins acc_valid
for {set bit 0} {$bit < 6} {incr bit} {
  lappend north_pins "acc_cblk\[$bit\]"
}
lappend north_pins acc_slot acc_slot_req
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_pins "prod_data\[$bit\]" "acc_data\[$bit\]"
}

# pins on M5 tracks, spread evenly over the span
set corner_offset 1.2
set pin_span 110.0
set track 0.048
set steps [expr {$pin_span / $track / ([llength $north_pins] - 1)}]
set index 0
foreach pin $north_pins {
  set position [expr {$die - $corner_offset - round($index * $steps) * $track}]
  place_pin -pin_name $pin -layer M5 -location [list $position $die] -force_to_die_boundary
  incr index
}

# The other interfaces go to the south part of the east edge, next to the
# strips that carry dispatch, drain and register wires.
set control_region [format "right:1-%.2f" [expr {$die / 2}]]
foreach group {act_* drain_* reg_* scan_* {clk rst_n}} {
  set_io_pin_constraint -pin_names [get_ports $group] -region $control_region
  set_io_pin_constraint -pin_names [get_ports $group] -group
}
# One layer an edge: a mirrored copy shifts the M4 and M6 track offsets
# differently, so no placement of the copy keeps pins of both layers on track.
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

write_db $::env(PART_DIR)/floorplan.odb
