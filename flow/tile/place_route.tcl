source [file join [file dirname [info script]] common.tcl]
tile_hook place_route

# A global route of the placed tile, before the clock tree and its repair,
# measures the channels and the strip. The database is not kept.
read_db $tile_dir/place.odb
source flow/common/rc.tcl
read_sdc $::env(TILE_SDC)

set reports $tile_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $router_reserve
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
write_global_route_segments $tile_dir/place_route.segments

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/place_route_timing.rpt
report_tns -digits 1 >> $reports/place_route_timing.rpt

global_route -allow_congestion -infinite_cap
write_global_route_segments $tile_dir/place_demand.segments

source flow/tile/tracks.tcl
channel_report $tile_dir/place_route.segments $tile_dir/place_demand.segments $reports/place_channels.rpt
