source [file join [file dirname [info script]] common.tcl]
tile_hook place

read_db $tile_dir/scan.odb
source flow/common/rc.tcl

# The tile's long wires run on M6 and M7, over the partitions and along the
# strip. With the platform's average of the thin layers, placement repair
# buffered every bus wire and stacked the buffers in the vertical channel.
set_wire_rc -signal -layer M6
read_sdc $::env(TILE_SDC)
time_partitions_at_budgets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# skid heads
# A skid's head nets run along the strip to the destinations, up to about
# 240 um on M6, and need no repeater there. Repair gave each destination a
# buffered branch of its own, which doubled the wires across the middle of
# the strip, so every net from a skid into the destinations keeps its wire.
# A skid's output multiplexer (AO32x2 at most) cannot drive that wire within
# its slew limit (up to 640 ps against 320 at SS, run tile-10), so such a net
# gets a BUFx12f beside its driver, in the driver's slice, and the wire behind
# the buffer is the one kept (TILE_SLEW_BUFFERS=heads or all).
set head_nets 0
set heads {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9 || [llength [$net getBTerms]]} {
    continue
  }
  set into_destinations 1
  set from_skid 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set from_skid [string match u_crossbar?u_source_* $name]
    } elseif {![string match u_crossbar?u_dest_* $name]} {
      set into_destinations 0
    }
  }
  if {$from_skid && $into_destinations} {
    lappend heads $net
  }
}
set head_buffers 0
foreach net $heads {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$::env(TILE_SLEW_BUFFERS) in {heads all} && ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
      -buffer_name head_buffer -net_name head_net]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {[$driver getRegion] ne "NULL"} {
      [$driver getRegion] addInst $buffer
    }
    set net [[$buffer findITerm Y] getNet]
    incr head_buffers
  }
  $net setDoNotTouch 1
  incr head_nets
}
puts "place: $head_nets nets from the skids into the destinations keep one wire, $head_buffers behind a buffer"

# A site is kept free on either side of each cell for the pin access of the
# bus wires that run past in the strip.
global_placement -timing_driven -routability_driven -density 0.72 -pad_left 1 -pad_right 1

source flow/tile/scan_stitch.tcl

# the chains' nets are short, so the final pass starts from the first placement
global_placement -incremental -timing_driven -routability_driven -density 0.72 -pad_left 1 -pad_right 1

# A buffer whose loads all stand in one slice of the crossbar joins that
# slice, so the leaves of the select and enable trees stand by their bits.
# Other repair buffers join the region of the cell that drives them. Left free,
# they land wherever their nets' pins pull them, which for the buses and the
# crossbar's select and scan enable nets is the vertical channel between the
# strip and the port corners. In the small regions of the link and port
# stages a buffer joins only when all its loads are inside too, or it crowds
# them. A buffer driven from a partition or from a cell of no region joins the
# region that holds all its loads.
proc loads_inside {inst region} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[$load getInst] getRegion] ne $region} {
        return 0
      }
    }
  }
  return 1
}

# the one region that holds every load of the cell, or NULL; loads that are
# buffers of no region count by their own loads, so a whole chain that repair
# strung from a partition's pin joins the region at its far end
proc loads_region {inst {depth 0}} {
  set region ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return NULL
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set cell [$load getInst]
      set other [$cell getRegion]
      if {$other eq "NULL" && $depth < 8 && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        set other [loads_region $cell [expr {$depth + 1}]]
      }
      if {$other eq "NULL" || ($region ne "" && $other ne $region)} {
        return NULL
      }
      set region $other
    }
  }
  expr {$region eq "" ? "NULL" : $region}
}

