set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# threshold flavours, regular first
set vt_flavours {R L SL}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# standard cells by corner
foreach corner {SS TT FF} {
  set std_libs($corner) {}
  foreach vt $vt_flavours {
    set tag ${vt}VT
    lappend std_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
  }
}

# memories of the partition and of the tile
# the kit ships one view of each memory, so every corner reads the same file
set part_macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set tile_macros {fakeram7_2048x39}

set macro_lefs {}
set macro_libs {}
foreach macro [concat $part_macros $tile_macros] {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}
