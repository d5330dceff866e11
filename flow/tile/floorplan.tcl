source [file join [file dirname [info script]] common.tcl]
tile_hook floorplan

read_verilog $tile_dir/synth/spmm_tile.v
link_design spmm_tile
read_sdc $::env(TILE_SDC)

# outline
set block [ord::get_db_block]
set partitions [instances_of spmm_part]
set strips [instances_of fakeram7_2048x39]
if {[llength $partitions] != 4 || [llength $strips] != 2} {
  error "expected four partitions and two directory strips, found [llength $partitions] and [llength $strips]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set strip_master [[lindex $strips 0] getMaster]
set strip_width [microns [$strip_master getWidth]]
set strip_height [microns [$strip_master getHeight]]

# A mirror moves a pin off its track when the layers of one edge have different
# offsets in their shared pitch, so each edge of the partition must use one layer.
proc edge_layers {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMax] == [$master getWidth]} {
          dict set layers east [[$box getTechLayer] getName] 1
        } elseif {[$box yMax] == [$master getHeight]} {
          dict set layers north [[$box getTechLayer] getName] 1
        } elseif {[$box xMin] == 0} {
          dict set layers west [[$box getTechLayer] getName] 1
        } elseif {[$box yMin] == 0} {
          dict set layers south [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  return $layers
}
dict for {edge layers} [edge_layers $part_master] {
  set names [lsort [dict keys $layers]]
  puts "partition pins on the $edge edge: [join $names {, }]"
  if {[llength $names] > 1} {
    error "partition view has pins on [join $names { and }] on its $edge edge, and its mirrored copies can hold only one layer on track"
  }
}

set array_width [expr {2 * $part_width + $channel}]
set array_height [expr {2 * $part_height + $channel}]

# 2.16 um holds whole rows, sites and M1 to M5 tracks
set grid 2.16
set needed [expr {max($west_column + $array_width, $south_strip + $array_height + $keepout_clearance + $keepout)}]
set side [expr {ceil($needed / $grid - 1e-6) * $grid}]
puts "tile side $side um for a partition of $part_width x $part_height um"

# rows stop inside the die, so the outermost rails and their vias do too
set core_top [expr {$side - $core_margin}]
initialize_floorplan -die_area "0 0 $side $side" -core_area "$core_margin $core_margin $core_top $core_top" \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set dbu [$block getDbUnitsPerMicron]

# partitions, port corners to the tile center
# The east column and the north row aim half an M5 pitch inside the channel,
# because placing snaps each copy onto the tracks and may widen the channel.
set array_x $west_column
set array_y $south_strip
set aim [expr {$channel - 0.024}]
foreach inst $partitions {
  set index [instance_index $inst]
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$array_x + $column * ($part_width + $aim)}]
  set y [expr {$array_y + $row * ($part_height + $aim)}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation [lindex $orientations $index]
  $inst setPlacementStatus FIRM
}

# the crossing, between the partitions' port corners
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north
set vertical_channel [microns [expr {$inner_east - $inner_west}]]
set horizontal_channel [microns [expr {$inner_north - $inner_south}]]
puts [format "channels: vertical %.3f um, horizontal %.3f um" $vertical_channel $horizontal_channel]
if {$vertical_channel > $channel || $horizontal_channel > $channel} {
  error "a channel is wider than $channel um"
}

# directory strips, pins facing each other across the lookup channel
set strip_gap 1.08
set strip_y [microns $inner_north]
set strip_top [expr {$strip_y + $strip_height}]
if {$strip_top > $core_top} {
  error "the directory strips reach above the core"
}
set west_strip_x $strip_gap
set east_strip_x [expr {$west_column - $strip_gap - $strip_width}]
place_macro -macro_name [[lindex $strips 0] getName] -location "$west_strip_x $strip_y" -orientation MY
place_macro -macro_name [[lindex $strips 1] getName] -location "$east_strip_x $strip_y" -orientation R0
foreach inst $strips {
  $inst setPlacementStatus FIRM
}

# keep-out for the thermal diode and process monitor
set keepout_box [list [expr {$side - $keepout}] [expr {$side - $keepout}] $side $side]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout_box -layer $layer
}

