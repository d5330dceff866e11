source flow/common/platform.tcl
source flow/part/config.tcl
run_hook pdn

read_db $::env(PART_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)

# taps every 25 um keep each cell within the kit's reach along both wells
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, M5 straps across the rows and over the memories,
# and M6 straps as the partition's supply pins, where the top drops its vias.
# The accumulator banks draw their current through their thin M4 supply pins,
# which dropped 1.8% with M5 every 4.32 um and M6 every 8.64 um. M5 now repeats
# every 2.16 um, so each 8.36 um bank has four straps of each net over its
# pins, and M6 every 4.32 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name memories -macro -cells $part_macros -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# an unconnected supply stops the stage
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(PART_DIR)/pdn.odb
