source flow/common/platform.tcl
source flow/part/config.tcl
run_hook abstract

read_db $::env(PART_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out $::env(PART_DIR)/abstract
write_timing_model -library_name spmm_part_$corner $out/spmm_part_$corner.lib

# the LEF and the wires are the same at every corner, so the slow session writes them
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/spmm_part.lef
  write_spef $out/spmm_part.spef
}
