# Flat timing judges its own figures and counts the loaded nets that lack
# parasitics itself, so the run ends on none of the tool's checks and goes on
# past its message about such nets.
check_run -allow STA-3366 {}

# drivers without parasitics or with them in part, from the timer's annotation report
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set names {}
  set expected 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr expected $count
    } elseif {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $expected} {
    error "flat timing: the annotation report lists [llength $names] drivers and counts $expected"
  }
  return $names
}
