# The placed tile's global route measures the channels, so a route that ends
# congested is reported and does not stop the stage. The reset pins' first
# synchronizer stages count as untimed ends (STA-9764), as in the route stage.
check_run -allow {STA-9764 GRT-0115 GRT-9012} {placement power_grid clocked}
source $platform_dir/setRC.tcl
