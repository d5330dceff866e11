source [file join [file dirname [info script]] common.tcl]
tile_hook functional_eco

# functional ECO on the released tile
# The fan-in cones of the new and changed registers come from the patched
# copy's synthesis, and the cones that they replace are swept. Every cell of
# the released tile stays where it is; only the new cells are placed.
read_db $tile_dir/final.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set out_dir $::env(ECO_DIR)
set reports $out_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/tile/eco_procs.tcl
source $::env(ECO_PATCH)

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# the net that a patch reference names: a new net, an existing cell's pin or a port
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      return [eco_net $name]
    }
    iterm {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "functional eco: the released tile has no pin $name/$pin"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_$name.$pin]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
    bterm {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "functional eco: the released tile has no port $name"
      }
      # an input that the flow buffered is read behind its buffer
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        foreach iterm [[lindex $loads 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  error "functional eco: unknown reference $reference"
}

# nets whose pins change lose their wires before the route
set changed_nets [dict create]
proc note_net {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed_nets [$net getName] $net
  }
}

remove_fillers
note_cells
set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve
global_route -allow_congestion
global_route -start_incremental

# new registers, as scan flops
set new_insts {}
set is_new [dict create]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master clock outputs inputs
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $master -> flop vt]} {
    error "functional eco: $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($flop)_ASAP7_75t_$vt] $name]
  foreach output $outputs {
    lassign $output pin net
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_insts $inst
  dict set is_new $name 1
  lappend new_registers [list $inst $clock $inputs]
}

# the cones' cells
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master outputs inputs
  set lib_cell [$db findMaster $master]
  if {$lib_cell eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "functional eco: cannot add $name as a $master"
  }
  set inst [odb::dbInst_create $block $lib_cell $name]
  foreach output $outputs {
    lassign $output pin net
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_insts $inst
  dict set is_new $name 1
  lappend new_cells [list $inst $inputs]
}
foreach cell [concat $new_cells $new_registers] {
  set inst [lindex $cell 0]
  foreach input [lindex $cell end] {
    lassign $input pin reference
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    note_net $net
  }
}

# changed registers take their new cones
set old_nets {}
foreach end $eco_ends {
  lassign $end kind name pin reference
  if {$kind ne "iterm"} {
    error "functional eco: a changed end $name that is not a pin"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  lappend old_nets [$old getName]
  note_net $old
  note_net $net
}

# Sweep: a cell whose outputs no longer drive anything goes, and so do the
# cells behind it that then drive nothing.
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work [$input getName]
        note_net $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}

# New cells join the region of their unit, start at the mean place of the
# pins that they connect to, and are legalized with every other cell held.
set unit_regions [dict create]
foreach inst [$block getInsts] {
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    dict set unit_regions [lindex [split [$inst getName] .] 0] $region
  }
}
foreach inst $new_insts {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_regions $unit]} {
    [dict get $unit_regions $unit] addInst $inst
  }
}
set placed [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName] || ([dict exists $is_new $other_name] && ![dict exists $placed $other_name])} {
          continue
        }
        set box [$other getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "functional eco: [$inst getName] connects to no placed pin"
  }
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the clock source of a net through the tree's buffers and inverters, and its polarity
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName] -> kind]} {
      return [list [expr {$driver eq "NULL" ? "" : [$driver getName]}] $inversions]
    }
    if {$kind ne "BUF" && $kind ne "HB"} {
      incr inversions
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list "" $inversions]
    }
    set net $next
  }
  return [list "" $inversions]
}

# Each new register joins the clock leaf and the scan enable of the nearest
# scan flop on the same clock, so the tree keeps its buffers.
set clock_sources [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [$inst findITerm SI] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  if {![dict exists $clock_sources [$clock_net getName]]} {
    dict set clock_sources [$clock_net getName] [clock_source $clock_net]
  }
  lappend scan_flops [list $inst {*}[$inst getLocation] [dict get $clock_sources [$clock_net getName]]]
}
proc nearest_flop {x y clock} {
  global scan_flops
  set best NULL
  set best_distance 1e18
  foreach flop $scan_flops {
    lassign $flop inst flop_x flop_y source
    if {$source ne [list $clock 0]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "functional eco: no scan flop on clock $clock"
  }
  return $best
}
set sum_x 0.0
set sum_y 0.0
foreach register $new_registers {
  lassign $register inst clock
  lassign [$inst getLocation] x y
  set neighbour [nearest_flop $x $y $clock]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    note_net $net
  }
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}

# The new registers enter a chain of the top in front of the scan flop
# nearest to them, ordered by a walk from that flop's serial source.
# A patch without new registers leaves the chains alone.
set order {}
set chain_note "no new registers"
if {[llength $new_registers] > 0} {
  set count [llength $new_registers]
  set clock [lindex $new_registers 0 1]
  set next_flop [nearest_flop [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock]
  set serial [[$next_flop findITerm SI] getNet]
  note_net $serial
  set order {}
  set left [lmap register $new_registers {lindex $register 0}]
  lassign [$next_flop getLocation] x y
  while {[llength $left]} {
    set best_index 0
    set best_distance 1e18
    set index 0
    foreach candidate $left {
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  set order [lreverse $order]
  set source_net $serial
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    note_net $source_net
  }
  [$next_flop findITerm SI] disconnect
  [$next_flop findITerm SI] connect $source_net
  puts "functional eco: [llength $order] registers enter the chain before [$next_flop getName]"
  set chain_note "[llength $order] registers before [$next_flop getName]"
}

foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the patch's own figures
set channel [open $reports/functional_eco.rpt w]
puts $channel "cells added [llength $new_insts] ([llength $new_registers] registers, [llength $new_cells] cone cells)"
puts $channel "cells removed [llength $removed]"
foreach name [lsort $removed] {
  puts $channel "  $name"
}
puts $channel "nets with changed pins [dict size $changed_nets]"
puts $channel "scan: $chain_note"
close $channel
puts "functional eco: [llength $new_insts] cells added, [llength $removed] removed, [dict size $changed_nets] nets with changed pins"

place_and_route_changes

source flow/tile/eco_repair.tcl
