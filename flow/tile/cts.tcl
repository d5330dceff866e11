source [file join [file dirname [info script]] common.tcl]
tile_hook cts

read_db $tile_dir/place.odb
source flow/common/rc.tcl
set_wire_rc -signal -layer M6
read_sdc $::env(TILE_SDC)
time_partitions_at_budgets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $tile_dir/reports
file mkdir $reports

# directory clock pins off the clock
# The tree builder would put the directory memories on one macro tree with the
# partitions and clock them far ahead of the registers around them. Their
# clock pins leave the clock net here and are hung on the register tree once
# it stands. The partitions' clock pins stay on it.
set macro_clock_pins {}
foreach inst [instances_of fakeram7_2048x39] {
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] directory clock pins taken off their clock"

# clock taps
# The partitions cover most of the die. One tree over the whole tile put its
# upper levels wherever the channels left room and ran them up and down the
# vertical channel, ten levels deep, and legalized its leaf buffers up to
# 225 um from their registers, so registers were clocked up to 1.28 ns after
# the root. The sinks of clk are split instead by where they stand: the west
# column, the south strip, each horizontal arm, each vertical arm and three
# equal parts of the north strip. Each
# group gets a tree of three levels built here: leaf buffers of 16 sinks in
# order along the group's long side, middle buffers of 8 leaves, and a tap at
# the centre of the sinks. The partitions' clock pins hang on the tap of their
# vertical arm, because their own trees take about as long as the two levels
# below a tap. The trunk from the port to the taps is built last, balanced on
# the latency behind each tap.
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north
set margin [expr {round(1.0 * $dbu)}]
set tap_groups {west south west_arm east_arm south_arm north_arm strip_west strip_middle strip_east}
set strip_third [expr {([[$block getDieArea] xMax] - round($keepout * $dbu) - $array_west) / 3}]
foreach group $tap_groups {
  set tap_sinks($group) {}
  set tap_blocks($group) {}
}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Every cell west of the array's edge stands in the west column: in run
  # tile-13 the reset synchronizer at the horizontal channel's west mouth,
  # inside the 1 um margin, fell to the south arm's group and its leaf 150 um
  # away (182 ps of clock slew at TT on that leaf's 16 pins).
  if {$x < $array_west} {
    set group west
  } elseif {$y < $array_south - $margin} {
    set group south
  } elseif {$y > $array_north + $margin} {
    set group [lindex {strip_west strip_middle strip_east} [expr {min(2, ($x - $array_west) / $strip_third)}]]
  } elseif {$y >= $inner_south - $margin && $y <= $inner_north + $margin} {
    set group [expr {$x < ($inner_west + $inner_east) / 2 ? "west_arm" : "east_arm"}]
  } else {
    set group [expr {$y < $inner_south ? "south_arm" : "north_arm"}]
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tap_blocks($group) $iterm
  } else {
    lappend tap_sinks($group) [list $iterm $x $y]
  }
}

# the region whose box holds a point, or NULL
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Regions fence the channels, so a clock buffer joins the region in which it
# stands, or it is legalized outside the channel far from its loads.
proc clock_buffer {name master loads} {
  global block
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # the net takes its own name, since a netlist cannot hold a cell and a wire of one name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return [$inst findITerm A]
}

set leaf_size 16
set middle_size 8
foreach group $tap_groups {
  set sinks $tap_sinks($group)
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]

  # In the north strip the sinks fill its whole height, so leaves of 16 sinks
  # in order along it all stood at its middle: the leaves of the three strip
  # groups, 185 in one band about 10 um tall, drew two to four times the
  # current of the other rows there and dropped 12.4 mV (run tile-11). Each
  # 32 sinks in order along the strip are split by height into two leaves, one
  # on the lower and one on the upper half.
  set split [string match strip_* $group]
  set chunk_size [expr {$split ? 2 * $leaf_size : $leaf_size}]
  set leaves {}
  for {set first 0} {$first < [llength $sinks]} {incr first $chunk_size} {
    set chunk [lrange $sinks $first [expr {$first + $chunk_size - 1}]]
    if {$split} {
      set chunk [lsort -integer -index 2 $chunk]
      set parts [list [lrange $chunk 0 [expr {$leaf_size - 1}]] [lrange $chunk $leaf_size end]]
    } else {
      set parts [list $chunk]
    }
    foreach part $parts {
      if {[llength $part] == 0} {
        continue
      }
      set loads [lmap sink $part {lindex $sink 0}]
      lappend leaves [clock_buffer clkleaf_${group}_[llength $leaves] BUFx4f_ASAP7_75t_L $loads]
    }
  }
  set middles {}
  for {set first 0} {$first < [llength $leaves]} {incr first $middle_size} {
    set loads [lrange $leaves $first [expr {$first + $middle_size - 1}]]
    lappend middles [clock_buffer clkmid_${group}_[llength $middles] BUFx8_ASAP7_75t_L $loads]
  }
  set tap [clock_buffer clktap_$group BUFx16f_ASAP7_75t_L [concat $middles $tap_blocks($group)]]
  $tap connect $clock_net
  puts [format "cts: tap %s drives %d middle buffers, %d leaf buffers and %d partition clock pins for %d sinks" \
    $group [llength $middles] [llength $leaves] [llength $tap_blocks($group)] [llength $sinks]]
}
global_connect
detailed_placement

