source flow/common/platform.tcl
source flow/part/config.tcl
run_hook gpl

read_db $::env(PART_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $placement_density

source flow/part/scan_stitch.tcl

# the chains' nets are short, so the final pass starts from the first placement
global_placement -incremental -density $placement_density

# placement buffers join the grid too
global_connect

# scan ports now drive and load flops, so every endpoint is checked again
check_setup -unconstrained_endpoints

set reports $::env(PART_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/gpl_timing.rpt
report_tns -digits 1 >> $reports/gpl_timing.rpt
report_design_area >> $reports/gpl_timing.rpt

write_db $::env(PART_DIR)/gpl.odb
write_def $::env(PART_DIR)/gpl.def
write_verilog $::env(PART_DIR)/gpl.v
