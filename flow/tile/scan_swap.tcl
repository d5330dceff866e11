source [file join [file dirname [info script]] common.tcl]
tile_hook scan

read_db $tile_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# serial inputs stay at 0 until the chains are stitched after global placement
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net

# The twin has two more pins, so it replaces the flop under the same name, and
# it joins the flop's region, which a new instance would otherwise lose.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $name -> flop vt]} {
    set twin [$db findMaster $scan_twin($flop)_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ICG)} $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
}
global_connect
puts "scan: $swapped flops swapped to their scan twins"

# constraints are read on the swapped netlist, so the new pins are timed
read_sdc $::env(TILE_SDC)

write_db $tile_dir/scan.odb
