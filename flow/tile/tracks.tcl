# Wires that cross each channel and the strip, counted from global route
# segments against the tracks that the supply leaves free. The router uses
# 1 - router_reserve of those tracks, so shares are given of that usable part.

# tracks of a layer between low and high on its own grid, less those that a
# supply wire covers where it crosses the cut at position at
proc free_tracks {layer_name axis low high at} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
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
        if {$axis eq "x" && [$box yMin] <= $at && [$box yMax] >= $at} {
          lappend covered [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } elseif {$axis eq "y" && [$box xMin] <= $at && [$box xMax] >= $at} {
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
  if {[llength $segments] == 0} {
    error "no route segments in $file"
  }
  return $segments
}

# Wires across a cut: for axis x the cut is the line y = at over low < x < high
# and the wires run in y, for axis y the line x = at over low < y < high.
# One wire per net, layer and track.
proc wires_across {segments axis at low high layers} {
  foreach layer $layers {
    set count($layer) 0
  }
  foreach segment $segments {
    lassign $segment net x1 y1 layer x2 y2
    if {[lsearch -exact $layers $layer] < 0} {
      continue
    }
    if {$axis eq "x"} {
      if {$x1 != $x2 || $x1 <= $low || $x1 >= $high || $at <= min($y1, $y2) || $at >= max($y1, $y2)} {
        continue
      }
      set where $x1
    } else {
      if {$y1 != $y2 || $y1 <= $low || $y1 >= $high || $at <= min($x1, $x2) || $at >= max($x1, $x2)} {
        continue
      }
      set where $y1
    }
    if {![info exists seen($net,$layer,$where)]} {
      set seen($net,$layer,$where) 1
      incr count($layer)
    }
  }
  lmap layer $layers {set count($layer)}
}

# one line of the report: routed wires by layer, free and usable tracks, and
# the unlimited route's demand as a share of the usable tracks
proc cut_line {name routed demand axis at low high layers} {
  global router_reserve
  set per_layer [wires_across $routed $axis $at $low $high $layers]
  set used [tcl::mathop::+ {*}$per_layer]
  set wires [tcl::mathop::+ {*}[wires_across $demand $axis $at $low $high $layers]]
  set free 0
  set tracks {}
  foreach layer $layers {
    lassign [free_tracks $layer $axis $low $high $at] total layer_free
    incr free $layer_free
    lappend tracks "$layer $layer_free/$total"
  }
  set usable [expr {int((1.0 - $router_reserve) * $free)}]
  set line [format "%-28s %-52s routed %5d (%s) demand %5d, usable %5d of %5d free, %4.0f%%" $name \
    [join $tracks ", "] $used [join $per_layer /] $wires $usable $free [expr {100.0 * $wires / max(1, $usable)}]]
  return $line
}

proc channel_report {routed_file demand_file report_file} {
  global keepout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routed [read_segments $routed_file]
  set demand [read_segments $demand_file]
  lassign [crossing_box] inner_west inner_south inner_east inner_north
  lassign [array_box] array_west array_south array_east array_north
  set die [$block getDieArea]
  set keepout_edge [expr {[$die xMax] - round($keepout * $dbu)}]
  set north_top [$die yMax]
  set um [expr {round(5.0 * $dbu)}]

  set report [open $report_file w]
  puts $report "wires across each cut: routed by the limited route, demand by the unlimited one, against usable tracks"

  # M7 over each north partition, near its south edge, at its middle and near
  # its north edge; the north-east one west and east of the keep-out's edge
  set low_cut [expr {$inner_north + 2 * $um}]
  set mid_cut [expr {($inner_north + $array_north) / 2}]
  set high_cut [expr {$array_north - 2 * $um}]
  foreach {name low high} [list \
      "M7 over north-west" $array_west $inner_west \
      "M7 over north-east" $inner_east $keepout_edge \
      "M7 north-east past keep-out" $keepout_edge $array_east] {
    foreach {where at} [list south $low_cut middle $mid_cut north $high_cut] {
      puts $report [cut_line "$name, $where" $routed $demand x $at $low $high M7]
    }
  }

  # north and south arms of the vertical channel, every 20 um
  foreach {name from to} [list "north arm" $inner_north $array_north "south arm" $inner_south $array_south] {
    set step [expr {($to > $from ? 1 : -1) * 20 * $dbu}]
    for {set at [expr {$from + $step / 4}]} {($to - $at) * ($step > 0 ? 1 : -1) > 0} {incr at $step} {
      puts $report [cut_line [format "%s at %.0f um" $name [microns [expr {abs($at - $from)}]]] $routed $demand \
        x $at $inner_west $inner_east {M3 M5 M7}]
    }
  }

  # west and east arms of the horizontal channel, every 20 um
  foreach {name from to} [list "west arm" $inner_west $array_west "east arm" $inner_east $array_east] {
    set step [expr {($to > $from ? 1 : -1) * 20 * $dbu}]
    for {set at [expr {$from + $step / 4}]} {($to - $at) * ($step > 0 ? 1 : -1) > 0} {incr at $step} {
      puts $report [cut_line [format "%s at %.0f um" $name [microns [expr {abs($at - $from)}]]] $routed $demand \
        y $at $inner_south $inner_north {M2 M4 M6}]
    }
  }

  # the gap between the north-east partition and the keep-out
  foreach offset {2 15 30} {
    set at [expr {$keepout_edge + $offset * $dbu}]
    if {$at < $array_east} {
      puts $report [cut_line "gap at keep-out + $offset um" $routed $demand y $at $array_north \
        [expr {[$die yMax] - round($keepout * $dbu)}] {M2 M4 M6}]
    }
  }

  # the strip across the line above the vertical channel, and at other places
  set middle [expr {($inner_west + $inner_east) / 2}]
  foreach {name at} [list "strip, middle" $middle \
      "strip, west quarter" [expr {($array_west + $middle) / 2}] \
      "strip, east quarter" [expr {($middle + $keepout_edge) / 2}]] {
    puts $report [cut_line $name $routed $demand y $at $array_north $north_top {M2 M4 M6}]
  }
  close $report
}
