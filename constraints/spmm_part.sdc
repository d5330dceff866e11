source [file join [file dirname [info script]] mode.sdc]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The bus outputs drive wires of up to about 200 um on M6 and M7, up to the
# crossbar in the tile's north strip.
set_load 40 [get_ports {prod_valid prod_cblk[*] prod_data[*] acc_slot_req}]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's memories come with a typical Liberty view only, so their arcs carry
# twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets
# Every port is registered on both sides of the boundary. The delay is the
# top's share of the period, counted from the partition's mean clock arrival.
# The two readys enable the port registers directly, so the partition keeps the
# larger share of their period. The product bundle's top side, from the pin
# through the source skid's write select to its 528 entry bits, takes up to
# 649.8 ps of the period in the tile's layout (flat timing of run tile-13),
# and the partition's side, from its port register to the pin, at most
# 214.3 ps with the 30 ps of uncertainty on top, so the product outputs give
# the top 72% and keep 28%. The scan link between two partitions runs from
# one partition's scan_out to the next one's scan_in with no register of the
# top between them, and from the south-east to the north-west partition it
# takes 110 ps of wire and three SLVT buffers of up to BUFx12f, and 13 ps of
# skew, where the 55% shares leave it 121 ps (run tile-15), so the scan
# inputs give the top 60% and keep 40%.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set top_delay [expr {0.55 * $clk_period}]
set ready_delay [expr {0.45 * $clk_period}]
set product_delay [expr {0.72 * $clk_period}]
set scan_delay [expr {0.60 * $clk_period}]

# reset
set top_inputs [get_ports rst_n]
set top_outputs {}

# activation
lappend top_inputs {*}[get_ports {act_valid act_value[*] act_hdr_start[*] act_hdr_count[*] act_val_offset[*]}]
lappend top_outputs {*}[get_ports act_credit]

# product bundle
set product_outputs [get_ports {prod_valid prod_cblk[*] prod_data[*]}]
set ready_inputs [get_ports prod_ready]

# accumulator bundle and slot
lappend top_inputs {*}[get_ports {acc_valid acc_cblk[*] acc_data[*] acc_slot}]
lappend top_outputs {*}[get_ports acc_slot_req]

# drain
lappend top_inputs {*}[get_ports drain_start]
lappend top_outputs {*}[get_ports {drain_valid drain_data[*] drain_idle}]
lappend ready_inputs {*}[get_ports drain_ready]

# register bus
lappend top_inputs {*}[get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
lappend top_outputs {*}[get_ports {reg_ack reg_rdata[*]}]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
lappend top_outputs {*}[get_ports {scan_out[*]}]
# Shift times scan_en to every scan-enable pin, the clock gates' test enables
# included, with the scan inputs' share. The build mode bounds it with the
# other inputs.
if {$mode eq "shift"} {
  lappend scan_inputs {*}[get_ports scan_en]
} elseif {$scan_en_value eq "free"} {
  lappend top_inputs {*}[get_ports scan_en]
}

set_input_delay {*}$core -max $top_delay $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max $top_delay $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

set_input_delay {*}$core -max $ready_delay $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs

set_output_delay {*}$core -max $product_delay $product_outputs
set_output_delay {*}$core -min 0 $product_outputs

set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
