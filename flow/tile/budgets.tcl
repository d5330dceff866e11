# The partitions at their port budgets
#
# The partition's timing views give the time that its layout takes on each
# side of a port, and the top's repair stops once a path meets the period.
# So the top's side of a port could take what the partition left over: in the
# flat timing of run tile-13 the top took up to 649.8 ps of the product
# bundle's 500 ps share, and after the product's budget was split again, up
# to 575.3 ps of the 500 ps of acc_slot_req (flow's extraction of the rebuilt
# tile). With TILE_BUDGET_TIMING=1 the stages from placement to the route
# therefore time the partitions at their budgets at the slow corner, where
# setup is repaired: every output of a
# partition reaches its pin at the partition's share after the partition's
# mean clock arrival, and every input must reach its pin within the top's
# share after it. The budgets come from the partition's abstract stage (its
# file spmm_part_budgets.tcl). Hold keeps the views' own timing, and so do
# the sign-off and the flat timing, which judge the real paths.

# the late arrival at a partition's output on the worst path through it
proc output_arrival {to} {
  set path [lindex [find_timing_paths -path_delay max -through $to -group_path_count 1] 0]
  if {$path eq ""} {
    error "budgets: no timed path through [get_full_name $to]"
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $to]} {
      return [get_property $point arrival]
    }
  }
  error "budgets: the worst path through [get_full_name $to] has no point there"
}

# With always set, as in the ECO's budget pass, the stage fails without them.
proc time_partitions_at_budgets {{always 0}} {
  global corners
  if {!$always && (![info exists ::env(TILE_BUDGET_TIMING)] || $::env(TILE_BUDGET_TIMING) ne "1")} {
    return
  }
  if {![info exists ::env(TILE_PART_BUDGETS)] || $::env(TILE_PART_BUDGETS) eq ""} {
    if {$always} {
      error "budgets: no partition budgets given"
    }
    puts "budgets: no partition budgets given, the partitions are timed by their views alone"
    return
  }
  source $::env(TILE_PART_BUDGETS)
  if {"SS" ni $corners} {
    error "budgets: the partitions' budgets hold at SS, and this session has $corners"
  }
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -scene SS]
  }
  set mean $part_budget_clock_mean
  set period $part_budget_period
  # The tile's own setup uncertainty on clk (constraints/spmm_tile.sdc) comes
  # off every path that it checks, an input's of a partition too, where the
  # budget leaves it to the partition, so the input's check gives it back.
  set tile_uncertainty 30.0
  set delays {}
  set checks {}
  foreach inst [instances_of spmm_part] {
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set port [get_property $pin lib_pin_name]
      if {[dict exists $part_budget_outputs $port]} {
        set share [expr {$period - [dict get $part_budget_outputs $port]}]
        lappend delays [list $clock_pin $pin [expr {$mean + $share - $part_budget_uncertainty}]]
      } elseif {[dict exists $part_budget_inputs $port]} {
        set share [dict get $part_budget_inputs $port]
        lappend checks [list $clock_pin $pin [expr {$period - $tile_uncertainty - $mean - $share}]]
      }
    }
  }
  set outputs [llength $delays]
  set inputs [llength $checks]
  if {$outputs == 0 || $inputs == 0} {
    error "budgets: $outputs outputs and $inputs inputs of the partitions matched their budgets"
  }
  foreach check $checks {
    lassign $check from to value
    set_assigned_check -setup -max {*}$scene -clock rise -from $from -to $to $value
  }
  # The constraints' late derate of cell delays scales an assigned delay too:
  # it is measured on the first output, by the arrival there at two assigned
  # values, and divided out.
  lassign [lindex $delays 0] from to value
  set_assigned_delay -cell -max {*}$scene -from $from -to $to $value
  set first [output_arrival $to]
  set_assigned_delay -cell -max {*}$scene -from $from -to $to [expr {$value + 100.0}]
  set scale [expr {([output_arrival $to] - $first) / 100.0}]
  if {$scale < 0.9 || $scale > 1.2} {
    error [format "budgets: an assigned delay on %s counts %.3f times" [get_full_name $to] $scale]
  }
  foreach delay $delays {
    lassign $delay from to value
    set_assigned_delay -cell -max {*}$scene -from $from -to $to [expr {$value / $scale}]
  }
  puts [format "budgets: %d partition outputs and %d inputs timed at their budgets from a mean clock arrival of %.1f ps (late derate %.3f divided out)" \
    $outputs $inputs $mean $scale]
}

# The sign-off and the flat timing judge the partitions by their views, and
# so do the flow's last figures: the assigned delays and checks go.
proc release_partition_budgets {} {
  sta::remove_delay_slew_annotations
  puts "budgets: the partitions are timed by their views again"
}