# trunks
# The builder clocks the taps on the latency behind each, and the
# configuration clock gets a tree of its own.
set tree_options {-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -max_skew 15 -apply_ndr root_only}
clock_tree_synthesis -clk_nets [[[$block findBTerm cfg_clk] getNet] getName] {*}$tree_options
clock_tree_synthesis -clk_nets [$clock_net getName] {*}$tree_options

# leaf buffers of the register tree
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_drivers $inst
      break
    }
  }
}
puts "cts: [llength $leaf_drivers] leaf buffers drive registers"

# directory clock pins on the register tree
# Each pin gets a buffer of the leaf type, fed from the net that feeds the
# nearest leaf buffer of its own clock, so the memory is clocked at the depth
# of the registers beside it and adds its load to no register's leaf.
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return [$net getName]
}
foreach pin $macro_clock_pins {
  lassign $pin iterm clock_net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaf_drivers {
    if {[clock_root [[$leaf findITerm Y] getNet]] ne [$clock_net getName]} {
      continue
    }
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of [$clock_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect [[$nearest findITerm A] getNet]
  set macro [[$iterm getInst] getName]
  set location [lmap value [$nearest getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [get_pins "$macro/[[$iterm getMTerm] getName]"] -location $location \
    -buffer_name clkbuf_macro -net_name clknet_macro
  foreach net [$block getNets] {
    if {[string match clknet_macro* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}
puts "cts: [llength $macro_clock_pins] directory clock pins hung on the register tree"

# clock buffers between a VDD and a VSS feed
# Each row's rails are fed where an M7 strap of their net stacks down to them.
# The tree's trunk buffers draw the most current of the top's cells, and where
# one stood at a row's end beyond the last feed of a rail (the horizontal
# channel's rows end 7.5 um past their last VDD strap at the crossing, the
# vertical channel has one strap of each rail, and in the north strip only
# every second strap stacks down) it dropped 12 to 17 mV, the worst of the
# top (runs tile-11 and tile-12). Every clock buffer goes to the middle of
# the nearest pair of a VDD and a VSS feed on its row's rails, where neither
# rail is more than 2.7 um away.
set feeds [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      dict lappend feeds [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
# the feeds of a net on the rails at the edges of a row, within its x range
proc rail_feeds {net_name row_box} {
  global feeds
  set found {}
  foreach {key xs} $feeds {
    lassign $key name y
    if {$name ne $net_name || ($y != [$row_box yMin] && $y != [$row_box yMax])} {
      continue
    }
    foreach x $xs {
      if {$x >= [$row_box xMin] && $x <= [$row_box xMax]} {
        lappend found $x
      }
    }
  }
  return $found
}
# the middles of the VDD and VSS feed pairs of a row
proc feed_middles {row_box} {
  global near
  set middles {}
  foreach a [rail_feeds VDD $row_box] {
    foreach b [rail_feeds VSS $row_box] {
      if {abs($a - $b) <= 2 * $near} {
        lappend middles [expr {($a + $b) / 2}]
      }
    }
  }
  return $middles
}
# Each feed carries its current up a stack of single vias, about 66 ohms from
# the rail to M7, so two such buffers on one rail's feed add up: five of them
# in the two rows at the top of the vertical channel dropped 11.8 mV, and
# three leaves with a middle buffer on one rail of the south arm 15.9 mV (run
# tile-12). A buffer therefore takes the nearest pair of feeds, within 4 um
# of its row and 12 um of its place, on rails that no other moved buffer uses,
# the largest buffers first; the leaves come last. A leaf, which drives
# registers, moves 1.5 um up or down and 3 um along at most: moved up to
# 12 um, leaves raised 16 clock pins over the 60 ps slew limit at TT (146.7 ps
# at the worst) and one port register's skew to 49.3 ps (run tile-12).
set near [expr {round(3.0 * $dbu)}]
set reach_y [expr {round(4.0 * $dbu)}]
set reach_x [expr {round(12.0 * $dbu)}]
set leaf_reach_y [expr {round(1.5 * $dbu)}]
set leaf_reach_x [expr {round(3.0 * $dbu)}]
proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set used_feeds [dict create]
set moved_clock_buffers 0
set clock_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_buffers [list [[$inst getMaster] getWidth] [$inst getName] $inst]
}
# the largest buffers choose first, then by name
set clock_buffers [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $clock_buffers]] {lindex $entry 2}]
set unplaced_clock_buffers 0
set leaf_buffers_seen 0
foreach inst $clock_buffers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[drives_registers $inst]} {
    set inst_reach_y $leaf_reach_y
    set inst_reach_x $leaf_reach_x
    incr leaf_buffers_seen
  } else {
    set inst_reach_y $reach_y
    set inst_reach_x $reach_x
  }
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $y) > $inst_reach_y || $x < [$row_box xMin] - $inst_reach_x || $x > [$row_box xMax] + $inst_reach_x} {
      continue
    }
    foreach middle [feed_middles $row_box] {
      if {abs($middle - $x) <= $inst_reach_x} {
        lappend candidates [list [expr {abs($middle - $x) + abs($row_y - $y)}] $middle $row]
      }
    }
  }
  set target ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost middle row
    set row_box [$row getBBox]
    set keys [list [list [$row_box yMin] $middle] [list [$row_box yMax] $middle]]
    if {[dict exists $used_feeds [lindex $keys 0]] || [dict exists $used_feeds [lindex $keys 1]]} {
      continue
    }
    # A fenced region takes the buffer in, or the legalizer puts it back out.
    # A buffer already in a region stays in it: the two register links of
    # each vertical arm meet at the arm's middle, where the feed pair's
    # middle lies, so such a buffer may stand up to 1.5 um to its own side.
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set place ""
    foreach offset {0 -1.0 1.0 -1.5 1.5} {
      set x_try [expr {$middle + round($offset * $dbu)}]
      set region [region_at $x_try $row_y]
      if {[$inst getRegion] eq "NULL" || [$inst getRegion] eq $region} {
        set place $x_try
        break
      }
    }
    if {$place eq ""} {
      continue
    }
    if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
    }
    set target [list $place [$row_box yMin] [$row getOrient]]
    foreach key $keys {
      dict set used_feeds $key 1
    }
    break
  }
  if {$target eq ""} {
    incr unplaced_clock_buffers
    continue
  }
  lassign $target place row_bottom orient
  if {abs($place - $x) < $dbu / 2 && $row_bottom == [$box yMin]} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation [expr {$place - [$box getDX] / 2}] $row_bottom
  incr moved_clock_buffers
}
puts "cts: $unplaced_clock_buffers clock buffers found no free pair of feeds"
puts "cts: $moved_clock_buffers clock buffers moved between a VDD and a VSS feed ($leaf_buffers_seen of the clock buffers drive registers)"


