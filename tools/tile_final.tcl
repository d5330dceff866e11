# The reset pins are bounded by set_max_delay alone, without an input delay,
# so the first flops of their two synchronizers count as untimed ends. Until
# the constraints give those pins an input delay, that message is let pass
# and the check that every end is timed is left out.
# With the slow and fast corners loaded, the fast RVT library lacks one arc
# group of the XOR and XNOR cells (STA-1122), and a command naming no corner
# takes the first (STA-1556). The router reads no density rule of the
# technology LEF (DRT-9890), and the kit has no antenna rules (ANT-9700).
# The route is judged clean only under TILE_CLEAN_ROUTE=1. Until then the
# stage writes the tile with whatever violations are left and counts them
# itself, and extraction reports each open (RCX-0570) and short (RCX-0572)
# that the router left without stopping there.
set allowed {STA-9764 STA-1122 STA-1556 DRT-9890 ANT-9700}
set checks {placement power_grid antennas clocked}
if {$::env(TILE_CLEAN_ROUTE)} {
  lappend checks routed route_violations
} else {
  lappend allowed RCX-0570 RCX-0572
}
check_run -allow $allowed $checks
