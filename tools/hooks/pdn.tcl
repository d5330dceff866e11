check_run {power_grid clocked timed}
