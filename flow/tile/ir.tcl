source [file join [file dirname [info script]] common.tcl]
tile_hook ir

read_db $tile_dir/place.odb
source flow/common/rc.tcl
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# the platform leaves M8 and M9 without resistance; values of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power of the plan's estimates: each partition 40 mW of memories and about
# 16 mW of logic, each directory strip 8 mW. The top's own cells take the
# power that timing computes with its default activity.
set partition_power 0.056
set strip_power 0.008
foreach inst [instances_of spmm_part] {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
}
foreach inst [instances_of fakeram7_2048x39] {
  set_pdnsim_inst_power -inst [$inst getName] -power $strip_power
}

# sources at the bump sites alone, as in drop.tcl
set reports $tile_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set die [$block getDieArea]
set supply 0.63
set report [open $reports/ir_estimate.rpt w]
puts $report "static drop at the slow corner's $supply V, fed at the M9 bump sites (estimate)"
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
    error "ir: no bump site of $net_name"
  }
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $reports/ir_$net_name.csv

  set worst 0.0
  set channel [open $reports/ir_$net_name.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {[string is double -strict $voltage]} {
      set worst [expr {max($worst, abs($voltage - $volts))}]
    }
  }
  close $channel
  puts $report [format "%s: worst drop %.1f mV, %.2f%% of the supply" $net_name [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}]]
}
close $report