# The crossing carries the buses between the four arms and takes no cell, or
# repair buffers gather there and add their wires to every arm's mouth.
set crossing_box [list [microns $inner_west] [microns $inner_south] [microns $inner_east] [microns $inner_north]]
create_blockage -region $crossing_box

# Rows are cut out of the keep-out and the crossing here, because the row
# cutter below only knows macros and would leave end caps in both.
proc cut_rows_out {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set x [$row_box xMin]
    set end [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set before [expr {($left - $x) / $step}]
    if {$before > 0} {
      odb::dbRow_create $block ${name}_a $site $x $y $orient HORIZONTAL $before $step
    }
    set start [expr {$x + int(ceil(double($right - $x) / $step)) * $step}]
    set after [expr {($end - $start) / $step}]
    if {$after > 0} {
      odb::dbRow_create $block ${name}_b $site $start $y $orient HORIZONTAL $after $step
    }
  }
}
cut_rows_out $keepout_box
cut_rows_out $crossing_box

# The bus columns east of the keep-out turn west between the north-east
# partition and the keep-out, so that gap holds no row.
set gap_box [list [expr {$side - $keepout - 0.54}] [microns $array_north] $side [expr {$side - $keepout}]]
create_blockage -region $gap_box
cut_rows_out $gap_box

# rows, taps and end caps
set halo 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# regions
# The control links of each partition stand in its half of the vertical arm,
# the crossbar in the north strip, and the fabric, merge and register logic in
# the west column and the south strip, at the density below where they size
# their own boxes.
set region_density 0.4
set middle_x [expr {($inner_west + $inner_east) / 2}]
set middle_y [expr {($inner_south + $inner_north) / 2}]
set halo_dbu [expr {round($halo * $dbu)}]
set half_width [expr {$middle_y - $inner_south - $halo_dbu}]

# flops count at the size of the scan twins that replace them after the floorplan
proc cell_area {inst} {
  global scan_twin
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[123])_(ASAP7_75t_\w+)$} [$master getName] -> flop suffix]} {
    set master [[ord::get_db] findMaster $scan_twin($flop)_$suffix]
  }
  expr {double([$master getWidth]) * [$master getHeight]}
}

# names are matched without the escapes of their brackets
proc make_region {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "region $name: $members cells in [llength $boxes] boxes"
}

# control windows
# Each partition's register, activation and drain links stand in its own half of
# the vertical arm, in a window centered on its control pins as the abstract
# places them, each link by its own pins. The drain link's own gates, named by
# no instance path, join it first, so that the window counts them: those whose
# loads or whose drivers all lie inside it. Left free, they stood outside the
# channel, because the regions fill it.
proc link_logic {region} {
  set block [ord::get_db_block]
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$inst getRegion] ne "NULL"} {
        continue
      }
      set loads_inside 1
      set drivers_inside 1
      set connected 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set loads_inside 0
          set drivers_inside 0
        }
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          set inside [expr {[[$other getInst] getRegion] eq $region}]
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            incr connected
            set loads_inside [expr {$loads_inside && $inside}]
          } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
            incr connected
            set drivers_inside [expr {$drivers_inside && $inside}]
          }
        }
      }
      if {$connected > 0 && ($loads_inside || $drivers_inside)} {
        $region addInst $inst
        incr added
        set changed 1
      }
    }
  }
  return $added
}

