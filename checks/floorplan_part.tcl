source flow/common/libraries.tcl
source flow/common/cells.tcl
source flow/part/config.tcl
source flow/part/estimates.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set stage placement
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

set db [ord::get_db]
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

# a DEF carries no core box, and its cut rows would shrink it
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization, counted as sign-off counts it, with the allowance still to come
set cell_area 0.0
set logic_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set buffer_area [master_area [$db findMaster $hold_buffer]]
set growth [expr {$timing_repair_share + $clock_tree_share}]
if {$stage eq "gpl"} {
  set growth [expr {$growth + $placement_repair_share}]
}
set to_come [expr {$growth * $logic_area + [driven_macro_inputs] * $hold_buffers_per_pin * $buffer_area}]
set now [expr {($cell_area + $macro_area) / $core_area}]
set final [expr {($cell_area + $macro_area + $to_come) / $core_area}]
report utilization [expr {abs($final - $target_utilization) <= $utilization_band + 1e-9}] \
  [format "%.1f%% at %s, %.1f%% with the repair, clock tree and hold buffers still to come, target %.0f%% within %.0f points" \
    [expr {100 * $now}] $stage [expr {100 * $final}] [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]

set share [expr {$cells > 0 ? double($slvt) / $cells : 0.0}]
report vt_mix [expr {$share <= 0.32}] [format "SLVT %d of %d cells (%.1f%%), at most 32%%" $slvt $cells [expr {100 * $share}]]

# outline
set width [um [$die dx]]
set height [um [$die dy]]
report outline [expr {abs($width - $height) <= 0.05 * $width}] [format "die %.2f x %.2f um" $width $height]

# macros: count, orientation, inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros, 11 planned"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name lies outside the core"
  }
  # pins on M4 tracks need a 0.048 um step in y, rows a 0.054 um step in x
  if {([$box yMin] - [$die yMin]) % round(0.048 * $dbu) != 0 || ([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
    lappend bad "$name is off the track and site grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "$name is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report macros [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad {; }] : "R0 or MY, inside the core, on grid, apart"}]

# pins on the north and east edges, on the signal layers
set first_layer [[$db getTech] findLayer [lindex $signal_layers 0]]
set last_layer [[$db getTech] findLayer [lindex $signal_layers 1]]
set lowest [[[$db getTech] findLayer M1] getRoutingLevel]
set highest [[[$db getTech] findLayer M6] getRoutingLevel]
report signal_layers [expr {[$first_layer getRoutingLevel] >= $lowest && [$last_layer getRoutingLevel] <= $highest}] \
  "signals route on [join $signal_layers { to }], within M1 to M6"

set bad {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr placed
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] != [$die yMax] && [$box xMax] != [$die xMax]} {
        lappend bad "[$bterm getName] off the north and east edges"
      }
    }
  }
}
report pins [expr {[llength $bad] == 0 && $placed > 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "$placed pins on the north and east edges, M1 to M6"}]

# every supply pin of every cell and macro on a supply net of its kind
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supplies [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] supply pins open, such as [join [lrange $bad 0 4] {, }]" : "every supply pin on VDD or VSS"}]

# scan chains
# A chain is traced from scan_in[k] through buffers and inverters to a serial
# input, then from that flop's output to the next, until scan_out[k].
proc serial_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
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
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend flops $inst
  }
}
array set on_chain {}
set bad {}
set lengths {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set loads [serial_loads $net]
    set next {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$k\]"} {
          set ended 1
        }
      } else {
        lappend next $object
      }
    }
    if {$ended || [llength $next] != 1} {
      if {!$ended} {
        lappend bad "chain $k stops after $length flops with [llength $next] serial loads"
      }
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {[info exists on_chain($name)]} {
      lappend bad "$name is on chains $on_chain($name) and $k"
      break
    }
    set on_chain($name) $k
    incr length
    if {[clock_port [$flop findITerm CLK]] ne $scan_clock} {
      lappend bad "$name is not clocked from $scan_clock"
    }
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
foreach inst $flops {
  if {![info exists on_chain([$inst getName])]} {
    lappend bad "[$inst getName] ([[$inst getMaster] getName]) is on no chain"
  }
}
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend bad "chain lengths $lengths differ by more than one"
  }
}
if {$chains != $scan_chains || $scan_chains != 4} {
  lappend bad "$chains chains in the design, $scan_chains in the flow, 4 planned"
}
report scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] {; }] : "$chains chains of [join $lengths {, }] flops, all on $scan_clock"}]

if {$failures > 0} {
  error "floorplan check: $failures check(s) failed on $::env(CHECK_DEF)"
}
