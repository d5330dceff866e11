source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(TILE_PART_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and signal wires, without rows, rails and straps
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
