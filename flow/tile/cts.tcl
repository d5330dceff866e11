source [file join [file dirname [info script]] common.tcl]
tile_hook cts

read_db $tile_dir/place.odb
source flow/common/rc.tcl
set clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# clock trees
# The partitions' clock pins are sinks with the latency of their own trees,
# which their timing views give, so the builder clocks them that much earlier
# than the top's registers. Skew is bounded at 15 ps, as in the partition.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -max_skew 15 \
  -apply_ndr root_only

detailed_placement
check_placement

write_db $tile_dir/cts.odb
write_def $tile_dir/cts.def

# latency and skew, with the partitions' own trees, at the slow corner
set reports $tile_dir/reports
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_clocks.rpt
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/cts_clocks.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/cts_timing.rpt
report_wns -digits 1 >> $reports/cts_timing.rpt
report_tns -digits 1 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing.rpt

set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
puts "cts: $tree_cells cells drive clock nets"
