source flow/common/platform.tcl
source flow/part/config.tcl
run_hook scan

read_db $::env(PART_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# serial inputs stay at 0 until the chains are stitched after global placement
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net

set swapped 0
set clock_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $name -> flop vt]} {
    # the twin has two more pins, so it replaces the flop under the same name
    set twin [$db findMaster $scan_twin($flop)_ASAP7_75t_$vt]
    set inst_name [$inst getName]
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
    incr swapped
  } elseif {[string match ICG* $name]} {
    # clock gates open in shift, whatever the RTL tied their test pin to
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne $scan_enable} {
      $test_pin disconnect
      $test_pin connect $scan_enable
    }
    incr clock_gates
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
}
global_connect
puts "scan: $swapped flops swapped to their scan twins, $clock_gates clock gates enabled by scan_en"

# constraints are read on the swapped netlist, so the new pins are timed
read_sdc $::env(SDC_FILE)

write_db $::env(PART_DIR)/scan.odb
