set routable [check_routability -report_file $::env(PART_DIR)/reports/place_routability.rpt]
puts "routability: $routable (1 routes clean)"
