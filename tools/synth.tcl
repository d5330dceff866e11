source flow/common/libraries.tcl
source flow/common/cells.tcl

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, macros last because the first library sets the units
read_liberty [concat $std_libs(SS) $macro_libs]
set_dont_use $synthesis_dont_use

read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]
flow_source $platform_dir/setRC.tcl

# registers stay as written, so the RTL checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
# the constraints source the sign-off helper from its own folder
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Synthesis times the logic 5% later than layout does, so that placement wires
# find the accumulate loop and the lane expansion built with room to spare.
set_timing_derate -late 1.10 -cell_delay

# an always-enabled clock gate is still kept
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt

# threshold mix
set cells [get_cells *]
set total 0
set slvt 0
set area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_pct %.1f" $share]
close $summary
puts [format "standard cells %d, area %.1f um2, SLVT %d (%.1f%%)" $total $area $slvt $share]

write_netlist $out/$top.v
