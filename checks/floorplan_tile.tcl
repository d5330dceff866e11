source flow/common/libraries.tcl
source flow/tile/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(TILE_PART_LEF)]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check $name: pass, $detail"
  } else {
    puts "check $name: FAIL, $detail"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set partitions {}
set strips {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    spmm_part {lappend partitions $inst}
    fakeram7_2048x39 {lappend strips $inst}
  }
}

# square outline, as derived from the partition's size
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set side_ok 0
set derived 0.0
if {[llength $partitions] > 0} {
  set master [[lindex $partitions 0] getMaster]
  set part_width [um [$master getWidth]]
  set part_height [um [$master getHeight]]
  set needed [expr {max($west_column + 2 * $part_width + $channel,
                        $south_strip + 2 * $part_height + $channel + $keepout_clearance + $keepout)}]
  set derived [expr {ceil($needed / 2.16 - 1e-6) * 2.16}]
  set side_ok [expr {abs($width - $derived) < 0.001 && abs($height - $derived) < 0.001}]
}
report outline [expr {[$die dx] == [$die dy] && $side_ok}] \
  [format "die %.3f x %.3f um, %.3f um derived from the partition" $width $height $derived]

# partitions: count, orientation, port corners round the crossing
set bad {}
set corners {}
set placed_partitions {}
foreach inst $partitions {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 3} {
    lappend bad "[$inst getName] has no partition number"
    continue
  }
  set placed_partitions [linsert $placed_partitions end [list $index $inst]]
  set expected [lindex $orientations $index]
  if {[$inst getOrient] ne $expected} {
    lappend bad "[$inst getName] is [$inst getOrient], $expected planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  set corner_x [expr {[$inst getOrient] in {R0 MX} ? [$box xMax] : [$box xMin]}]
  set corner_y [expr {[$inst getOrient] in {R0 MY} ? [$box yMax] : [$box yMin]}]
  lappend corners [list $index $corner_x $corner_y]
}
if {[llength $partitions] != 4} {
  lappend bad "[llength $partitions] partitions, 4 planned"
}
set crossing {}
if {[llength $corners] == 4} {
  set xs [lmap corner $corners {lindex $corner 1}]
  set ys [lmap corner $corners {lindex $corner 2}]
  set crossing [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  foreach corner $corners {
    lassign $corner index x y
    set west [expr {$index % 2 == 0}]
    set south [expr {$index / 2 == 0}]
    if {$x != [lindex $crossing [expr {$west ? 0 : 2}]] || $y != [lindex $crossing [expr {$south ? 1 : 3}]]} {
      lappend bad "port corner of partition $index is not at its corner of the crossing"
    }
  }
}
report partitions [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad {; }] : "4 partitions, [join $orientations {, }] by number, port corners round the crossing"}]

# channels
set vertical 0.0
set horizontal 0.0
if {[llength $crossing] == 4} {
  set vertical [um [expr {[lindex $crossing 2] - [lindex $crossing 0]}]]
  set horizontal [um [expr {[lindex $crossing 3] - [lindex $crossing 1]}]]
}
report channels [expr {$vertical > 0 && $horizontal > 0 && $vertical <= $channel + 1e-6 && $horizontal <= $channel + 1e-6}] \
  [format "vertical %.3f um, horizontal %.3f um, at most %.1f um" $vertical $horizontal $channel]

# directory strips in the west column, pins facing each other
set bad {}
set column_edge [expr {round($west_column * $dbu)}]
foreach inst $strips {
  set box [$inst getBBox]
  if {[$box xMax] > $column_edge} {
    lappend bad "[$inst getName] reaches past the west column"
  }
}
if {[llength $strips] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $strips] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend bad "strips are [$west getOrient] and [$east getOrient], MY and R0 planned"
  }
} else {
  lappend bad "[llength $strips] directory strips, 2 planned"
}
report strips [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad {; }] : "two strips in the west column, pins facing"}]

# keep-out: no cell or macro, blocked for placement and for routing on M1 to M7
set keepout_dbu [expr {round($keepout * $dbu)}]
set keepout_box [list [expr {[$die xMax] - $keepout_dbu}] [expr {[$die yMax] - $keepout_dbu}] [$die xMax] [$die yMax]]
set bad {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout_box]} {
    lappend bad "[$inst getName] ([[$inst getMaster] getName])"
  }
}
report keepout_cells [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] instances inside, such as [join [lrange $bad 0 4] {, }]" : "no cell or macro inside"}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {[lindex $box 0] <= [lindex $keepout_box 0] && [lindex $box 1] <= [lindex $keepout_box 1] &&
      [lindex $box 2] >= [lindex $keepout_box 2] && [lindex $box 3] >= [lindex $keepout_box 3] && ![$blockage isSoft]} {
    set covered 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [box_of [$obstruction getBBox]]
  if {[lindex $box 0] <= [lindex $keepout_box 0] && [lindex $box 1] <= [lindex $keepout_box 1] &&
      [lindex $box 2] >= [lindex $keepout_box 2] && [lindex $box 3] >= [lindex $keepout_box 3]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked_layers} {
    lappend missing $layer
  }
}
report keepout_blockages [expr {$covered && [llength $missing] == 0}] \
  [expr {$covered ? ([llength $missing] ? "no routing obstruction on [join $missing {, }]" : "placement blockage and obstructions on M1 to M7") : "no hard placement blockage over it"}]

