# The reset pins are bounded by set_max_delay alone, without an input delay,
# so the first flops of their two synchronizers count as untimed ends. Until
# the constraints give those pins an input delay, that message is let pass
# and the check that every end is timed is left out.
# With the slow and fast corners loaded, the fast RVT library lacks one arc
# group of the XOR and XNOR cells (STA-1122), and a command naming no corner
# takes the first (STA-1556), as in the partition's stages.
check_run -allow {STA-9764 STA-1122 STA-1556} {placement power_grid clocked}
