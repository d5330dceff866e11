source flow/common/libraries.tcl
source [file join $::env(HOOK_DIR) flat_timing.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set partitions {u_part_0 u_part_1 u_part_2 u_part_3}

# libraries and both levels' netlists, linked from Liberty alone with the hierarchy kept
foreach lib [concat $std_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Taps, fill and decaps have no Liberty view and no signal pin, so copies of
# the netlists without them are read.
proc logic_only {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$} $text {} text]
  set copy [file join $::report_dir $name.v]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "flat timing: $count taps, fill and decaps left out of $path"
  return $copy
}

read_verilog [logic_only $::env(FLAT_PART_NETLIST) spmm_part]
read_verilog [logic_only $::env(FLAT_TILE_NETLIST) spmm_tile]
link_design -hier spmm_tile

foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat timing: the tile has no instance $instance"
  }
}

# parasitics of each level, the partition's once for every instance
set spef_files {}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  dict set spef_files spmm_tile $::env(FLAT_TILE_SPEF)
} else {
  puts "flat timing: the tile has no parasitics file, so its wires are unannotated"
}
if {$::env(FLAT_PART_SPEF) ne ""} {
  foreach instance $partitions {
    dict set spef_files $instance $::env(FLAT_PART_SPEF)
  }
} else {
  puts "flat timing: the partition has no parasitics file, so the wires of [join $partitions {, }] are unannotated"
}

proc read_level {level path} {
  if {$level eq "spmm_tile"} {
    read_spef $path
  } else {
    read_spef -path $level $path
  }
}

dict for {level path} $spef_files {
  read_level $level $path
}

# drivers with loads and no parasitics or with them in part, by level
# The annotation report judges partial parasitics only on the nets of the file
# read last, and counts the other nets as whole. Each file is therefore read
# once more, and the partial drivers are collected after each read.
set partly {}
set annotation [annotation_report]
dict for {level path} $spef_files {
  read_level $level $path
  set annotation [annotation_report]
  foreach name [dict get $annotation partial] {
    dict set partly $name 1
  }
}
dict set annotation partial [dict keys $partly]

set counts {}
foreach level [concat spmm_tile $partitions] {
  dict set counts $level {unannotated 0 partial 0}
}
foreach kind {unannotated partial} {
  foreach name [dict get $annotation $kind] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "flat timing: the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [net_load_count $net] == 0} {
      continue
    }
    set level spmm_tile
    regexp {^(u_part_\d+)/} $name -> level
    dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
  }
}

foreach level [concat spmm_tile $partitions] {
  set spef [expr {[dict exists $spef_files $level] ? [dict get $spef_files $level] : "none"}]
  puts [format "flat-timing %s %s level %s spef %s unannotated %d partial %d" $mode $corner $level $spef \
    [dict get $counts $level unannotated] [dict get $counts $level partial]]
}

# constraints of the tile in this mode, with the clock trees propagated
set ::clock_tree_built 1
read_sdc constraints/spmm_tile.sdc

# The partition's memories have a typical view only, and inside a flat tile
# they get the doubled derate that the partition's own constraints give them.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# The tile's own ports are judged by the tile's sign-off, against the mean
# clock arrival at the tile's registers, as its constraints define their
# budgets. In the flat view that mean counts the partitions' registers too,
# whose clock arrives later, and would shift every port budget by the
# difference (-8.2 ps of output hold at FF in run tile-10, +36.4 ps in the
# tile's sign-off). So the runs here leave the tile's ports out and judge
# every path between registers, within each level and across the partitions'
# edges.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# worst and total negative slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold_${mode}_${corner}.rpt

puts [format "flat-timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup $setup_total $hold $hold_total]

# worst slack through each port group of each partition
set port_groups {
  activation   in  {act_valid act_value[*] act_hdr_start[*] act_hdr_count[*] act_val_offset[*]}
  act_credit   out {act_credit}
  product      out {prod_valid prod_cblk[*] prod_data[*]}
  prod_ready   in  {prod_ready}
  bundle       in  {acc_valid acc_cblk[*] acc_data[*] acc_slot}
  acc_slot_req out {acc_slot_req}
  drain_start  in  {drain_start}
  drain        out {drain_valid drain_data[*] drain_idle}
  drain_ready  in  {drain_ready}
  register_in  in  {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_out out {reg_ack reg_rdata[*]}
  rst_n        in  {rst_n}
  scan_in      in  {scan_in[*]}
  scan_out     out {scan_out[*]}
}

# mean late clock arrival at each partition's registers, from which its port budgets count
set clock_total {}
set clock_count {}
foreach instance $partitions {
  dict set clock_total $instance 0.0
  dict set clock_count $instance 0
}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(u_part_\d+)/} [get_full_name $pin] -> instance] && [dict exists $clock_count $instance]} {
    dict incr clock_count $instance
    dict set clock_total $instance [expr {[dict get $clock_total $instance] + [get_property $pin arrival_max_rise]}]
  }
}

