# The fast RVT library lacks one A to Y arc group of XNOR2x1, XNOR2x2, XOR2x1
# and XOR2x2 that the slow one has (STA-1122 when both corners are loaded).
# The timer passes that group by at the fast corner, and sign-off, one corner
# a session, times it. STA-1556 says that a command naming no corner takes the
# first.
check_run -allow {STA-1122 STA-1556} {placement power_grid clocked timed}