set bad {}
set lowest [[$tech findLayer M1] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] <= $highest && [overlaps [box_of $box] $keepout_box]} {
        lappend bad [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [box_of [$wire getBBox]] $keepout_box]} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest &&
          [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout_box]} {
        lappend bad [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= $highest && [overlaps [box_of $box] $keepout_box]} {
        lappend bad "pin [$bterm getName]"
      }
    }
  }
}
set bad [lsort -unique $bad]
report keepout_routing [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "signal metal inside: [join [lrange $bad 0 4] {, }]" : "no signal wire or pin on M1 to M7 inside"}]

# pins: fabric, clock and reset west, register and test south
set bad {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match fab_* $name] || $name in {clk rst_n}} {
    set edge west
  } elseif {[string match cfg_* $name] || [string match scan_* $name]} {
    set edge south
  } else {
    lappend bad "$name belongs to no edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend bad "$name is not placed"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      incr placed
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend bad "$name on [[$box getTechLayer] getName]"
      }
      if {($edge eq "west" && [$box xMin] != [$die xMin]) || ($edge eq "south" && [$box yMin] != [$die yMin])} {
        lappend bad "$name off the $edge edge"
      }
    }
  }
}
report pins [expr {[llength $bad] == 0 && $placed > 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "$placed pins, fabric, clock and reset west, register and test south, on M1 to M7"}]

# routing layers of the flow, and no signal wire above them
set bad {}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      lappend bad "$kind layer $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
      lappend bad "[$net getName] on [$layer getName]"
      break
    }
  }
}
report routing_layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "signals [join $signal_layers { to }], clocks [join $clock_layers { to }], within M1 to M7"}]

# register stages beside the pins they were added for
# Each link's registers stand within 30 um of the partition pins that they
# serve, and the port stage's within 15 um of the fabric output pins.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc farthest {registers pins} {
  set worst 0
  set where ""
  foreach inst $registers {
    lassign [center [$inst getBBox]] x y
    set nearest ""
    foreach pin $pins {
      lassign $pin px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest >= $worst} {
      set worst $nearest
      set where [$inst getName]
    }
  }
  list [um $worst] $where
}

set bad {}
set checked 0
set farthest_link {0 ""}
foreach entry $placed_partitions {
  lassign $entry index inst
  foreach link {reg_link act_link drain_link} {
    set prefix [lindex [split $link _] 0]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match ${prefix}_* [[$iterm getMTerm] getName]]} {
        lappend pins [center [$iterm getBBox]]
      }
    }
    set registers {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isSequential] && [string match "${link}?${index}?.*" [string map {\\ {}} [$cell getName]]]} {
        lappend registers $cell
      }
    }
    if {[llength $registers] == 0 || [llength $pins] == 0} {
      lappend bad "$link $index has [llength $registers] registers and [llength $pins] $prefix pins"
      continue
    }
    incr checked [llength $registers]
    lassign [farthest $registers $pins] distance where
    if {$distance > 30.0} {
      lappend bad [format "%s is %.1f um from the %s pins of partition %d" $where $distance $prefix $index]
    }
    if {$distance >= [lindex $farthest_link 0]} {
      set farthest_link [list $distance $where]
    }
  }
}
report link_registers [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] {; }] : \
  [format "%d registers, the farthest %s at %.1f um from the pins that it serves, at most 30 um" \
    $checked [lindex $farthest_link 1] [lindex $farthest_link 0]]}]

set pins {}
foreach bterm [$block getBTerms] {
  if {[string match fab_out_* [$bterm getName]]} {
    lappend pins [center [$bterm getBBox]]
  }
}
set registers {}
foreach cell [$block getInsts] {
  set name [string map {\\ {}} [$cell getName]]
  foreach pattern {u_drain_merge?fab_out_* u_drain_merge?spare_* u_drain_merge?port_valid*} {
    if {[string match $pattern $name]} {
      lappend registers $cell
      break
    }
  }
}
if {[llength $registers] == 0 || [llength $pins] == 0} {
  report port_stage 0 "[llength $registers] port stage registers and [llength $pins] fabric output pins"
} else {
  lassign [farthest $registers $pins] distance where
  report port_stage [expr {$distance <= 15.0}] \
    [format "%d registers, the farthest %s at %.1f um from a fabric output pin, at most 15 um" [llength $registers] $where $distance]
}

# crossbar in the north strip: every cell of the crossbar north of the
# partitions and west of the keep-out, and none in a channel
set strip_south 0
foreach inst $partitions {
  set strip_south [expr {max($strip_south, [[$inst getBBox] yMax])}]
}
set strip_east [expr {[$die xMax] - $keepout_dbu}]
set bad {}
set counted 0
foreach cell [$block getInsts] {
  if {![string match u_crossbar?* [string map {\\ {}} [$cell getName]]]} {
    continue
  }
  incr counted
  set box [$cell getBBox]
  if {[$box yMin] < $strip_south || [$box xMax] > $strip_east} {
    lappend bad [format "%s at (%.1f, %.1f)" [$cell getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
report crossbar_strip [expr {[llength $bad] == 0 && $counted > 0}] [expr {[llength $bad] ? \
  "[llength $bad] of $counted crossbar cells outside the north strip, such as [join [lrange $bad 0 3] {; }]" : \
  "$counted crossbar cells, all in the north strip"}]

if {$failures > 0} {
  error "floorplan check: $failures check(s) failed on $::env(CHECK_DEF)"
}
