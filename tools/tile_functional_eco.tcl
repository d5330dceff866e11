# The reset pins are bounded by set_max_delay alone, without an input delay,
# so the first flops of their two synchronizers count as untimed ends, and
# that message is let pass. With the slow and fast corners loaded, the fast
# RVT library lacks one arc group of the XOR and XNOR cells (STA-1122), and a
# command naming no corner takes the first (STA-1556). The router reads no
# density rule of the technology LEF (DRT-9890), and the kit has no antenna
# rules (ANT-9700). The incremental global route of the ECO starts from a
# tile whose routes already use the router's reserve (GRT-0115, GRT-9012).
check_run -allow {STA-9764 STA-1122 STA-1556 DRT-9890 ANT-9700 GRT-0115 GRT-9012} \
  {placement power_grid antennas clocked routed route_violations}
