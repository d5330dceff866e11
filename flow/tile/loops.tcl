# crossbar loops
# Each skid output of a bit on the partition's north edge feeds the two
# destinations in its own horizontal arm and the two in the other arm. The far
# branch of the outer bits runs along the arm and through the crossing. That of
# the inner bits is buffered in the south or north strip straight below or
# above its driver and again below or above its far loads, so that it runs on
# M7 over a partition, along the strip and over the far partition into the far
# arm, and leaves the mouths to the outer bits. Bits on the east edge cross the
# vertical channel directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north
set middle_x [expr {($inner_west + $inner_east) / 2}]

set loop_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set center_bits 64
set corner_reach [expr {round(6.0 * $dbu)}]
set keepout_west [expr {[[$block getDieArea] xMax] - round(($keepout + 1.0) * $dbu)}]

# rows of each strip, nearest the partitions first
set band_depth [expr {round(6.0 * $dbu)}]
set band_rows(south) {}
set band_rows(north) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $array_south && [$box yMin] >= $array_south - $band_depth} {
    lappend band_rows(south) [list [expr {$array_south - [$box yMax]}] $row]
  } elseif {[$box yMin] >= $array_north && [$box yMax] <= $array_north + $band_depth} {
    lappend band_rows(north) [list [expr {[$box yMin] - $array_north}] $row]
  }
}
foreach strip {south north} {
  set band_rows($strip) [lmap entry [lsort -integer -index 0 $band_rows($strip)] {lindex $entry 1}]
  if {[llength $band_rows($strip)] == 0} {
    error "loops: no rows in the $strip strip beside the partitions"
  }
}

# sites taken by fixed cells in those rows
array set taken {}
proc mark_taken {row first count} {
  global taken
  for {set site $first} {$site < $first + $count} {incr site} {
    set taken($row,$site) 1
  }
}

proc row_site {row x} {
  set site_width [[$row getSite] getWidth]
  expr {int(floor(double($x - [lindex [$row getOrigin] 0]) / $site_width))}
}

foreach strip {south north} {
  foreach row $band_rows($strip) {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin] || [$cell xMin] >= [$box xMax] || [$cell xMax] <= [$box xMin]} {
        continue
      }
      set first [row_site $row [$cell xMin]]
      set last [row_site $row [expr {[$cell xMax] - 1}]]
      mark_taken $row $first [expr {$last - $first + 1}]
    }
  }
}

# a free run of sites in the strip's rows, nearest x first
proc place_in_strip {inst strip x} {
  global band_rows taken
  set width [[$inst getMaster] getWidth]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 30 -30 40 -40} {
    foreach row $band_rows($strip) {
      set site_width [[$row getSite] getWidth]
      set sites [expr {int(ceil(double($width) / $site_width))}]
      set first [expr {[row_site $row $x] - $sites / 2 + $offset}]
      if {$first < 0 || $first + $sites > [$row getSiteCount]} {
        continue
      }
      set free 1
      for {set site $first} {$site < $first + $sites} {incr site} {
        if {[info exists taken($row,$site)]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      mark_taken $row $first $sites
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[lindex [$row getOrigin] 0] + $first * $site_width}] [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "loops: no free sites in the $strip strip near x [microns $x] for [$inst getName]"
}

proc add_buffer {name driver_net loads strip x} {
  global block loop_buffer
  set inst [odb::dbInst_create $block $loop_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setDoNotTouch 1
  place_in_strip $inst $strip $x
  return $net
}

# Bus nets of each source: a skid cell of a bit on the north edge that drives
# both far destinations. The loop buffers stand under the partitions' pins of
# that bit, to which the skid and the destinations will be drawn.
proc pin_x {inst bus bit} {
  set iterm [$inst findITerm "$bus\[$bit\]"]
  if {$iterm eq "NULL"} {
    error "loops: [$inst getName] has no pin $bus\[$bit\]"
  }
  center_x_of [$iterm getBBox]
}

proc center_x_of {box} {
  expr {([$box xMin] + [$box xMax]) / 2}
}

set part_of {}
foreach inst [instances_of spmm_part] {
  dict set part_of [instance_index $inst] $inst
}

set looped(south) 0
set looped(north) 0
set centered 0
foreach source {0 1 2 3} {
  set far [expr {$source % 2 ? {0 2} : {1 3}}]
  set mouth [expr {$source % 2 ? $inner_east : $inner_west}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![info exists bus_bit_of($inst)] || $bus_bit_of($inst) in $east_bits ||
        ![string match "u_crossbar?u_source_$source?*" [$inst getName]]} {
      continue
    }
    set bit $bus_bit_of($inst)
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set far_loads {}
      set reached {}
      foreach load [$net getITerms] {
        set name [string map {\\ {}} [[$load getInst] getName]]
        if {[$load isInputSignal] && [regexp {^u_crossbar\.u_dest_(\d)\.} $name -> dest] && $dest in $far} {
          lappend far_loads $load
          if {$dest ni $reached} {
            lappend reached $dest
          }
        }
      }
      if {[llength $reached] != 2} {
        continue
      }
      set x [pin_x [dict get $part_of $source] prod_data $bit]
      set far_x [pin_x [dict get $part_of [lindex $far 0]] acc_data $bit]
      lappend candidates [list [expr {abs($x - $mouth)}] $net $x $far_x $far_loads]
    }
  }

  # outer bits and those by the corner through the crossing, the rest in loops
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  set rank 0
  foreach entry $candidates {
    lassign $entry distance net x far_x far_loads
    incr rank
    if {$rank <= $center_bits || $distance < $corner_reach} {
      incr centered
      continue
    }
    set strip [expr {$rank % 8 < 3 ? "south" : "north"}]
    if {$strip eq "north" && max($x, $far_x) > $keepout_west} {
      set strip south
    }
    set name "loop_${source}_$rank"
    set first [add_buffer ${name}_near $net $far_loads $strip $x]
    set second_loads {}
    foreach iterm [$first getITerms] {
      if {[$iterm isInputSignal]} {
        lappend second_loads $iterm
      }
    }
    add_buffer ${name}_far $first $second_loads $strip $far_x
    incr looped($strip)
  }
  puts "loops: source $source has [llength $candidates] bus nets in its horizontal arm"
}
puts "loops: $centered far branches through the crossing, $looped(south) through the south strip, $looped(north) through the north strip"
