source $platform_dir/setRC.tcl

# the platform averages clock wires over thin layers; the tree runs on M5
set_wire_rc -clock -layer M5
