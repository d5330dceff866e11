# Chains are stitched by location after the first global placement. The top's
# flops of each clock are ordered along a Hilbert curve over the die, whose
# neighbours in order stay neighbours in place, and cut into equal shares, one
# a chain. On clk, chain k takes its share either ahead of the partitions'
# chain k or after it, whichever gives the shorter wires at the top.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port of a flop, back through buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set input [[$candidate getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# position along a Hilbert curve through a grid of 2^order cells a side
proc hilbert {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set order 10
set die [$block getDieArea]
set cell [expr {max([$die dx], [$die dy]) / double(1 << $order)}]
set clock_names [lsort -unique $scan_clocks]
foreach clock $clock_names {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $clock_names} {
    error "scan: [$inst getName] is clocked from '$clock', which no chain shifts on"
  }
  set position [center [$inst getBBox]]
  set key [hilbert [expr {int([lindex $position 0] / $cell)}] [expr {int([lindex $position 1] / $cell)}] $order]
  lappend flops($clock) [list $key $inst $position]
}

# chain k's share of its clock's flops, in curve order
foreach clock $clock_names {
  set chains [lsearch -all -exact $scan_clocks $clock]
  set sorted [lsort -integer -index 0 $flops($clock)]
  set count [llength $sorted]
  set shares [llength $chains]
  set share 0
  foreach k $chains {
    set first [expr {$share * $count / $shares}]
    set last [expr {($share + 1) * $count / $shares - 1}]
    set members($k) [lmap entry [lrange $sorted $first $last] {lrange $entry 1 2}]
    incr share
  }
}

# A chain must not end on the first stage of a synchronizer, and its last flop
# drives the scan output alone, so the end moves back past such flops.
proc may_end_chain {inst pattern} {
  if {[string match $pattern [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

proc end_on_allowed {chain pattern} {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && ![may_end_chain [lindex $chain $end] $pattern]} {
    incr end -1
  }
  concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]
}

# removes a net that nothing reads, with the buffers and ties that drove only it
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match BUF* $master]} {
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      remove_unread $upstream
    }
  }
}

# threads the flops from a net and returns the net of the last one's output
proc thread {chain net} {
  set block [ord::get_db_block]
  foreach inst $chain {
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# the scan output leaves what drove it, the tie of the RTL or a partition, for the net given
# A net that keeps the port's name but no longer reaches the port, such as the
# last partition's scan output, takes another name, or the netlist would give
# it the port's.
proc drive_scan_out {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  remove_unread $old
  $bterm connect $net
  set namesake [[ord::get_db_block] findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne $net} {
    $namesake rename "[string map {[ _ ] _} [$bterm getName]]from_chain"
  }
}

set first_part [$block findInst u_part_0]
set last_part [$block findInst u_part_3]
for {set k 0} {$k < [llength $scan_clocks]} {incr k} {
  set clock [lindex $scan_clocks $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set chain_in [center [$scan_in getBBox]]
  set chain_out [center [$scan_out getBBox]]
  set order_forward [lmap member $members($k) {lindex $member 0}]
  set head [lindex $members($k) 0 1]
  set tail [lindex $members($k) end 1]
  set part_in [$first_part findITerm "scan_in\[$k\]"]
  set part_out [$last_part findITerm "scan_out\[$k\]"]

  # a chain that the partitions do not carry runs through the top's flops alone
  if {$part_in eq "NULL"} {
    if {[distance $chain_in $tail] + [distance $head $chain_out] < [distance $chain_in $head] + [distance $tail $chain_out]} {
      set order_forward [lreverse $order_forward]
    }
    set chain [end_on_allowed $order_forward $synchronizer_first_stage]
    drive_scan_out $scan_out [thread $chain [port_net $scan_in]]
    puts "scan: chain $k has [llength $chain] flops on $clock"
    continue
  }

  set into_parts [center [$part_in getBBox]]
  set out_of_parts [center [$part_out getBBox]]
  set best ""
  foreach place {ahead after} {
    foreach direction {forward reversed} {
      lassign [expr {$direction eq "forward" ? [list $head $tail] : [list $tail $head]}] start end
      if {$place eq "ahead"} {
        set length [expr {[distance $chain_in $start] + [distance $end $into_parts] + [distance $out_of_parts $chain_out]}]
      } else {
        set length [expr {[distance $chain_in $into_parts] + [distance $out_of_parts $start] + [distance $end $chain_out]}]
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $place $direction]
      }
    }
  }
  lassign $best length place direction
  set chain [expr {$direction eq "forward" ? $order_forward : [lreverse $order_forward]}]

  if {$place eq "ahead"} {
    set old [$part_in getNet]
    $part_in disconnect
    set last [thread $chain [port_net $scan_in]]
    remove_unread $old
    $part_in connect $last
  } else {
    set chain [end_on_allowed $chain $synchronizer_first_stage]
    drive_scan_out $scan_out [thread $chain [$part_out getNet]]
  }
  puts [format "scan: chain %d has %d top flops on %s %s the partitions, %.0f um of top wire to its ends" \
    $k [llength $chain] $clock $place [expr {double($length) / $dbu}]]
}

set tie_inst [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan: [expr {[llength [$tie_net getITerms]] - 1}] serial inputs are still tied low"
}
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy $tie_net
