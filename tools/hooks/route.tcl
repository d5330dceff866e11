# The router reads no density rule of the technology LEF (DRT-9890 on M5's
# pad density), which the layout's DRC deck checks instead.
# ASAP7 has no antenna rules, so check_antennas finds nothing (ANT-9700).
check_run -allow {STA-1122 STA-1556 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas clocked timed}