detailed_placement
check_placement

# port budgets against the built tree
# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints choose when they are read. Read before any
# parasitics, they chose one 39 ps ahead of the mean on the extracted tree,
# so the flow judged the fabric inputs 52 ps better than the sign-off did
# (run tile-13). Every stage therefore reads them again once its parasitics
# stand.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TILE_SDC)
time_partitions_at_budgets

report_worst_slack -max -digits 1 > $reports/cts_timing_before.rpt
report_tns -digits 1 >> $reports/cts_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing_before.rpt

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_timing.rpt
report_tns -digits 1 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing.rpt
report_design_area >> $reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_db $tile_dir/cts.odb
write_def $tile_dir/cts.def

# clock arrival at the partitions' clock pins, the port registers and the directory
# Port budgets count from the mean arrival at the port registers of each
# clock, so their spread at each corner is what the tile's ports see. The
# partitions' own trees add the latency of their views behind the pins.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach inst [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]] {
    if {[string match SDFH* [get_property [get_cells $inst] ref_name]]} {
      lappend clock_pins [get_pins $inst/CLK]
    }
  }
  return $clock_pins
}
proc arrival_summary {label pins corner} {
  set lines {}
  array set times {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival]} {
      lappend times([lindex $arrival 0]) [lindex $arrival 1]
    }
  }
  foreach clock [lsort [array names times]] {
    set values $times($clock)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-4s %-8s %-24s %5d %8.1f %8.1f %8.1f %8.1f" $corner $clock $label [llength $values] \
      $mean $low $high [expr {$high - $low}]]
  }
  return $lines
}

set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk rst_n cfg_rst_n scan_en}} {
    lappend timed_inputs $port
  }
}
set input_registers [register_clock_pins [get_fanout -from $timed_inputs -endpoints_only]]
set output_registers [register_clock_pins [get_fanin -to [all_outputs] -startpoints_only]]
set partition_pins [lmap inst [instances_of spmm_part] {get_pins "[$inst getName]/clk"}]
set directory_pins [lmap pin $macro_clock_pins {
  set iterm [lindex $pin 0]
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

set record [open $reports/cts_clocks.rpt w]
puts $record [format "%-4s %-8s %-24s %5s %8s %8s %8s %8s" corner clock group pins mean early late spread]
foreach corner $corners {
  foreach line [concat \
      [arrival_summary "partition clock pins" $partition_pins $corner] \
      [arrival_summary "input port registers" $input_registers $corner] \
      [arrival_summary "output port registers" $output_registers $corner] \
      [arrival_summary "all port registers" [concat $input_registers $output_registers] $corner] \
      [arrival_summary "directory clock pins" $directory_pins $corner]] {
    puts $record $line
  }
}
puts $record ""
foreach corner $corners {
  foreach inst [instances_of spmm_part] {
    set arrival [clock_arrival [get_pins "[$inst getName]/clk"] $corner]
    puts $record [format "%-4s %-10s clock pin at %8.1f" $corner [$inst getName] [lindex $arrival 1]]
  }
}
close $record
foreach corner $corners {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
  report_clock_skew -scenes $corner -setup -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
  report_clock_skew -scenes $corner -hold -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
}

set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
puts "cts: $tree_cells cells drive clock nets"
