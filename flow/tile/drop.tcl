source [file join [file dirname [info script]] common.tcl]
tile_hook drop

# Static drop of the routed tile, with each partition's current spread over
# its supply pins as the partition's own grid draws it. The sign-off's drop
# check injects a hardened block's whole current at the midpoints of its
# supply pins on its centre line, 74% of it reaching M7 through the two middle
# straps (run tile-14), so this check stands in for the partitions' share.
read_db $tile_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances of the kit's layers, as the sign-off's drop check
# takes them; M8, M9 and the pad layer take M7's and the cut above them V8's
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# power
# The top's own cells and the directory's memories draw what the tile's
# sign-off computed on the sustained workload, the memories with the 8 mW a
# piece that the specification adds to their Liberty power as the sign-off
# does, and each partition what its own sign-off run recorded.
set supply 0.7
set limit_pct 1.5
set memory_mw 8.0
set channel [open $::env(TILE_POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "drop: $::env(TILE_POWER) is no power report of instances"
}
set own_watts 0.0
set listed 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "drop: $name of the power report is not in this layout"
  }
  incr listed
  if {$cell eq "fakeram7_2048x39"} {
    set total [expr {$total + $memory_mw * 1e-3}]
  }
  if {$total > 0} {
    set_pdnsim_inst_power -inst $name -power $total
    set own_watts [expr {$own_watts + $total}]
  }
}
close $channel
if {$listed != [llength [$block getInsts]]} {
  error "drop: the power report lists $listed instances, the layout has [llength [$block getInsts]]"
}

set partition_mw ""
set channel [open runs/signoff.csv]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] level figure value
  if {$level eq "spmm_part" && $figure eq "power_mw"} {
    set partition_mw $value
  }
}
close $channel
if {$partition_mw eq ""} {
  error "drop: runs/signoff.csv holds no power of the partition"
}
foreach inst [instances_of spmm_part] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
}
puts [format "drop: %.1f mW of the top and its memories, %.1f mW for each partition" [expr {$own_watts * 1e3}] $partition_mw]

# sources at the bump sites alone, the supply pins on M9 inside the die: the
# grid generator also leaves a pin at each end of every strap that meets the
# die's edge, where the specification has no supply
set die [$block getDieArea]
set reports $tile_dir/reports
file mkdir $reports
set report [open $reports/drop.rpt w]
puts $report "static drop at $supply V, fed at the M9 bump sites, partitions' current over their pins"
set failed {}
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set sources $tile_dir/$net_name.vsrc
  set channel [open $sources w]
  set bumps 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9" || [$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] ||
          [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
        continue
      }
      incr bumps
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns [$box getDX]] $volts]
    }
  }
  close $channel
  if {$bumps == 0} {
    error "drop: no bump site of $net_name"
  }
  puts $report "$net_name fed at $bumps bump sites"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $reports/drop_$net_name.csv

  # worst drop overall and in each 20 um square
  set worst 0.0
  set where ""
  set squares {}
  set channel [open $reports/drop_$net_name.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "drop: unparsed line of $reports/drop_$net_name.csv: $line"
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name ($x, $y)"
    }
    set square [list [expr {int($x / 20)}] [expr {int($y / 20)}]]
    if {![dict exists $squares $square] || [dict get $squares $square] < $drop} {
      dict set squares $square $drop
    }
  }
  close $channel
  set pct [expr {100 * $worst / $supply}]
  puts $report [format "%s: worst drop %.1f mV, %.2f%% of the supply (at most %.1f%%), at %s" $net_name \
    [expr {1e3 * $worst}] $pct $limit_pct $where]
  puts $report "worst drop in mV in each 20 um square, rows from the top"
  for {set row 16} {$row >= 0} {incr row -1} {
    set line [format "%4d" [expr {$row * 20}]]
    for {set column 0} {$column <= 16} {incr column} {
      if {[dict exists $squares [list $column $row]]} {
        append line [format " %4.0f" [expr {1e3 * [dict get $squares [list $column $row]]}]]
      } else {
        append line "    -"
      }
    }
    puts $report $line
  }
  if {$pct > $limit_pct} {
    lappend failed $net_name
  }
}
close $report
if {[llength $failed]} {
  error "drop: [join $failed { and }] over $limit_pct% of the supply, see $reports/drop.rpt"
}
puts "drop: PASS"
