source [file join [file dirname [info script]] common.tcl]
tile_hook route

read_db $tile_dir/cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

set reports $tile_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve

# The channels overflow until the crossbar's structure changes, so the route
# is kept with its overflow, which the congestion report and the arms measure.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing_before.rpt
report_tns -digits 1 >> $reports/grt_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing_before.rpt

# setup at the slow corner, hold at the fast one, on the global routes
repair_timing -setup -setup_margin $setup_margin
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

# channel arms
set block [ord::get_db_block]
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north

# each arm: the axis its tracks cross, its span on that axis, its mouth at the
# crossing and its far end, with a cut every 5 um from the mouth outward
set arms [list \
  south x $inner_west $inner_east $inner_south $array_south \
  north x $inner_west $inner_east $inner_north $array_north \
  west y $inner_south $inner_north $inner_west $array_west \
  east y $inner_south $inner_north $inner_east $array_east]
set layers_along(x) {M3 M5 M7}
set layers_along(y) {M2 M4 M6}
set step [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

proc cuts {mouth far step} {
  set list {}
  set direction [expr {$far > $mouth ? 1 : -1}]
  for {set c [expr {$mouth + $direction * $step / 10}]} {($far - $c) * $direction > 0} {incr c [expr {$direction * $step}]} {
    lappend list $c
  }
  return $list
}

# tracks along an arm: those of the layer's own direction inside the arm, less
# those that the supply straps and rails of that layer cover
proc arm_tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  # only wires that run along the arm take its tracks; via pads are local
  set long [expr {$high - $low}]
  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x" && [$box getDY] > $long} {
          lappend covered [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } elseif {$axis eq "y" && [$box getDX] > $long} {
          lappend covered [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  set total 0
  set free 0
  foreach position $positions {
    if {$position <= $low || $position >= $high} {
      continue
    }
    incr total
    set blocked 0
    foreach span $covered {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  list $total $free
}

# wires across each cut of each arm, one per net and track position
proc read_segments {file} {
  set channel [open $file]
  set segments {}
  set net ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set net [lindex $fields 0]
    } elseif {[llength $fields] == 6 && [lindex $fields 2] eq [lindex $fields 5]} {
      lappend segments [linsert $fields 0 $net]
    }
  }
  close $channel
  return $segments
}

proc arm_use {segments axis low high cut_list layers} {
  foreach cut $cut_list {
    foreach layer $layers {
      set count($cut,$layer) 0
    }
  }
  foreach segment $segments {
    lassign $segment net x1 y1 layer x2 y2
    if {[lsearch -exact $layers $layer] < 0} {
      continue
    }
    if {$axis eq "x"} {
      if {$x1 != $x2 || $x1 <= $low || $x1 >= $high} {
        continue
      }
      set from [expr {min($y1, $y2)}]
      set to [expr {max($y1, $y2)}]
      set where $x1
    } else {
      if {$y1 != $y2 || $y1 <= $low || $y1 >= $high} {
        continue
      }
      set from [expr {min($x1, $x2)}]
      set to [expr {max($x1, $x2)}]
      set where $y1
    }
    foreach cut $cut_list {
      if {$cut > $from && $cut < $to && ![info exists seen($net,$layer,$where,$cut)]} {
        set seen($net,$layer,$where,$cut) 1
        incr count($cut,$layer)
      }
    }
  }
  return [array get count]
}

set routed [read_segments $tile_dir/route.segments]
set demand [read_segments $tile_dir/demand.segments]

set report [open $reports/arms.rpt w]
puts $report "channel arms: tracks along each arm and the wires that cross each cut, from the crossing outward"
puts $report "tracks are the layer's own tracks inside the arm, free of supply wires; demand is the unlimited route"
foreach {arm axis low high mouth far} $arms {
  set layers $layers_along($axis)
  set cut_list [cuts $mouth $far $step]
  array unset routed_count
  array unset demand_count
  array set routed_count [arm_use $routed $axis $low $high $cut_list $layers]
  array set demand_count [arm_use $demand $axis $low $high $cut_list $layers]
  set free_total 0
  set line "arm $arm: width [format %.3f [microns [expr {$high - $low}]]] um, tracks"
  foreach layer $layers {
    lassign [arm_tracks $layer $axis $low $high] total free
    set free_total [expr {$free_total + $free}]
    append line " $layer $free/$total"
  }
  puts $report "$line, free $free_total"
  puts $report [format "  %-9s %s %6s %7s %6s" "from" [join [lmap layer $layers {format %5s $layer}] " "] "routed" "demand" "share"]
  set peak_demand 0
  set peak_routed 0
  foreach cut $cut_list {
    set used 0
    set wires 0
    set per_layer {}
    foreach layer $layers {
      lappend per_layer [format %5d $routed_count($cut,$layer)]
      incr used $routed_count($cut,$layer)
      incr wires $demand_count($cut,$layer)
    }
    puts $report [format "  %6.1f um %s %6d %7d %5.0f%%" [microns [expr {abs($cut - $mouth)}]] [join $per_layer " "] \
      $used $wires [expr {100.0 * $wires / $free_total}]]
    set peak_demand [expr {max($peak_demand, $wires)}]
    set peak_routed [expr {max($peak_routed, $used)}]
  }
  puts $report [format "  peak: routed %d, demand %d of %d free tracks (%.0f%%)" $peak_routed $peak_demand $free_total \
    [expr {100.0 * $peak_demand / $free_total}]]
  puts "arm $arm: peak demand $peak_demand wires on $free_total free tracks, routed $peak_routed"
}
close $report
