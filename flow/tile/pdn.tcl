source [file join [file dirname [info script]] common.tcl]
tile_hook pdn

read_db $tile_dir/floorplan.odb
read_sdc $::env(TILE_SDC)

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile mesh
# M7 runs over everything but the keep-out and lands on the partitions' M6
# straps. Its offset puts one VDD and one VSS strap in the vertical channel,
# 2.7 um either side of its middle, for the rows there, and no third one.
# Each rail's M7 straps stand 10.8 um apart and the M8 and M9 mesh 10 um, with
# a bump on every second strap of each: the partitions draw 108 mW each, and
# with M7 at 21.6 um and the mesh at 20 um the static drop at their pins was
# about four times that of this grid (run tile-10). In the north strip only
# every second M7 strap of each rail drops to the rails (see below).
lassign [crossing_box] inner_west inner_south inner_east inner_north
lassign [array_box] array_west array_south array_east array_north
set channel_middle [microns [expr {($inner_west + $inner_east) / 2}]]
set m7_pitch 10.8
set m7_width 0.288
set m7_offset [expr {fmod($channel_middle - 2.7 - $core_margin, $m7_pitch)}]
set m7_spacing [expr {5.4 - $m7_width}]
set mesh_pitch 10.0
set bump_pitch 20.0
set mesh_width 1.6
set mesh_offset 5.0

define_pdn_grid -name tile -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid tile -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid tile -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# partitions join from their M6 straps
define_pdn_grid -name partitions -macro -cells spmm_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# directory strips join from their M4 rails
define_pdn_grid -name strips -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 0.54
add_pdn_connect -grid strips -layers {M4 M7} -cut_pitch {0.34 0.08}

pdngen

# In the north strip every horizontal bus crosses each M7 strap that drops to
# the rails, and each such via stack blocks 18% of M4 and 28% of M6 there
# (run tile-10). So the stacks down from M7 stay on every second strap of each
# rail in the strip, those in line with the vertical channel's pair, 21.6 um
# apart, and on the last two straps before the keep-out, which feed the rows'
# east ends, and go from the others.
set dbu [$block getDbUnitsPerMicron]
set strip_bottom $array_north
set keepout_edge [expr {[microns [[$block getDieArea] xMax]] - $keepout}]
set removed 0
foreach net_name {VDD VSS} first [list [expr {$channel_middle - 2.7}] [expr {$channel_middle + 2.7}]] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } elseif {[$box getDX] < 1000 && [$box getDY] < 1000} {
        # the stack's own patches between its vias
        set layer [[$box getTechLayer] getName]
      } else {
        continue
      }
      if {$layer ni {M2 M3 M4 M5 M6} || (![$box isVia] && $layer eq "M2")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $strip_bottom || $x < [microns $array_west] || $x + 1.5 * $m7_pitch > $keepout_edge} {
        continue
      }
      set index [expr {round(($x - $first) / $m7_pitch)}]
      if {abs($x - $first - $index * $m7_pitch) < $m7_width && $index % 2} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed vias and patches of the stacks from M7 to the rails taken out of the north strip"

# The directory strips cover M1 to M4 west of the array, over the height of
# the horizontal channel, so the top's nets between the west column and the
# channel come over them on M5 to M7 and drop into the channel through the
# 1.1 um between the east strip and the partitions. The VSS strap over that
# gap stacked down to every rail of the channel there, a wall on M3 to M6
# beside the gap, and the detailed route of the ECO on the routed tile
# stalled on it (run tile-12). That strap keeps no stack in the channel; the
# rails of the channel's west end are fed by the next straps, 5.4 and 10.8 um
# east, and the drop map did not move (run tile-12).
set mouth_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } elseif {[$box getDX] < 1000 && [$box getDY] < 1000} {
        set layer [[$box getTechLayer] getName]
      } else {
        continue
      }
      if {$layer ni {M2 M3 M4 M5 M6} || (![$box isVia] && $layer eq "M2")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $array_west - $dbu && $x < $array_west + 3 * $dbu && $y >= $inner_south && $y <= $inner_north} {
        odb::dbSBox_destroy $box
        incr mouth_removed
      }
    }
  }
}
puts "pdn: $mouth_removed vias and patches of the stacks at the horizontal channel's west end taken out"

# bump sites on M9
# Supply pins only at the bumps, each rail every 20 um in x and y, so that the
# drop analysis feeds the mesh where the package does and not along whole
# straps. Each bump stands where an M9 strap of its rail crosses an M8 strap
# of the same rail, as pdngen laid them out.
set half [expr {round($mesh_width / 2 * $dbu)}]
set layer [[ord::get_db_tech] findLayer M9]
set bumps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name eq "M9" && [$box getDY] > [$box getDX]} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$name eq "M8" && [$box getDX] > [$box getDY]} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  # every strap of the rail where the mesh is as coarse as the bumps, else
  # every second or fourth one, so that each rail keeps a bump every 20 um
  set step [expr {max(1, int(round($bump_pitch / $mesh_pitch)))}]
  set columns [lmap {index center} [concat {*}[lmap c [lsort -integer -unique $columns] {list [incr i_c] $c}]] \
    {expr {($index - 1) % $step ? [continue] : $center}}]
  set rows [lmap {index center} [concat {*}[lmap r [lsort -integer -unique $rows] {list [incr i_r] $r}]] \
    {expr {($index - 1) % $step ? [continue] : $center}}]
  unset i_c i_r
  if {[llength $columns] == 0 || [llength $rows] == 0} {
    error "pdn: no M8 or M9 strap of $net_name for the bump sites"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach cx $columns {
    foreach cy $rows {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
      $pin setPlacementStatus FIRM
      incr bumps
    }
  }
}
puts "bump sites $bumps"

# an unconnected supply stops the stage
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $tile_dir/pdn.odb
write_def $tile_dir/pdn.def
