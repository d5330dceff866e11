source [file join [file dirname [info script]] common.tcl]
tile_hook eco

# ECO on the routed tile
# The extracted wires of the routed tile show slew misses that the estimates
# of the earlier stages do not: long nets of the top round the partitions and
# nets of the skids' heads that the global routes sized within their limit.
# Each net over its limit at either corner loses the mark that kept its wire
# through the earlier repairs, the repair buffers and resizes it on the
# extracted wires, only new and resized cells move, and only the nets whose
# cells moved, changed or came new are routed again; every other wire stays.
# A routed tile without a miss passes through unchanged.
read_db $tile_dir/routed.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set reports $tile_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the boxes of the violations of a router's report, in database units
proc violation_boxes {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file]
  set boxes {}
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  close $channel
  return $boxes
}

# the signal nets whose global route guides reach within margin of a box
proc nets_near_boxes {boxes margin} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$guide_box xMin] <= $x1 + $margin && [$guide_box xMax] >= $x0 - $margin &&
            [$guide_box yMin] <= $y1 + $margin && [$guide_box yMax] >= $y0 - $margin} {
          lappend found $net
          break
        }
      }
      if {[llength $found] && [lindex $found end] eq $net} {
        break
      }
    }
  }
  return $found
}

proc eco_figures {file} {
  global corners
  set channel [open $file w]
  foreach name $corners {
    puts $channel [format "%s setup %.1f tns %.1f hold %.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  close $channel
  # the cells' pins over a limit; the constraints give the ports none of
  # their own, and the tighter limit of the rounds would count them
  report_check_types -max_slew -max_capacitance -violators > $file.limits
  set channel [open $file.limits]
  set pins [regexp -all -line {^\S+/\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} [read $channel]]
  close $channel
  set channel [open $file a]
  puts $channel "pins over a slew or capacitance limit $pins"
  close $channel
  return $pins
}

# where each cell stands and what it is, to find the nets whose pins change
proc note_cells {} {
  global before block
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
}

# Legalizes the new and changed cells with every other cell held, routes
# again the nets whose cells moved, changed or came new, and lays fillers.
proc place_and_route_changes {} {
  global before block dbu reports vt_flavours
  # The horizontal channel's west mouth, between the directory strip and the
  # partitions, carries the top's nets between the west column and the
  # array, and the route of run tile-12's first ECO stalled there. New and
  # resized cells are kept out of it; in run tile-12 no new cell came there
  # either way, and the route closed only once the strap over the mouth
  # stacked no more down to the channel's rails (flow/tile/pdn.tcl).
  lassign [crossing_box] inner_west inner_south inner_east inner_north
  lassign [array_box] array_west array_south array_east array_north
  set margin [expr {round(6.0 * $dbu)}]
  set mouth [odb::dbBlockage_create $block [expr {$array_west - $margin}] [expr {$inner_south - $margin}] \
    [expr {$array_west + $margin}] [expr {$inner_north + $margin}]]

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex $before($name) 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  odb::dbBlockage_destroy $mouth
  check_placement

  # a net keeps its wires only if none of its cells moved, changed or came new
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  # The route has no wall-time limit (-droute_time_limit): with one, its last
  # quarter and its new starts went by the clock, and the same input routed
  # once with 5 violations and twice clean (run tile-14, steps d and f).
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco: $violations routing violations left"

  # The nets at a violation, and every net whose guides pass within 1 um of
  # one, lose their wires and are routed again, up to three times: the
  # repaired nets between the west column and the array all turn into the
  # horizontal channel at its west mouth, where the routes of run tile-12's
  # ECO stalled with 1 to 8 violations, and rerouting the two nets at each
  # left them there.
  for {set attempt 1} {$attempt <= 3 && $violations > 0} {incr attempt} {
    set rerouted 0
    set again [dict create]
    foreach name [violation_nets $reports/eco_drc.rpt] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        error "eco: no net $name of the violation report"
      }
      dict set again [$net getName] $net
    }
    foreach net [nets_near_boxes [violation_boxes $reports/eco_drc.rpt] $dbu] {
      dict set again [$net getName] $net
    }
    foreach net [dict values $again] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set channel [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "eco: $rerouted nets routed again, $violations routing violations left"
  }
  # Rerouting nets beside the violations with every other wire held left
  # 2 to 44 violations at the mouth (run tile-12, steps g and h). Then every
  # signal and clock net loses its wires, keeps its guides, and the whole
  # tile is routed again, as the route stage routed it (12.5 minutes there
  # in run tile-12).
  if {$violations > 0} {
    set rerouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set channel [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "eco: every net routed again ($rerouted), $violations routing violations left"
  }
  if {$violations > 0} {
    error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
  }
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  if {$antennas > 0} {
    error "eco: $antennas antenna violations"
  }

  set filler_cells {}
  foreach vt $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $filler_cells
  global_connect
  check_placement
}

# TILE_ECO chooses what the stage repairs: none only measures and writes the
# routed tile as it is; timing repairs setup and hold on the extracted wires;
# all (the flow's choice) also the nets over their slew and capacitance
# limits. The route of that repair stalled at the horizontal channel's west
# mouth while the directory strips covered it (run tile-12, steps e to h),
# and closed in every round once they stood above the channel (run tile-13).
set eco_mode $::env(TILE_ECO)
if {$eco_mode ni {none timing all}} {
  error "eco: TILE_ECO is $eco_mode, expected none, timing or all"
}
# The sign-off's extraction read the worst setup path 13.1 ps worse than the
# flow's (run tile-13: -0.1 ps against +13.0 ps from fab_in_color[4]), so the
# ECO repairs setup up to 20 ps on the flow's extraction.
set eco_setup_margin 20
# The rounds judge and repair slew against the cells' own limit on the
# flow's extraction, and the stage's last check reads it as the sign-off does
# (below). Against 288 ps, 90% of the limit, the first round on run tile-15's
# layout repaired 645 pins, and its route stalled with 66 violations where the
# vertical channel meets the north strip; against 320 ps it repaired 395 and
# routed clean.
set eco_slew_limit 320

# Rounds: each extracts the wires, and stops the ECO when nothing is left to
# repair; else it repairs and routes again. The first round's buffers on the
# long nets cost setup (-60.2 ps at SS on run tile-12's first try), which the
# repair of setup in the same round takes back.
set rounds 4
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

    # The repair acts on these nets and their drivers alone: on the whole tile it
    # also sharpened the edges of every net over the partitions, with 4,088
    # buffers and 2,309 resized cells, whose new routes overflowed (run tile-12).
    # Every other net and cell is kept from it for this call.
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

    # guides for every net, with the reserve of the route stage; the routed
    # nets keep their wires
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

# Port budgets
# The rounds judge the partitions by their views, as the sign-off does, and
# their repair stops once a path meets the period, so the top's side of a
# port took what the partition left over (run tile-14: 569.5 ps of the 500 ps
# share of acc_slot_req, 315 ps of it in three RVT buffers). This pass times
# the partitions at their budgets and speeds up the top's cells on every port
# path under the margin: first the threshold, one flavour at a time and the
# slowest cell of each path first, which keeps every wire, since the kit's
# flavours of a cell differ only in their implant layers; then, for paths
# still failing, the size of their cells, which the changes' route follows.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# the setup paths at SS under the slack given that start or end at a partition
proc port_paths {slack} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scene SS -slack_max $slack -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path points]
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [get_property $cell ref_name] eq "spmm_part"} {
        lappend found $path
        break
      }
    }
  }
  return $found
}

