set reports $out_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# what the rounds repair: none, timing, or all (also slew and capacitance)
set eco_mode $::env(TILE_ECO)
if {$eco_mode ni {none timing all}} {
  error "eco: TILE_ECO is $eco_mode, expected none, timing or all"
}
set eco_setup_margin $setup_margin
# The rounds judge slew at the cells' own limit. A tighter one repaired so
# many pins that the route stalled where the vertical channel meets the
# north strip; the last check below reads slew as the sign-off does.
set eco_slew_limit 320

# Rounds of extraction, repair and route, until nothing is left. The nets that
# a round routes again move their neighbours' wires, and on the layout of
# release 1.3 that left 1 to 3 pins under 0.4 ps over the limit in rounds 3
# and 4, each on another net, so the last two rounds are for those.
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  # the port budgets' reference on the extracted wires (see cts.tcl)
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $::env(TILE_SDC)
  if {$eco_mode eq "all"} {
    set_max_transition $eco_slew_limit [current_design]
  }
  set limit_misses [eco_figures $reports/eco_round_$round.rpt]
  if {$round == 1} {
    file copy -force $reports/eco_round_1.rpt $reports/eco_before.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits_round_$round.rpt
  set misses [expr {$eco_mode eq "all" ? $limit_misses : 0}]
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set setup_miss [expr {$setup_slack < ($round == 1 ? $eco_setup_margin : 0)}]
  set hold_miss [expr {$hold_slack < 0}]
  puts [format "eco: round %d, %d slew and capacitance misses on the extracted wires (%s), setup %.1f ps, hold %.1f ps" \
    $round $limit_misses [expr {$eco_mode eq "all" ? "repaired" : "not repaired"}] $setup_slack $hold_slack]
  if {$misses == 0 && !$setup_miss && !$hold_miss} {
    break
  }
  if {$eco_mode eq "none"} {
    puts "eco: the repair is switched off (TILE_ECO=none)"
    break
  }
  # the last round fails on any pin over the cells' limit or any timing miss
  if {$round == $rounds} {
    set_max_transition 320 [current_design]
    set over_limit [eco_figures $reports/eco_round_${round}_cells.rpt]
    if {$over_limit > 0 || [worst_slack -max] < 0 || $hold_miss} {
      error "eco: misses left after $rounds rounds, see $reports/eco_round_$round.rpt"
    }
    break
  }

  # repair
  if {$misses > 0 || $setup_miss || $hold_miss} {
    # the nets over a limit, by their pins in the report, and their drivers
    set channel [open $reports/eco_limits_round_$round.rpt]
    set repair_nets [dict create]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} {
        continue
      }
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        error "eco: no instance $name of the limit report"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set repair_nets [$net getName] $net
      }
    }
    close $channel
    set repair_drivers [dict create]
    foreach net [dict values $repair_nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set repair_drivers [[$iterm getInst] getName] 1
        }
      }
    }
    puts "eco: [dict size $repair_nets] nets over a limit, [dict size $repair_drivers] drivers"

    # Every other net and cell is kept from the repair, which on the whole
    # tile buffered thousands of nets over the partitions and overflowed.
    remove_fillers
    set kept_nets {}
    foreach net [$block getNets] {
      if {[dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 0
      } elseif {![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
    }
    set kept_insts {}
    foreach inst [$block getInsts] {
      if {![dict exists $repair_drivers [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
      }
    }

    note_cells

    # guides for every net, wires kept
    if {$round == 1} {
      set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve
      global_route -allow_congestion
    }
    global_route -start_incremental
    if {$misses > 0} {
      repair_design
    }
    foreach net $kept_nets {
      $net setDoNotTouch 0
    }
    foreach inst $kept_insts {
      $inst setDoNotTouch 0
    }
    if {[worst_slack -max] < $eco_setup_margin} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[worst_slack -min] < 0} {
      repair_timing -hold -hold_margin $hold_margin
    }

    place_and_route_changes
  }
}

# Clock leaves
# The clock tree groups registers by region, and two tile registers on the
# south strip's top row stand within the array's 1 um margin, so they joined
# the south arm's leaf 103 and 114 um away (85.1 ps of clock slew at TT, run
# tile-16). A register more than 80 um from its leaf buffer is hung on the
# nearest leaf here, after the rounds, so that only the two leaves' nets are
# routed again. Every other register stands within 55 um of its leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkleaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set far_sinks {}
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $leaf || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 80 * $dbu} {
      lappend far_sinks [list $iterm $leaf]
    }
  }
}
if {[llength $far_sinks]} {
  global_route -start_incremental
  # the extracted wires are dropped first, since they lack the moved pins
  estimate_parasitics -global_routing
  note_cells
  set clock_nets [dict create]
  foreach sink $far_sinks {
    lassign $sink iterm old_leaf
    lassign [[$iterm getInst] getLocation] x y
    set nearest NULL
    set nearest_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set old_net [$iterm getNet]
    set new_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict set clock_nets [$old_net getName] $old_net
    dict set clock_nets [$new_net getName] $new_net
    puts [format "eco: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$old_leaf getName] \
      [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  }
  foreach net [dict values $clock_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  place_and_route_changes
}

# Port budgets
# The rounds time the partitions by their views, so the top's side of a port
# can take more than its share. This pass times the partitions at their
# budgets and first swaps the threshold of the slowest cell on each port path
# under the margin, which keeps every wire, then sizes the cells of the paths
# still short.
set budget_mode $::env(TILE_ECO_BUDGETS)
if {$budget_mode ni {0 1}} {
  error "eco: TILE_ECO_BUDGETS is $budget_mode, expected 0 or 1"
}
if {$budget_mode} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $::env(TILE_SDC)
  time_partitions_at_budgets 1
  set budget_report $reports/eco_budgets.rpt
  file delete -force $budget_report
  set before_paths [llength [port_paths $eco_setup_margin]]
  set before_slack [worst_slack -max -scene SS]
  report_checks -path_delay max -scene SS -group_path_count 20 -endpoint_path_count 1 -slack_max $eco_setup_margin \
    -fields {cap slew} > $reports/eco_budgets_before_paths.rpt

  set swaps {}
  for {set pass 1} {$pass <= 50} {incr pass} {
    set changed 0
    set seen [dict create]
    foreach path [port_paths $eco_setup_margin] {
      set slowest NULL
      set slowest_delay -1
      set previous {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $seen [$inst getName]] &&
              [faster_master [[$inst getMaster] getName]] ne "NULL" && $arrival - $previous > $slowest_delay} {
            set slowest $inst
            set slowest_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$slowest ne "NULL"} {
        dict set seen [$slowest getName] 1
        set old [[$slowest getMaster] getName]
        $slowest swapMaster [faster_master $old]
        lappend swaps [format "%s %s %s %.1f" [$slowest getName] $old [[$slowest getMaster] getName] $slowest_delay]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  set swap_slack [worst_slack -max -scene SS]
  set channel [open $budget_report a]
  puts $channel [format "port paths under %.0f ps at SS against the budgets: %d, worst %.1f ps" $eco_setup_margin $before_paths $before_slack]
  puts $channel "threshold swaps: [llength $swaps] (cell, from, to, its delay on the path)"
  foreach swap $swaps {
    puts $channel "  $swap"
  }
  puts $channel [format "after the swaps: %d port paths under %.0f ps, worst %.1f ps" \
    [llength [port_paths $eco_setup_margin]] $eco_setup_margin $swap_slack]
  close $channel
  puts [format "eco: %d threshold swaps on the port paths, setup %.1f to %.1f ps at SS against the budgets" \
    [llength $swaps] $before_slack $swap_slack]

  # sizing of the paths still short
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failing [port_paths $eco_setup_margin]
    if {![llength $failing]} {
      break
    }
    set sized_cells [dict create]
    foreach path $failing {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set sized_cells [$inst getName] $inst
          }
        }
      }
    }
    remove_fillers
    note_cells
    set kept_insts {}
    foreach inst [$block getInsts] {
      if {![dict exists $sized_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
      }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}
    foreach inst $kept_insts {
      $inst setDoNotTouch 0
    }
    place_and_route_changes
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    read_sdc $::env(TILE_SDC)
    time_partitions_at_budgets 1
    set channel [open $budget_report a]
    puts $channel [format "sizing %d: %d paths under the margin (%d cells), worst %.1f ps after" $attempt [llength $failing] [dict size $sized_cells] \
      [worst_slack -max -scene SS]]
    close $channel
  }
  report_checks -path_delay max -scene SS -group_path_count 20 -endpoint_path_count 1 -slack_max $eco_setup_margin \
    -fields {cap slew} > $reports/eco_budgets_after_paths.rpt
  budget_figures $budget_report "port paths at SS against the budgets, worst by endpoint"
  puts [format "eco: setup %.1f ps at SS against the partitions' budgets after the pass" [worst_slack -max -scene SS]]
  release_partition_budgets

  # the pass must keep the sign-off's own checks
  read_sdc $::env(TILE_SDC)
  set_max_transition 320 [current_design]
  set over_limit [eco_figures $reports/eco_budgets_views.rpt]
  if {$over_limit > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "eco: the budget pass left misses against the views, see $reports/eco_budgets_views.rpt"
  }
}

# Slew as the sign-off reads it
# The sign-off's extraction lumps a long straight wire into one resistor,
# and reads up to 1.4 times the flow's slew there. Each net that it finds
# over 320 ps is repaired against the limit scaled by that net's own ratio of
# the two readings.
if {$eco_mode eq "all"} {
  for {set check 1} {$check <= 3} {incr check} {
    set misses [signoff_slew_misses $check]
    puts "eco: [llength $misses] pins over 320 ps at SS as the sign-off reads the wires"
    if {![llength $misses]} {
      break
    }
    if {$check == 3} {
      error "eco: pins over 320 ps left as the sign-off reads the wires, see $reports/eco_signoff_slew_$check.rpt"
    }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    read_sdc $::env(TILE_SDC)
    set limit 320.0
    set repair_nets [dict create]
    foreach miss $misses {
      lassign $miss name pin slew
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name of the sign-off's slew reading"
      }
      set net [[$inst findITerm $pin] getNet]
      dict set repair_nets [$net getName] $net
      set own [get_property [get_pins $name/$pin] slew_max]
      set limit [expr {min($limit, floor(320.0 * $own / $slew))}]
    }
    puts "eco: [dict size $repair_nets] nets repaired against $limit ps on the flow's extraction"
    set_max_transition $limit [current_design]
    remove_fillers
    note_cells
    set kept_nets {}
    foreach net [$block getNets] {
      if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
    }
    global_route -start_incremental
    repair_design
    foreach net $kept_nets {
      $net setDoNotTouch 0
    }
    place_and_route_changes
  }
}

# the database and DEF are written before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# the figures after the rounds against the cells' own limit of 320 ps
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(TILE_SDC)
set_max_transition 320 [current_design]
set over_limit [eco_figures $reports/eco_after.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_after.rpt
if {$eco_mode ne "none" && ($over_limit > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0)} {
  error "eco: misses left after the stage, see $reports/eco_after.rpt"
}
