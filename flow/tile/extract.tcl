# Slew of the tile's routed wires as the sign-off reads it, for the ECO
# stage's last check, in the open layout tool: its extraction writes the
# sign-off's parasitics of the same DEF byte for byte, and its timer reads
# them as the sign-off's does, where the flow's own timer read up to 49 ps
# less slew from the same file on some pins. The cut layers carry the
# platform's via resistance, which its RC settings give in kilohms.
source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(TILE_PART_LEF)]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $platform_dir/setRC.tcl]
set cuts 0
foreach {line layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
  incr cuts
}
close $file
if {$cuts == 0} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# slew at SS in func
foreach lib [concat $std_libs(SS) [list $::env(TILE_PART_LIB)] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(EXTRACT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_max_transition $::env(EXTRACT_SLEW_LIMIT) [current_design]
report_check_types -max_slew -violators > $::env(EXTRACT_REPORT)
puts "extract: wires of $::env(EXTRACT_DEF) in $::env(EXTRACT_SPEF), slew over $::env(EXTRACT_SLEW_LIMIT) ps in $::env(EXTRACT_REPORT)"
