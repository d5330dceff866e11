# Chains are stitched by location after the first global placement. The flops
# are split into horizontal bands of equal count, one band a chain. Each chain
# leaves its input pin westwards along the lower half of its band and returns
# eastwards along the upper half, in columns of alternating direction, so both
# ends stay near the scan pins on the east edge.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock of a flop, through clock gates and buffers, back to a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $scan_clock} {
      error "scan: [$inst getName] is clocked from '$source', not $scan_clock"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: $flop_count flops for $scan_chains chains"
}

# one path through the flops of a half band, in columns of alternating direction
set column_width 4.0
proc serpentine {members westwards column_width} {
  set columns [dict create]
  foreach member $members {
    set column [expr {int(floor([lindex $member 1] / $column_width))}]
    dict lappend columns $column $member
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westwards} {
    set order [lreverse $order]
  }
  set path {}
  set upwards 1
  foreach column $order {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upwards} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set upwards [expr {!$upwards}]
  }
  return $path
}

set by_height [lsort -real -index 2 $flops]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $flop_count / $scan_chains}]
  set last [expr {($k + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set chain [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1 $column_width] \
    [serpentine [lrange $band $half end] 0 $column_width]]
  lappend chains [lmap member $chain {lindex $member 0}]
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

set tie_net [$block findNet scan_tie_low]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && ![may_end_chain [lindex $chain $end] $synchronizer_first_stage]} {
    incr end -1
  }
  set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the scan output leaves the tie of the RTL, and its buffer, for the last flop
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_unread $old_net
  $scan_out connect $previous
  puts "scan: chain $k has [llength $chain] flops, from scan_in\[$k\] to scan_out\[$k\]"
}

set tie_inst [$block findInst scan_tie_low]
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy $tie_net
