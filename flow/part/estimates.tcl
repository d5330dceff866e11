proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# macro inputs that logic drives, each of which may need hold buffers
proc driven_macro_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driven [expr {[llength [$net getBTerms]] > 0}]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set driven 1
        }
      }
      incr count $driven
    }
  }
  return $count
}
