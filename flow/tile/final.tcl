source [file join [file dirname [info script]] common.tcl]
tile_hook final

read_db $tile_dir/route.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set reports $tile_dir/reports
file mkdir $reports

# TILE_ROUTE_ITERATIONS cuts the detailed route short, to try the stages behind it
set route_options {}
if {$::env(TILE_ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(TILE_ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_options

# violations left by the router
if {![file exists $reports/route_drc.rpt]} {
  error "final: the router wrote no violation report"
}
set channel [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "final: $violations routing violations left"

# The router can stall a few violations short of a clean route where the
# strip meets the vertical channel (25 in run tile-11). The signal nets at
# each violation lose their wires and are routed again, up to three times.
set block [ord::get_db_block]
for {set attempt 1} {$attempt <= 3 && $violations > 0 && $::env(TILE_ROUTE_ITERATIONS) eq ""} {incr attempt} {
  set rerouted 0
  foreach name [violation_nets $reports/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "final: no net $name of the violation report"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "final: $rerouted nets routed again, $violations routing violations left"
}
if {$::env(TILE_CLEAN_ROUTE) && $violations > 0} {
  error "final: $violations routing violations left, see $reports/route_drc.rpt"
}

# the kit states no antenna rules, so a violation here is a fault of the setup
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  error "final: $antennas antenna violations"
}

# Each threshold flavour has its own implant layer, so gaps beside LVT and
# SLVT cells take fillers of that flavour.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement

# the database is written before extraction, which drops the router's
# patches; the ECO stage (eco.tcl) writes the final layout from it
write_db $tile_dir/routed.odb

# routed timing at each corner on extracted wires, with the port budgets'
# reference chosen on them (see cts.tcl)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(TILE_SDC)
set summary [open $reports/route_timing.rpt w]
puts $summary "routing violations $violations"
foreach name $corners {
  puts $summary [format "%s setup %.1f tns %.1f hold %.1f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $summary
report_design_area >> $reports/route_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