# time at which a path crosses the instance's edge, the arrival at its first
# pin inside for an input and at its last pin inside for an output
proc edge_time {path instance direction mean} {
  set crossing ""
  foreach point [get_property $path points] {
    set inside [string match $instance/* [get_full_name [get_property $point pin]]]
    if {$direction eq "in" && $inside} {
      set crossing $point
      break
    }
    if {$direction eq "out"} {
      if {!$inside && $crossing ne ""} {
        break
      }
      if {$inside} {
        set crossing $point
      }
    }
  }
  if {$crossing eq ""} {
    return -
  }
  return [format %.1f [expr {[get_property $crossing arrival] - $mean}]]
}

proc worst_through {pins delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# A group without a path between registers is written as "port" when its pins
# reach only the tile's own ports, whose paths are left out above, and as
# "none" otherwise, which the verdict fails.
proc tile_ports_only {pins direction} {
  if {$direction eq "in"} {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  set names [lmap end $ends {get_full_name $end}]
  if {$names eq ""} {
    return 0
  }
  foreach name $names {
    if {[string first / $name] >= 0} {
      return 0
    }
  }
  return 1
}

set ungrouped {clk scan_en}
set rows {}
set means {}
foreach instance $partitions {
  if {[dict get $clock_count $instance] == 0} {
    error "flat timing: $instance has no register clock pin"
  }
  set mean [expr {[dict get $clock_total $instance] / [dict get $clock_count $instance]}]
  dict set means $instance $mean
  puts [format "flat timing: mean clock arrival %.1f ps at the %d registers of %s" $mean [dict get $clock_count $instance] $instance]
  set grouped {}
  foreach {group direction ports} $port_groups {
    set pins {}
    foreach port $ports {
      lappend pins {*}[get_pins $instance/$port]
    }
    foreach pin $pins {
      dict set grouped [get_full_name $pin] 1
    }
    foreach side {setup hold} delay {max min} {
      set path [worst_through $pins $delay]
      if {$path ne ""} {
        set slack [format %.1f [get_property $path slack]]
        set edge [expr {$side eq "setup" ? [edge_time $path $instance $direction $mean] : "-"}]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
      } else {
        set slack [expr {[tile_ports_only $pins $direction] ? "port" : "none"}]
        set edge -
        set from -
        set to -
      }
      dict lappend rows $side [format "%-5s %-8s %-12s %-3s %4d %8s %8s %s %s" \
        $side $instance $group $direction [llength $pins] $slack $edge $from $to]
    }
  }

  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} [string range $name [string length $instance/] end] {} port
    if {![dict exists $grouped $name] && $port ni $ungrouped} {
      error "flat timing: $name is in no port group"
    }
  }
}

# The scan link from one partition's scan_out to the next one's scan_in has
# no register of the top in between, so its budget is what the two
# partitions' budgets leave, and its time is counted from both edges.
set links {}
foreach from [lrange $partitions 0 end-1] to [lrange $partitions 1 end] {
  set in_pins {}
  foreach in_pin [get_pins $to/scan_in[*]] {
    regexp {\[(\d+)\]$} [get_full_name $in_pin] -> chain
    dict set in_pins $chain $in_pin
  }
  foreach out_pin [get_pins $from/scan_out[*]] {
    regexp {\[(\d+)\]$} [get_full_name $out_pin] -> chain
    set in_pin [dict get $in_pins $chain]
    set path [lindex [find_timing_paths -path_delay max -through $in_pin -group_path_count 1] 0]
    if {$path eq "" || ![string match $from/* [get_full_name [get_property $path startpoint]]]} {
      error "flat timing: no path from [get_full_name $out_pin] to [get_full_name $in_pin]"
    }
    lappend links [format "link  %-8s %-8s %5d %8.1f %8s %8s" $from $to $chain [get_property $path slack] \
      [edge_time $path $from out [dict get $means $from]] [edge_time $path $to in [dict get $means $to]]]
  }
}

set file [open $report_dir/links_${mode}_${corner}.rpt w]
puts $file "scan links between the partitions, setup, $mode $corner, ps"
puts $file [format "%-5s %-8s %-8s %5s %8s %8s %8s" side from to chain slack out_edge in_edge]
puts $file [join $links \n]
puts $file "end of table, [llength $links] rows"
close $file

set file [open $report_dir/ports_${mode}_${corner}.rpt w]
puts $file "worst slack through the partitions' port groups, $mode $corner, ps"
puts $file [format "%-5s %-8s %-12s %-3s %4s %8s %8s %s %s" side instance group dir pins slack edge startpoint endpoint]
foreach side {setup hold} {
  puts $file [join [dict get $rows $side] \n]
}
puts $file "end of table, [expr {[llength [dict get $rows setup]] + [llength [dict get $rows hold]]}] rows"
close $file
