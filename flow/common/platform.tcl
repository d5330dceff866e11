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

# Stages that repair setup and hold load the slow and fast corners together
# (CORNERS="SS FF"), and the first one named is then the session's corner.
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $std_libs($name) {
      read_liberty -corner $name $lib
    }

    # A library name can be read only once, so each corner gets a run-time
    # copy of the memories' single view under its own name.
    file mkdir build/kit
    foreach lib $macro_libs {
      set macro [file rootname [file tail $lib]]
      set copy build/kit/${macro}_$name.lib
      set source [open $lib]
      set text [read $source]
      close $source
      regsub {library\s*\(\s*[^)\s]+\s*\)} $text "library (${macro}_$name)" text
      set target [open $copy.[pid] w]
      puts -nonewline $target $text
      close $target
      file rename -force $copy.[pid] $copy
      read_liberty -corner $name $copy
    }
  }
} else {
  foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
  }
}

set_dont_use $dont_use_cells

proc run_hook {name} {
  set hook [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
