source flow/common/platform.tcl
source flow/part/config.tcl
run_hook cts

read_db $::env(PART_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $scan_clock] getNet]

# macro clock pins off the clock
# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of the registers. Their clock pins leave the clock net
# here and are hung on the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off $scan_clock"

# register tree
# Clock wires are estimated on M5 (rc.tcl), where the tree is routed. The
# buffers are LVT, which keeps the insertion delay short without the leakage
# of SLVT. Skew is bounded at 15 ps, half the port registers' 30 ps window.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -max_skew 15 \
  -apply_ndr root_only

# the leaf nets of the free branches and their drivers
proc is_flop_clock {iterm} {
  expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} {
      lappend leaf_drivers $inst
      break
    }
  }
}
puts "cts: [llength $leaf_drivers] leaf buffers drive registers"

# macro clock pins on the register tree
# Each macro clock pin gets a buffer of its own, fed from the net that feeds
# the nearest leaf buffer, so the macro is clocked at the depth of the
# registers beside it and adds no load to their leaf.
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}
set macro_buffers {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaf_drivers {
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $iterm connect $feed
  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set location [list [expr {double([lindex [$nearest getLocation] 0]) / $dbu}] [expr {double([lindex [$nearest getLocation] 1]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [get_pins "$macro/$pin"] -location $location \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  lappend macro_buffers $buffer
}
puts "cts: [llength $macro_buffers] macro clock pins hung on the register tree"

detailed_placement
check_placement -verbose

# scan_en buffer tree, built by repair at placement
set scan_buffers 0
set widest 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr scan_buffers
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "cts: scan_en reaches its loads through $scan_buffers buffers and inverters, at most $widest pins a net"

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set reports $::env(PART_DIR)/reports
report_worst_slack -max -digits 1 > $reports/cts_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing_before.rpt
report_tns -digits 1 >> $reports/cts_timing_before.rpt

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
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

write_db $::env(PART_DIR)/cts.odb
write_def $::env(PART_DIR)/cts.def

# clock arrival at the port registers, the lane registers and the macros
# One mean arrival of the registers on port paths carries every port budget,
# so their spread at each corner is what the top sees.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc clock_pins_of {pins} {
  set clock_pins {}
  foreach inst [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]] {
    set cell [get_cells $inst]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend clock_pins [get_pins $inst/CLK]
    }
  }
  return $clock_pins
}
proc arrival_summary {label pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-4s %-22s %5d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $times] $mean $low $high [expr {$high - $low}]
}
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [list $scan_clock scan_en]} {
    lappend port_inputs $port
  }
}
set input_registers [clock_pins_of [get_fanout -from $port_inputs -endpoints_only]]
set output_registers [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only]]
set port_registers [concat $input_registers $output_registers]
set lane_registers {}
set free_registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_full_name [$pin instance]]
  if {![string match SDFH* [get_property [get_cells $inst] ref_name]]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[string match ICG* [get_property [$driver instance] ref_name]]} {
    lappend lane_registers $pin
  } else {
    lappend free_registers $pin
  }
}
set macro_pins [lmap iterm $macro_clock_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
set record [open $reports/cts_clock.rpt w]
puts $record [format "%-4s %-22s %5s %8s %8s %8s %8s" corner group pins mean early late spread]
foreach corner $corners {
  puts $record [arrival_summary "input port registers" $input_registers $corner]
  puts $record [arrival_summary "output port registers" $output_registers $corner]
  puts $record [arrival_summary "all port registers" $port_registers $corner]
  puts $record [arrival_summary "free registers" $free_registers $corner]
  puts $record [arrival_summary "lane gated registers" $lane_registers $corner]
  puts $record [arrival_summary "macro clock pins" $macro_pins $corner]
}
close $record
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $reports/cts_clock.rpt
}

