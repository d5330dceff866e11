source flow/common/platform.tcl
source flow/part/config.tcl

read_db $::env(PART_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
