# outline
set west_column 50.0
set channel 12.0
set south_strip 15.0
set keepout 35.0
set keepout_clearance 2.0
set core_margin 1.08

# the partitions' port corners face the crossing in this order of their numbers
set orientations {R0 MY MX R180}

# signals route up to M7 and supplies alone use M8 and M9
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set router_reserve 0.25

# scan chain k shifts on the clock at index k of the list
set scan_clocks {clk clk clk clk cfg_clk}

# first stages of the sync_2ff synchronizers, on which no chain may end
set synchronizer_first_stage {*.first_stage*}

# Timing repair from the clock tree on works to 20 ps of setup, as in the
# partition and in the last repair rounds, because the sign-off's extraction
# reads the worst path about 13 ps worse than the flow's.
set setup_margin 20
set hold_margin 6
