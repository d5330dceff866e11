source flow/common/libraries.tcl
source flow/common/cells.tcl

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, the partition's view and the memories last
read_liberty [concat $std_libs(SS) $macro_libs [list $::env(TILE_PART_LIB)]]
set_dont_use $synthesis_dont_use

read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs [list $::env(TILE_PART_LEF)]]
flow_source $platform_dir/setRC.tcl

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partition's Liberty cell takes the place of its RTL, so spmm_part stays
# one instance per placement.
read_rtl -top spmm_tile -blackbox spmm_part {*}$::env(RTL_FILES)

# The crossbar's skids and destinations and the units of the west column and
# the south strip stay modules, so that every cell of theirs carries the
# instance path by which the floorplan's regions find it.
set_keep_hierarchy crossbar_skid crossbar_dest fabric_in directory dispatch drain_merge \
  cfg_bridge_cfg cfg_bridge_core tile_regs

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt

# own cells and threshold mix, partitions and memories left out
set total 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_pct %.1f" $share]
close $summary
puts [format "own cells %d, area %.1f um2, SLVT %d (%.1f%%)" $total $area $slvt $share]

write_netlist -flat -paths $out/spmm_tile.v