proc region_area {region} {
  set area 0
  foreach inst [$region getRegionInsts] {
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

set control_links {reg_link act_link drain_link}
foreach inst $partitions {
  set index [instance_index $inst]
  set box [$inst getBBox]
  set facing [expr {$index % 2 ? "west" : "east"}]
  set low ""
  set high ""
  set order {}
  set total 0
  foreach link $control_links {
    set prefix [lindex [split $link _] 0]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match ${prefix}_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      if {($facing eq "east" && [$pin xMax] != [$box xMax]) || ($facing eq "west" && [$pin xMin] != [$box xMin])} {
        error "[$inst getName]: $prefix pins off the $facing edge that faces the vertical channel"
      }
      set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
      set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
      incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr count
    }
    set region [odb::dbRegion_create $block ${link}_$index]
    set members 0
    foreach cell [$block getInsts] {
      if {[$cell getRegion] eq "NULL" && [string match "${link}?${index}?.*" [string map {\\ {}} [$cell getName]]]} {
        $region addInst $cell
        incr members
      }
    }
    set logic [link_logic $region]
    puts "region ${link}_$index: $members registers and $logic gates"
    set area($link) [region_area $region]
    set total [expr {$total + $area($link)}]
    lappend order [list [expr {$sum / $count}] $link]
  }
  set along [expr {max(round($total / $region_density / $half_width), $high - $low)}]
  set window_low($index) [expr {($low + $high - $along) / 2}]
  set window_high($index) [expr {$window_low($index) + $along}]
  if {$window_low($index) < [$box yMin] || $window_high($index) > [$box yMax]} {
    error "[$inst getName]: the control links do not fit beside the partition"
  }
  set x1 [expr {$facing eq "east" ? [$box xMax] + $halo_dbu : [$box xMin] - $halo_dbu}]
  set y $window_low($index)
  foreach entry [lsort -integer -index 0 $order] {
    set link [lindex $entry 1]
    set share [expr {round($along * $area($link) / $total)}]
    odb::dbBox_create [$block findRegion ${link}_$index] [expr {min($x1, $middle_x)}] $y [expr {max($x1, $middle_x)}] \
      [expr {$y + $share}]
    set y [expr {$y + $share}]
  }
}

# crossbar
# Skids, arbiters, multiplexers and destination registers stand in the north
# strip, between the partitions' north edges and the die edge, from the west
# edge of the array to the keep-out. Every bus wire climbs to M7 in the
# horizontal channel and runs north over a north partition into the strip.
set strip_south [expr {$array_north + $halo_dbu}]
set strip_north [expr {round($core_top * $dbu)}]
set strip_west $array_west
set strip_east [expr {round(($side - $keepout - $halo) * $dbu)}]

# Bit b of source N stands above product pin b of partition N, and bit b of
# destination N above its bundle pin b, so that the wires of a bit run along
# the strip only between its west and its east column pair. Registers carry
# their bit in their names, and the gates of a skid or a destination take the
# column of the nearest of its own registers on their data nets, so only the
# skids' head nets cross the strip. A lane's read pointer copy stands at the
# middle of its lane's columns.
set bus_width 256
set lane_bits 16
set data_net_pins 6
foreach inst $partitions {
  set index [instance_index $inst]
  foreach iterm [$inst getITerms] {
    if {[regexp {^(prod|acc)_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
      lassign [$iterm getAvgXY] found x y
      set pin_x($index,$bus,$bit) $x
    }
  }
}

# the skid or destination that a cell belongs to, or nothing
proc crossbar_unit {inst} {
  if {[regexp {^u_crossbar.u_(source|dest)_\d} [$inst getName] unit]} {
    return $unit
  }
  return ""
}

array set column_of {}
set front {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_crossbar\.u_source_(\d)\.entry_data\[(\d+)\]} $name -> index entry]} {
    set column_of($inst) $pin_x($index,prod,[expr {$entry % $bus_width}])
  } elseif {[regexp {^u_crossbar\.u_dest_(\d)\.acc_data\[(\d+)\]} $name -> index bit]} {
    set column_of($inst) $pin_x($index,acc,$bit)
  } elseif {[regexp {^u_crossbar\.u_source_(\d)\.lane_read_ptr\[(\d+)\]} $name -> index lane]} {
    set sum 0
    for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
      incr sum $pin_x($index,prod,$bit)
    }
    set column_of($inst) [expr {$sum / $lane_bits}]
    continue
  } else {
    continue
  }
  lappend front $inst
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $data_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[info exists column_of($cell)] || [[$cell getMaster] isSequential] ||
            [crossbar_unit $cell] ne [crossbar_unit $inst]} {
          continue
        }
        set column_of($cell) $column_of($inst)
        lappend next $cell
      }
    }
  }
  set front $next
}

