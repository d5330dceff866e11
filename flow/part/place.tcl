source flow/common/platform.tcl
source flow/part/config.tcl
run_hook place

read_db $::env(PART_DIR)/gpl.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# port buffers
# Synthesis leaves some ports straight on gates or flops, where sign-off wants
# a buffer between. Such an input gets one behind the port, and such an output
# one in front of it.
proc is_buffer {iterm} {
  regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq $scan_clock} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm] && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  }
  # later repairs would remove a buffer that timing does not need
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers ports buffered"

# slew, load and fanout, the buffer tree of scan_en included
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

# timing at the slow corner with the derates and uncertainty of the constraints
set reports $::env(PART_DIR)/reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

write_db $::env(PART_DIR)/place.odb
write_def $::env(PART_DIR)/place.def
write_verilog $::env(PART_DIR)/place.v

# trial global route for the congestion of this placement, whose guides are not kept
global_route -allow_congestion -verbose
run_hook place_routability