proc budget_figures {file title} {
  set channel [open $file a]
  puts $channel "$title"
  foreach path [port_paths 1e6] {
    set points [get_property $path points]
    puts $channel [format "  %-60s %8.1f" [get_full_name [get_property [lindex $points end] pin]] [get_property $path slack]]
  }
  close $channel
}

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

  # The paths still under the margin get their cells sized, the rest of the
  # tile kept from the repair; the new sizes are placed and routed as a
  # round's.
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
# The flow's extraction and the sign-off's put the same resistance and
# capacitance on a net, but the sign-off's lays a long straight wire as one
# resistor with its coupling capacitance at one end: on u_part_1's
# acc_data[172] of run tile-14 1,803 ohms with 31.6 of the net's 41.0 fF
# behind it, an Elmore delay of 77.2 ps against 44.0 ps over the flow's
# 48 ohm pieces, so the sign-off read 234.2 ps of slew at the pin where the
# flow read 162.1 ps. Over the pins above 150 ps the sign-off read up to 1.44
# times the flow's slew, and on one net of step d 334.5 against 261.5 ps. So
# the stage ends by reading slew as the sign-off does (flow/tile/extract.tcl)
# against the cells' own limit, and each net over it is repaired here against
# the limit scaled by that net's own ratio of the two readings.
proc signoff_slew_misses {check} {
  global tile_dir reports
  set def $tile_dir/eco_wires.def
  set report $reports/eco_signoff_slew_$check.rpt
  write_def $def
  file delete -force $report
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$tile_dir/eco_wires.spef EXTRACT_REPORT=$report \
      EXTRACT_SLEW_LIMIT=320 $::env(EXTRACT_TOOL) -no_init -no_splash -threads 4 -exit flow/tile/extract.tcl \
      > $tile_dir/eco_extract_$check.log 2>@1} message] || ![file exists $report]} {
    error "eco: the sign-off's reading of slew stopped, see $tile_dir/eco_extract_$check.log"
  }
  set misses {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name pin slew]} {
      lappend misses [list [string map {\\ {}} $name] $pin $slew]
    }
  }
  close $channel
  return $misses
}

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
write_db $tile_dir/final.odb
write_def $tile_dir/final.def
write_verilog $tile_dir/final.v

# the figures after the rounds against the cells' own limit of 320 ps
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(TILE_SDC)
set_max_transition 320 [current_design]
set over_limit [eco_figures $reports/eco_after.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_after.rpt
if {$eco_mode ne "none" && ($over_limit > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0)} {
  error "eco: misses left after the stage, see $reports/eco_after.rpt"
}
