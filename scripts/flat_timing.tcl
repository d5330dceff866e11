source flow/common/libraries.tcl
source [file join $::env(HOOK_DIR) flat_timing.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set partitions {u_part_0 u_part_1 u_part_2 u_part_3}

# libraries and both levels' netlists, linked from Liberty alone with the hierarchy kept
foreach lib [concat $std_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Taps, fill and decaps have no Liberty view and no signal pin, so copies of
# the netlists without them are read.
proc logic_only {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$} $text {} text]
  set copy [file join $::report_dir $name.v]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "flat timing: $count taps, fill and decaps left out of $path"
  return $copy
}

read_verilog [logic_only $::env(FLAT_PART_NETLIST) spmm_part]
read_verilog [logic_only $::env(FLAT_TILE_NETLIST) spmm_tile]
link_design -hier spmm_tile

foreach instance $partitions {
  if {[get_cells $instance] eq ""} {
    error "flat timing: the tile has no instance $instance"
  }
}

# parasitics of each level
set parasitics {}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  read_spef $::env(FLAT_TILE_SPEF)
  lappend parasitics tile
}
if {$::env(FLAT_PART_SPEF) ne ""} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
  lappend parasitics partition
}

# drivers whose nets have loads and no parasitics
set drivers [unannotated_drivers]
set unannotated [llength $drivers]
if {[llength $parasitics] > 0} {
  set unannotated 0
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "flat timing: the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads] > 0} {
      incr unannotated
    }
  }
}
puts "flat-timing $mode $corner parasitics [expr {[llength $parasitics] ? [join $parasitics +] : {none}}] unannotated $unannotated"

# constraints of the tile in this mode, with the clock trees propagated
set ::clock_tree_built 1
read_sdc constraints/spmm_tile.sdc
set_propagated_clock [all_clocks]

# The partition's memories have a typical view only, and inside a flat tile
# they get the doubled derate that the partition's own constraints give them.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# worst setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold_${mode}_${corner}.rpt

puts [format "flat-timing %s %s setup %.1f hold %.1f setup_total %.1f hold_total %.1f" \
  $mode $corner $setup $hold $setup_total $hold_total]
