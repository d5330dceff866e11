source [file join [file dirname [info script]] common.tcl]
tile_hook cts

read_db $tile_dir/place.odb
source flow/common/rc.tcl
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $tile_dir/reports
file mkdir $reports

# directory clock pins off the clock
# The tree builder would put the directory memories on one macro tree with the
# partitions and clock them far ahead of the registers around them. Their
# clock pins leave the clock net here and are hung on the register tree once
# it stands. The partitions' clock pins stay on it.
set macro_clock_pins {}
foreach inst [instances_of fakeram7_2048x39] {
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] directory clock pins taken off their clock"

# clock taps
# The partitions cover most of the die, so one tree over the whole tile put its
# upper levels wherever the channels left room and ran them up and down the
# vertical channel, ten levels deep, with registers clocked up to 1.28 ns
# after the root. The sinks of clk are split instead by where they stand: the
# west column, the south strip, each horizontal arm, and each vertical arm with
# the clock pins of the two partitions beside it. Each group gets a tap buffer
# at the centre of its sinks and a tree of its own, and the trunk from the
# port to the taps is built last, balanced on the latency behind each tap.
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north
set margin [expr {round(1.0 * $dbu)}]
set tap_groups {west south west_arm east_arm south_arm north_arm}
foreach group $tap_groups {
  set tap_sinks($group) {}
}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $array_west - $margin} {
    set group west
  } elseif {$y < $array_south - $margin} {
    set group south
  } elseif {$y > $array_north + $margin} {
    set group north_arm
  } elseif {$y >= $inner_south - $margin && $y <= $inner_north + $margin} {
    set group [expr {$x < ($inner_west + $inner_east) / 2 ? "west_arm" : "east_arm"}]
  } elseif {$x >= $inner_west - $margin && $x <= $inner_east + $margin} {
    set group [expr {$y < $inner_south ? "south_arm" : "north_arm"}]
  } else {
    set group [expr {$y < $inner_south ? "south_arm" : "north_arm"}]
  }
  lappend tap_sinks($group) [list $iterm $x $y]
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_nets {}
foreach group $tap_groups {
  set count [llength $tap_sinks($group)]
  if {$count == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $tap_sinks($group) {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap [odb::dbInst_create $block $tap_master clktap_$group]
  set net [odb::dbNet_create $block clktap_$group]
  $net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $net
  foreach sink $tap_sinks($group) {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $tap setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $tap setPlacementStatus PLACED
  lappend tap_nets clktap_$group
  puts [format "cts: tap %s with %d sinks at %.1f, %.1f um" $group $count \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
global_connect
detailed_placement

# clock trees
# The partitions' clock pins are sinks with the latency of their own trees,
# which their timing views give, so the builder clocks them that much earlier
# than the top's registers. Skew is bounded at 15 ps, as in the partition.
set tree_options {-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -max_skew 15 -apply_ndr root_only}
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm cfg_clk] getNet] getName]] {*}$tree_options
clock_tree_synthesis -clk_nets [$clock_net getName] {*}$tree_options

# leaf buffers of the register tree
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_drivers $inst
      break
    }
  }
}
puts "cts: [llength $leaf_drivers] leaf buffers drive registers"

# directory clock pins on the register tree
# Each pin gets a buffer of the leaf type, fed from the net that feeds the
# nearest leaf buffer of its own clock, so the memory is clocked at the depth
# of the registers beside it and adds its load to no register's leaf.
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return [$net getName]
}
foreach pin $macro_clock_pins {
  lassign $pin iterm clock_net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaf_drivers {
    if {[clock_root [[$leaf findITerm Y] getNet]] ne [$clock_net getName]} {
      continue
    }
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of [$clock_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect [[$nearest findITerm A] getNet]
  set macro [[$iterm getInst] getName]
  set location [lmap value [$nearest getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [get_pins "$macro/[[$iterm getMTerm] getName]"] -location $location \
    -buffer_name clkbuf_macro -net_name clknet_macro
}
puts "cts: [llength $macro_clock_pins] directory clock pins hung on the register tree"

detailed_placement
check_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/cts_timing_before.rpt
report_tns -digits 1 >> $reports/cts_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing_before.rpt

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_timing.rpt
report_tns -digits 1 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing.rpt
report_design_area >> $reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_db $tile_dir/cts.odb
write_def $tile_dir/cts.def

# clock arrival at the partitions' clock pins, the port registers and the directory
# Port budgets count from the mean arrival at the port registers of each
# clock, so their spread at each corner is what the tile's ports see. The
# partitions' own trees add the latency of their views behind the pins.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach inst [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]] {
    if {[string match SDFH* [get_property [get_cells $inst] ref_name]]} {
      lappend clock_pins [get_pins $inst/CLK]
    }
  }
  return $clock_pins
}
proc arrival_summary {label pins corner} {
  set lines {}
  array set times {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival]} {
      lappend times([lindex $arrival 0]) [lindex $arrival 1]
    }
  }
  foreach clock [lsort [array names times]] {
    set values $times($clock)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-4s %-8s %-24s %5d %8.1f %8.1f %8.1f %8.1f" $corner $clock $label [llength $values] \
      $mean $low $high [expr {$high - $low}]]
  }
  return $lines
}

set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk rst_n cfg_rst_n scan_en}} {
    lappend timed_inputs $port
  }
}
set input_registers [register_clock_pins [get_fanout -from $timed_inputs -endpoints_only]]
set output_registers [register_clock_pins [get_fanin -to [all_outputs] -startpoints_only]]
set partition_pins [lmap inst [instances_of spmm_part] {get_pins "[$inst getName]/clk"}]
set directory_pins [lmap pin $macro_clock_pins {
  set iterm [lindex $pin 0]
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

set record [open $reports/cts_clocks.rpt w]
puts $record [format "%-4s %-8s %-24s %5s %8s %8s %8s %8s" corner clock group pins mean early late spread]
foreach corner $corners {
  foreach line [concat \
      [arrival_summary "partition clock pins" $partition_pins $corner] \
      [arrival_summary "input port registers" $input_registers $corner] \
      [arrival_summary "output port registers" $output_registers $corner] \
      [arrival_summary "all port registers" [concat $input_registers $output_registers] $corner] \
      [arrival_summary "directory clock pins" $directory_pins $corner]] {
    puts $record $line
  }
}
puts $record ""
foreach corner $corners {
  foreach inst [instances_of spmm_part] {
    set arrival [clock_arrival [get_pins "[$inst getName]/clk"] $corner]
    puts $record [format "%-4s %-10s clock pin at %8.1f" $corner [$inst getName] [lindex $arrival 1]]
  }
}
close $record
foreach corner $corners {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
  report_clock_skew -scenes $corner -setup -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
  report_clock_skew -scenes $corner -hold -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
}

set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
puts "cts: $tree_cells cells drive clock nets"
