source [file join [file dirname [info script]] mode.sdc]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# config clock
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$scan_en_value ne "free"} {
  # scan_en is a mode pin in func, held at 0 there
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# port environment
set_load 4 [all_outputs]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The directory macros come with a typical Liberty view only, so their arcs
# carry twice the derate of the cells.
set typical_only [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# In shift every port has the test budget, scan_en included, so the turn from
# shift to capture and back is timed to every scan-enable pin at 10 ns. In func
# the scan ports take the budget of the other ports on their clock.
if {$mode eq "shift"} {
  set core_budget 2500
  set config_budget 2500
} else {
  set core_budget 360
  set config_budget 2750
}

# fabric input and output
set core_inputs [get_ports {fab_in_valid fab_in_data[*] fab_in_color[*] fab_out_ready}]
set core_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data[*] fab_out_color[*]}]

# register port
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]

# scan chains 0 to 3 on clk, chain 4 on cfg_clk
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
lappend config_inputs {*}[get_ports {scan_in[4]}]
lappend config_outputs {*}[get_ports {scan_out[4]}]
if {$scan_en_value eq "free"} {
  lappend core_inputs {*}[get_ports scan_en]
}

set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$config -max $config_budget $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max $config_budget $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# scan enable in shift
# scan_en enables the chains of both clocks, so in shift it also has the test
# budget on cfg_clk, and each chain's enable is timed on its own clock. Its
# arrival on the other clock is bounded to one shift period instead of one core
# period, the bound of the crossings below, because the tester moves scan_en
# between shift clock edges and every chain takes it within that period.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$config -max $config_budget -add_delay $scan_enable
  set_input_delay {*}$config -min 0 -add_delay $scan_enable
  # the arrival on clk, at the chains of cfg_clk
  set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_clocks clk] -through $scan_enable \
    -to [get_clocks cfg_clk]
  # the arrival on cfg_clk, at the chains of clk
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -through $scan_enable \
    -to [get_clocks clk]
}

# scan ports in the build mode
# The build mode runs shift paths at the func period only so that placement and
# hold repair see them. Setup from scan_en and scan_in is judged in the shift
# mode at 10 ns with the test budget, so the flow drops it here and keeps their
# hold. The scan outputs keep their setup: func times each chain's last register to its
# scan_out at the output budget of its domain (-8.1 ps at scan_out[1] in run
# tile-12, where the flow had dropped it).
if {$mode eq "build"} {
  set scan_ports [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -from $scan_ports
}

# reset pins
# rst_n and cfg_rst_n are asynchronous and reach only the first flops of their
# synchronizers. Bound them to one core period and leave out hold.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# The clocks are asynchronous. Every path between them ends at the first flop
# of a synchronizer or carries held request fields or read data, which the
# receiving side samples no earlier than one of its cycles after the first
# synchronizer flop can have seen the qualifying level. Bound each path to one
# core period, the shorter one, in every mode, and leave out hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# acknowledge and busy levels into sync_2ff, and the read data they qualify
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
