set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {$::env(LEVEL) eq "mcp_top"} {
  read_lef $::env(PARTITION_LEF)
}
read_def [file join $build_dir $stage.def]

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# a pixel must not exceed a row height, or the standard cells are not drawn
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set resolution [expr {min($width / $pixels, 0.27)}]
if {[info exists ::env(PICTURE_COARSE)]} {
  set resolution [expr {$width / $pixels}]
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : [file join $build_dir $::env(LEVEL).png]}]
# the supply straps would hide the cells
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
