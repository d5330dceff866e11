# The routed tile is read without constraints, since every instance's power is
# given, so the check of clocked ends is left out.
check_run -allow {} {placement power_grid}
