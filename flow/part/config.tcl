# standard cells and macros over the core, on the final placement
set target_utilization 0.54
set utilization_band 0.02

# Growth from the synthesized netlist to the final placement. Scan adds the
# difference to each flop's twin, which the floorplan counts exactly. The other
# allowances are those measured on the routed partition of part-05: 1,363 hold
# buffers on 977 driven macro inputs, and 9.6% of the synthesized cell area for
# repair at placement, the clock tree and repair after it.
set placement_repair_share 0.042
set timing_repair_share 0.039
set clock_tree_share 0.015
set hold_buffers_per_pin 1.4

# taps and end caps, as a share of the core
set tap_share 0.005

# M1 is left to the cells' own pins
set signal_layers {M2 M6}
set clock_layers {M4 M6}

set scan_chains 4
set scan_clock clk

# die edge to core, on the 2.16 um step that rows and M4 tracks share
set core_margin 2.16

# rows kept clear around every macro
set macro_halo 1.08

# first stages of the sync_2ff synchronizers, on which no chain may end
set synchronizer_first_stage {*.first_stage*}

# placement density, well above the share that the cells fill
set placement_density 0.60


# timing repair from the clock tree on, in ps
set setup_margin 20
set hold_margin 6
