source [file join [file dirname [info script]] common.tcl]
tile_hook route

read_db $tile_dir/cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
time_partitions_at_budgets

set reports $tile_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve

# The route is kept with any overflow against the router's reserve, which the
# congestion report and the channel report measure; the detailed route of the
# final stage then fails on any violation that it leaves.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# the port budgets' reference on the global routes (see cts.tcl)
estimate_parasitics -global_routing
read_sdc $::env(TILE_SDC)
time_partitions_at_budgets
report_worst_slack -max -digits 1 > $reports/grt_timing_before.rpt
report_tns -digits 1 >> $reports/grt_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing_before.rpt

# Slew on the global routes. The placement's estimates put the strip's wires
# on M6, and 1,207 pins were over their slew limit at SS on this stage's
# routes, up to 1,060 ps against 320, most behind small buffers on long nets
# (run tile-10). The repair's own buffering here added 42,607 buffers to reach
# them (run tile-10), so each driver of such a net becomes the next stronger
# cell of its kind instead, in place, for a few rounds.
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind drive fast suffix]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {( \\( ) \\)} $kind]x(\\d+)(f?)_${suffix}\$" [$candidate getName] -> other other_fast] &&
          ($other > $drive || ($other == $drive && $other_fast eq "f" && $fast eq "")) &&
          ($best eq "" || $other < [lindex $best 0])} {
        set best [list $other $candidate]
      }
    }
  }
  return [lindex $best 1]
}

proc strengthen_slow_drivers {file} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set drivers {}
  set parsed 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^[^/\s]+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line]} {
      # a port, which its buffer drives
      incr parsed
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    incr parsed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route: no instance $inst_name of the slew report"
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $channel
  set channel [open $file]
  set flagged [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  if {$flagged != $parsed} {
    error "route: $parsed of the $flagged slew violations of $file were read"
  }
  set changed 0
  foreach inst [dict values $drivers] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      replace_cell [$inst getName] [$master getName]
      incr changed
    }
  }
  return [list [dict size $drivers] $changed]
}

estimate_parasitics -global_routing
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  lassign [strengthen_slow_drivers $reports/slew_round_$round.rpt] drivers changed
  puts "route: slew round $round, $drivers drivers of nets over their limit, $changed made stronger"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$changed == 0} {
    break
  }
}
report_check_types -max_slew -violators > $reports/slew_left.rpt

# Setup at the slow corner is repaired by sizing and threshold swaps alone, and
# hold at the fast one, on the global routes. Buffers added for setup here
# crowd the north strip and the channel mouth, where the detailed route then
# does not converge.
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing.rpt
report_tns -digits 1 >> $reports/grt_timing.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing.rpt
report_design_area >> $reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/grt_hold_paths.rpt

write_global_route_segments $tile_dir/route.segments
write_db $tile_dir/route.odb

# Demand, as a route without track limits lays it out. Its layers mean
# nothing, because unlimited routes all climb to the fastest layer, but the
# number of wires that cross a channel is what that channel must carry.
global_route -allow_congestion -infinite_cap
write_global_route_segments $tile_dir/demand.segments

source flow/tile/tracks.tcl
channel_report $tile_dir/route.segments $tile_dir/demand.segments $reports/channels.rpt