# The control, and the bits whose columns fall there, stand in a middle
# slice above the vertical channel, sized for the control at the regions'
# density. Slices of about 10 um divide the rest of the strip, and each bit's
# cells go to the slice over its column. East of the middle the columns are
# drawn together, so that those east of the keep-out find slices too.
set crossbar_cells {}
set control_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_crossbar?* [string map {\\ {}} [$inst getName]]] && [$inst getRegion] eq "NULL"} {
    lappend crossbar_cells $inst
    if {![info exists column_of($inst)]} {
      set control_area [expr {$control_area + [cell_area $inst]}]
    }
  }
}
set strip_height [expr {$strip_north - $strip_south}]
set middle_width [expr {round($control_area / $region_density / $strip_height)}]
set middle_west [expr {$middle_x - $middle_width / 2}]
set middle_east [expr {$middle_west + $middle_width}]
set slice_width [expr {10.0 * $dbu}]
set slices {}
foreach {low high} [list $strip_west $middle_west $middle_east $strip_east] {
  set count [expr {max(1, round(($high - $low) / $slice_width))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend slices [list [expr {$low + ($high - $low) * $k / $count}] [expr {$low + ($high - $low) * ($k + 1) / $count}]]
  }
}
lappend slices [list $middle_west $middle_east]
set slices [lsort -integer -index 0 $slices]
set slice_index 0
foreach slice $slices {
  lassign $slice low high
  set region [odb::dbRegion_create $block crossbar_$slice_index]
  odb::dbBox_create $region $low $strip_south $high $strip_north
  set slice_region($slice_index) $region
  if {$low == $middle_west} {
    set middle_region $region
  }
  incr slice_index
}
set east_reach $strip_east
foreach inst $crossbar_cells {
  if {[info exists column_of($inst)]} {
    set east_reach [expr {max($east_reach, $column_of($inst) + 1)}]
  }
}
set east_scale [expr {double($strip_east - $middle_east) / ($east_reach - $middle_east)}]
foreach inst $crossbar_cells {
  if {![info exists column_of($inst)]} {
    $middle_region addInst $inst
    continue
  }
  set x [expr {max($strip_west, $column_of($inst))}]
  if {$x >= $middle_east} {
    set x [expr {$middle_east + ($x - $middle_east) * $east_scale}]
  }
  set slice_index 0
  foreach slice $slices {
    if {$x >= [lindex $slice 0] && $x < [lindex $slice 1]} {
      $slice_region($slice_index) addInst $inst
      break
    }
    incr slice_index
  }
}
foreach index [lsort -integer [array names slice_region]] {
  set region $slice_region($index)
  set box [lindex [$region getBoundaries] 0]
  puts [format "region %s: %d cells, x %.1f to %.1f um, %.0f%% full" [$region getName] [llength [$region getRegionInsts]] \
    [microns [$box xMin]] [microns [$box xMax]] \
    [expr {100.0 * [region_area $region] / ([$box xMax] - [$box xMin]) / $strip_height}]]
}

# west column and south strip
# The input, lookup and dispatch logic stays below the directory strips and in
# the lookup channel between them, next to the fabric ports. Left free, its
# link registers are drawn toward the partitions' far pins and stretch the
# dispatch credit loop across the tile. The drain merge stands beside the port
# stage, with its skids, sum order and output register. The register bridge
# and the tile registers stay in the south strip under the south-west
# partition, next to the register port.
set region_halo [expr {$halo + $strip_gap}]
set lookup_west [expr {$west_strip_x + $strip_width + $halo}]
set lookup_east [expr {$east_strip_x - $halo}]
set fabric_east [expr {$west_column - $region_halo}]

# fabric output
# The port stage of the drain merge stands at the west edge beside the fabric
# output pins, which take the north end of the fabric pins' span. Its
# port_ready flop joins it, now that the pop decision and the sum counter that
# it feeds stand next to the port too.
set fabric_low $south_strip
set fabric_high [expr {$strip_y - 2.0}]
set output_span 20.0
set output_low [expr {$fabric_high - $output_span}]
set port_stage {u_drain_merge?fab_out_* u_drain_merge?spare_* u_drain_merge?port_valid* u_drain_merge?port_ready*}

# The logic that feeds the port stage alone, its muxes and enables, and the
# gates between it and the output pins join it too. Left free, they stayed
# with the drain side, and each sum crossed the tile twice in one cycle.
proc feeds_only {members port_pattern} {
  set block [ord::get_db_block]
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set added {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside $inst] || [$master isBlock] || [$master isSequential] || [$inst getRegion] ne "NULL"} {
        continue
      }
      set loads 0
      set only 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach bterm [[$output getNet] getBTerms] {
          incr loads
          set only [expr {$only && [string match $port_pattern [$bterm getName]]}]
        }
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output} {
            incr loads
            set only [expr {$only && [dict exists $inside [$load getInst]]}]
          }
        }
      }
      if {$loads > 0 && $only} {
        dict set inside $inst 1
        lappend added $inst
        set changed 1
      }
    }
  }
  return $added
}

