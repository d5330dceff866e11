source flow/common/platform.tcl
source flow/tile/config.tcl
set_thread_count 4

read_lef $::env(TILE_PART_LEF)

# the partition's timing view, one a corner where several are loaded
if {[llength $corners] > 1} {
  if {[llength $::env(TILE_PART_LIBS)] != [llength $corners]} {
    error "partition views $::env(TILE_PART_LIBS) do not match the corners $corners"
  }
  foreach name $corners lib $::env(TILE_PART_LIBS) {
    read_liberty -corner $name $lib
  }
} else {
  read_liberty $::env(TILE_PART_LIB)
}

set tile_dir $::env(TILE_DIR)

source flow/tile/budgets.tcl

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# the partition's number is the last one in its instance name
proc instance_index {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

# inner edges of the partitions round the crossing, and their outer extent, in
# database units: west, south, east, north
proc crossing_box {} {
  set die [[ord::get_db_block] getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] west south east north
  foreach inst [instances_of spmm_part] {
    set box [$inst getBBox]
    set index [instance_index $inst]
    if {$index % 2 == 0} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    if {$index / 2 == 0} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  list $west $south $east $north
}

proc array_box {} {
  set die [[ord::get_db_block] getDieArea]
  lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] west south east north
  foreach inst [instances_of spmm_part] {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
  list $west $south $east $north
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the tile's stage hooks hold the router's own commands and live with the tools
proc tile_hook {name} {
  set hook tools/tile_$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# the signal nets named at the violations of a router's report
proc violation_nets {file} {
  set channel [open $file]
  set names {}
  while {[gets $channel line] >= 0} {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  close $channel
  dict keys $names
}
