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
# Each rail's straps stand 21.6 um apart: the via stacks down to the rails
# block the horizontal layers where a strap stands, and at 10.8 um the strip's
# bus wires overflowed at every strap.
lassign [crossing_box] inner_west inner_south inner_east inner_north
set channel_middle [microns [expr {($inner_west + $inner_east) / 2}]]
set m7_pitch 21.6
set m7_width 0.288
set m7_offset [expr {fmod($channel_middle - 2.7 - $core_margin, $m7_pitch)}]
set m7_spacing [expr {5.4 - $m7_width}]
set mesh_pitch 20.0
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

# bump sites on M9
# Supply pins only at the bumps, each rail every 20 um in x and y, so that the
# drop analysis feeds the mesh where the package does and not along whole
# straps. Each bump stands where an M9 strap of its rail crosses an M8 strap
# of the same rail, as pdngen laid them out.
set dbu [$block getDbUnitsPerMicron]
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
  set columns [lsort -integer -unique $columns]
  set rows [lsort -integer -unique $rows]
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
