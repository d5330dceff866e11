source [file join [file dirname [info script]] common.tcl]
tile_hook eco

# repair of the routed tile
# The extracted wires show slew misses that the earlier estimates do not.
# Only new and resized cells move and only their nets are routed again.
read_db $tile_dir/routed.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set out_dir $tile_dir
source flow/tile/eco_procs.tcl
source flow/tile/eco_repair.tcl
