source [file join [file dirname [info script]] common.tcl]
tile_hook handoff

read_db $tile_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
