source flow/common/platform.tcl
source flow/part/config.tcl
run_hook route

read_db $::env(PART_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.15

set reports $::env(PART_DIR)/reports
file mkdir $reports

# Global route stops the stage where an edge has no free track. Edges that
# only eat into the 15% reserve are reported in the congestion file and pass.
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing_before.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing_before.rpt
report_tns -digits 1 >> $reports/grt_timing_before.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_timing.rpt
report_worst_slack -min -digits 1 >> $reports/grt_timing.rpt
report_tns -digits 1 >> $reports/grt_timing.rpt
report_design_area >> $reports/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
write_db $::env(PART_DIR)/grt.odb

# Detailed routing takes most of the stage's time, so a global route that
# still misses setup by more than the floor stops here.
set setup_floor -20
set worst [worst_slack -max]
if {$worst < $setup_floor} {
  error "route: setup slack $worst ps at global route, below the floor of $setup_floor ps"
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
run_hook route_repair

# the kit states no antenna rules, so a violation here is a fault of the setup
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}

# Each threshold flavour has its own implant layer, so gaps beside LVT and
# SLVT cells take fillers of that flavour.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(PART_DIR)/final.odb
write_def $::env(PART_DIR)/final.def
write_verilog $::env(PART_DIR)/final.v

# routed timing at each corner on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set summary [open $reports/route_timing.rpt w]
foreach name $corners {
  puts $summary [format "%s setup %.1f tns %.1f hold %.1f" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $summary
report_design_area >> $reports/route_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
