# Flat timing judges its own figures and counts the loaded nets that lack
# parasitics itself, so the run ends on none of the tool's checks and goes on
# past its message about such nets.
set allowed STA-3366

# The second read of the tile's file gives the nets across the partitions'
# edges whole and drops the partitions' parts of them (STA-3387). The
# partitions' files are read again after it, which restores those parts.
lappend allowed STA-3387

# Without one level's parasitics the nets across the partitions' edges are
# annotated on one side only, and the timer stops at loads that no resistor
# joins to their driver. The check fails then in any case, so the run goes on
# past that message to print the figures it gets.
if {$::env(FLAT_TILE_SPEF) eq "" || $::env(FLAT_PART_SPEF) eq ""} {
  lappend allowed STA-3192
}
check_run -allow $allowed {}

# drivers without parasitics and with them in part, from the timer's annotation report
proc annotation_report {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  set names {unannotated {} partial {}}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
      dict set found $kind $count
    } elseif {[string trim $line] ne ""} {
      if {$kind eq ""} {
        error "flat timing: the annotation report begins with an unknown line: $line"
      }
      dict lappend names $kind [string trim $line]
    }
  }
  foreach kind {unannotated partial} {
    if {![dict exists $found $kind]} {
      error "flat timing: the annotation report gives no count of $kind drivers"
    }
    if {[llength [dict get $names $kind]] != [dict get $found $kind]} {
      error "flat timing: the annotation report lists [llength [dict get $names $kind]] $kind drivers and counts [dict get $found $kind]"
    }
  }
  return $names
}

# loads of a net across the hierarchy, output ports included
proc net_load_count {net} {
  with_output_to_variable text {report_net $net}
  if {![regexp -line {^\s*Number of loads: (\d+)\s*$} $text -> count]} {
    error "flat timing: the net report of [get_full_name $net] gives no load count"
  }
  return $count
}
