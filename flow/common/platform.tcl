source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/cells.tcl

# one corner a session, the slow one unless the stage asks for another
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach lib $std_libs($corner) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

set_dont_use $dont_use_cells

proc run_hook {name} {
  set hook [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
