source [file join [file dirname [info script]] common.tcl]
tile_hook route

read_db $tile_dir/cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

set reports $tile_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve

# The route is kept with any overflow against the router's reserve, which the
# congestion report and the channel report measure; the detailed route of the
# final stage then fails on any violation that it leaves.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing_before.rpt
report_tns -digits 1 >> $reports/grt_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing_before.rpt

# setup at the slow corner, hold at the fast one, on the global routes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing.rpt
report_tns -digits 1 >> $reports/grt_timing.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing.rpt
report_design_area >> $reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/grt_hold_paths.rpt

write_global_route_segments $tile_dir/route.segments
write_db $tile_dir/route.odb

# Demand, as a route without track limits lays it out. Its layers mean
# nothing, because unlimited routes all climb to the fastest layer, but the
# number of wires that cross a channel is what that channel must carry.
global_route -allow_congestion -infinite_cap
write_global_route_segments $tile_dir/demand.segments

source flow/tile/tracks.tcl
channel_report $tile_dir/route.segments $tile_dir/demand.segments $reports/channels.rpt