set port_registers {}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach pattern $port_stage {
    if {[string match $pattern $inst_name]} {
      lappend port_registers $inst
      break
    }
  }
}
set port_cells [concat $port_registers [feeds_only $port_registers fab_out_*]]
set port_area 0.0
foreach inst $port_cells {
  set port_area [expr {$port_area + [cell_area $inst] / $dbu / $dbu}]
}
set port_depth [expr {max(2.0, $port_area / $region_density / $output_span)}]
set port_east [expr {$core_margin + $port_depth}]
set port_region [odb::dbRegion_create $block port]
odb::dbBox_create $port_region {*}[lmap value [list $core_margin $output_low $port_east $fabric_high] \
  {expr {round($value * $dbu)}}]
foreach inst $port_cells {
  $port_region addInst $inst
}
puts "region port: [llength $port_registers] registers and [expr {[llength $port_cells] - [llength $port_registers]}] cells of their own logic"

# drain merge
# The clear flop stays free, because its reset reaches the links and the
# crossbar all over the tile.
set merge_cells {}
set merge_area 0.0
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[$inst getRegion] eq "NULL" && [string match u_drain_merge?* $inst_name] &&
      ![string match u_drain_merge?clearing* $inst_name]} {
    lappend merge_cells $inst
    set merge_area [expr {$merge_area + [cell_area $inst] / $dbu / $dbu}]
  }
}
set merge_west [expr {$port_east + $halo}]
set merge_top [expr {$strip_y - $halo}]
set merge_low [expr {$merge_top - $merge_area / $region_density / ($fabric_east - $merge_west)}]
set merge_region [odb::dbRegion_create $block merge]
odb::dbBox_create $merge_region {*}[lmap value [list $merge_west $merge_low $fabric_east $merge_top] \
  {expr {round($value * $dbu)}}]
foreach inst $merge_cells {
  $merge_region addInst $inst
}
puts "region merge: [llength $merge_cells] cells"

set fabric_boxes [list [list $core_margin $core_margin $fabric_east [expr {min($output_low, $merge_low) - $halo}]]]
if {$merge_low > $output_low} {
  lappend fabric_boxes [list $merge_west [expr {$output_low - $halo}] $fabric_east [expr {$merge_low - $halo}]]
}
lappend fabric_boxes [list $lookup_west $strip_y $lookup_east $strip_top]
make_region fabric {u_fabric_in?* u_directory?* u_dispatch?*} \
  [lmap box $fabric_boxes {lmap value $box {expr {round($value * $dbu)}}}]
make_region register {u_bridge_cfg?* u_bridge_core?* u_tile_regs?*} [list \
  [lmap value [list $west_column $core_margin [expr {$array_x + $part_width}] [expr {$south_strip - $halo}]] \
    {expr {round($value * $dbu)}}]]

# pins
set register_low 10.0
set register_high [expr {$array_x + $part_width - 10.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n fab_in_*}] -region left:$fabric_low-[expr {$output_low - 1.0}]
set_io_pin_constraint -pin_names [get_ports {fab_out_*}] -region left:$output_low-$fabric_high
set_io_pin_constraint -pin_names [get_ports {cfg_* scan_*}] -region bottom:$register_low-$register_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks


write_db $tile_dir/floorplan.odb
write_def $tile_dir/floorplan.def
