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
  if {[get_cells -quiet $instance] eq ""} {
    error "flat timing: the tile has no instance $instance"
  }
}

# parasitics of each level, the partition's once for every instance
set spef_files {}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  dict set spef_files spmm_tile $::env(FLAT_TILE_SPEF)
} else {
  puts "flat timing: the tile has no parasitics file, so its wires are unannotated"
}
if {$::env(FLAT_PART_SPEF) ne ""} {
  foreach instance $partitions {
    dict set spef_files $instance $::env(FLAT_PART_SPEF)
  }
} else {
  puts "flat timing: the partition has no parasitics file, so the wires of [join $partitions {, }] are unannotated"
}

proc read_level {level path} {
  if {$level eq "spmm_tile"} {
    read_spef $path
  } else {
    read_spef -path $level $path
  }
}

dict for {level path} $spef_files {
  read_level $level $path
}

# drivers with loads and no parasitics or with them in part, by level
# The annotation report judges partial parasitics only on the nets of the file
# read last, and counts the other nets as whole. Each file is therefore read
# once more, and the partial drivers are collected after each read.
set partly {}
set annotation [annotation_report]
dict for {level path} $spef_files {
  read_level $level $path
  set annotation [annotation_report]
  foreach name [dict get $annotation partial] {
    dict set partly $name 1
  }
}
dict set annotation partial [dict keys $partly]

set counts {}
foreach level [concat spmm_tile $partitions] {
  dict set counts $level {unannotated 0 partial 0}
}
foreach kind {unannotated partial} {
  foreach name [dict get $annotation $kind] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "flat timing: the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [net_load_count $net] == 0} {
      continue
    }
    set level spmm_tile
    regexp {^(u_part_\d+)/} $name -> level
    dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
  }
}

foreach level [concat spmm_tile $partitions] {
  set spef [expr {[dict exists $spef_files $level] ? [dict get $spef_files $level] : "none"}]
  puts [format "flat-timing %s %s level %s spef %s unannotated %d partial %d" $mode $corner $level $spef \
    [dict get $counts $level unannotated] [dict get $counts $level partial]]
}

# constraints of the tile in this mode, with the clock trees propagated
set ::clock_tree_built 1
read_sdc constraints/spmm_tile.sdc

# The partition's memories have a typical view only, and inside a flat tile
# they get the doubled derate that the partition's own constraints give them.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# The tile's own ports are judged by the tile's sign-off, against the mean
# clock arrival at the tile's registers, as its constraints define their
# budgets. In the flat view that mean counts the partitions' registers too,
# whose clock arrives later, and would shift every port budget by the
# difference (-8.2 ps of output hold at FF in run tile-10, +36.4 ps in the
# tile's sign-off). So the runs here leave the tile's ports out and judge
# every path between registers, within each level and across the partitions'
# edges.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# worst and total negative slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold_${mode}_${corner}.rpt

puts [format "flat-timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup $setup_total $hold $hold_total]
