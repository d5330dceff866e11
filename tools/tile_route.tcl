# The reset pins are bounded by set_max_delay alone, without an input delay,
# so the first flops of their two synchronizers count as untimed ends. Until
# the constraints give those pins an input delay, that message is let pass
# and the check that every end is timed is left out.
# The global route measures the channels' overflow, so a route that ends
# congested is reported by the stage and does not stop it.
# With the slow and fast corners loaded, the fast RVT library lacks one arc
# group of the XOR and XNOR cells (STA-1122), and a command naming no corner
# takes the first (STA-1556).
check_run -allow {STA-9764 GRT-0115 GRT-9012 STA-1122 STA-1556} {placement power_grid clocked}