proc adopt_buffers {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" ||
          [string match long_split* [$inst getName]]} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      # gates that repair rebuilt go where all their loads stand
      if {[llength $inputs] > 1} {
        set region [loads_region $inst]
        if {$region ne "NULL" && ![[$inst getMaster] isSequential]} {
          $region addInst $inst
          incr adopted
          set changed 1
        }
        continue
      }
      if {[llength $inputs] == 0} {
        continue
      }
      set region [loads_region $inst]
      if {$region ne "NULL" && [regexp {^crossbar_\d+$} [$region getName]]} {
        $region addInst $inst
        incr adopted
        set changed 1
        continue
      }
      foreach driver [[lindex $inputs 0] getITerms] {
        set region [[$driver getInst] getRegion]
        if {[$driver isOutputSignal] && $region ne "NULL" &&
            (![regexp {^(\w+_link_\d+|port)$} [$region getName]] || [loads_inside $inst $region])} {
          $region addInst $inst
          incr adopted
          set changed 1
          break
        }
        if {[$driver isOutputSignal]} {
          set region [loads_region $inst]
          if {$region ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $region addInst $inst
            incr adopted
            set changed 1
          }
          break
        }
      }
    }
  }
  puts "cells joined to their drivers' or their loads' regions: $adopted"
}

# port buffers
# Synthesis leaves some ports straight on gates or flops (the register port's
# among them), where sign-off wants a buffer between. Such an input gets one
# behind the port, and such an output one in front of it, kept from later
# repairs, which would remove a buffer that timing does not need.
proc is_buffer {iterm} {
  regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk cfg_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm] && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers ports buffered"

estimate_parasitics -placement
repair_design
adopt_buffers
detailed_placement
repair_timing -setup

# With TILE_SLEW_BUFFERS=all, a long net of the top outside the north strip
# gets a strong buffer half way from its driver to its farthest load, which
# stays free of the regions. Its detailed route stalled with about 21
# violations at the horizontal channel's west mouth (run tile-11, step g), so
# the flow leaves these nets to the ECO stage on the routed tile. The
# placement judges wires on M6, and such wires run on M2 to M4 round the
# partitions: the drain links' muxes each drove about 250 um to the merge with
# up to 1,060 ps of slew at SS on the global routes (run tile-10). Nets from a
# partition's pin cross the partition, where no buffer can stand, and the
# strip's own nets are left to the route stage.
set block [ord::get_db_block]
set long_net [expr {150 * [$block getDbUnitsPerMicron]}]
set strip_bottom [lindex [array_box] 3]
set long_splits 0
foreach net [expr {$::env(TILE_SLEW_BUFFERS) eq "all" ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $strip_bottom} {
    continue
  }
  set far_distance 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set box [$iterm getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [list $load_x $load_y]
    }
  }
  if {$far_distance < $long_net || [lindex $far 1] > $strip_bottom} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [microns [expr {($x + [lindex $far 0]) / 2}]] [microns [expr {($y + [lindex $far 1]) / 2}]]] \
    -buffer_name long_split -net_name long_net
  incr long_splits
}
puts "place: $long_splits long nets split by a buffer"

adopt_buffers
detailed_placement
check_placement

# scan_en buffer tree, built by repair
set block [ord::get_db_block]
set scan_buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr scan_buffers
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "place: scan_en reaches its loads through $scan_buffers buffers and inverters, at most $widest pins a net"

write_db $tile_dir/place.odb
write_def $tile_dir/place.def
write_verilog $tile_dir/place.v

# placed timing at the slow corner
set reports $tile_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins} -digits 1 \
  > $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_timing.rpt
report_wns -digits 1 >> $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt

set summary [open $reports/place_summary.txt w]
set logic 0
set taps 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr taps
    continue
  }
  incr logic
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $summary [format "own cells %d" $logic]
puts $summary [format "own cell area um2 %.1f" $area]
puts $summary [format "taps and end caps %d" $taps]
puts $summary [format "scan_en buffers %d, widest net %d pins" $scan_buffers $widest]
puts $summary [format "wns ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns ps %.1f" [sta::total_negative_slack -max]]
close $summary
