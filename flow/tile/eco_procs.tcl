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
  # cells' pins over a limit, ports left out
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

# legalize new and changed cells, route their nets again, fill
proc place_and_route_changes {} {
  global before block dbu reports vt_flavours
  # New and resized cells are kept out of the horizontal channel's west
  # mouth, because the top's nets from the west column crowd it.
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
  # No wall-time limit, so that the route repeats exactly under any load.
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco: $violations routing violations left"

  # The nets at a violation and every net whose guides pass within 1 um of
  # one are routed again, up to three times, since rerouting only the nets
  # at a violation left it in place.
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
  # last resort: every net routed again on its guides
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

# the next faster threshold of a cell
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

# pins over 320 ps as the sign-off extracts the wires
proc signoff_slew_misses {check} {
  global out_dir reports
  set def $out_dir/eco_wires.def
  set report $reports/eco_signoff_slew_$check.rpt
  write_def $def
  file delete -force $report
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$out_dir/eco_wires.spef EXTRACT_REPORT=$report \
      EXTRACT_SLEW_LIMIT=320 $::env(EXTRACT_TOOL) -no_init -no_splash -threads 4 -exit flow/tile/extract.tcl \
      > $out_dir/eco_extract_$check.log 2>@1} message] || ![file exists $report]} {
    error "eco: the sign-off's reading of slew stopped, see $out_dir/eco_extract_$check.log"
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
