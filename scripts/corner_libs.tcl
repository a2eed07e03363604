# Liberty of one corner for the own timing checks: the cells of every threshold voltage, and the memories,
# which have typical views only and which each mode's SDC derates.
proc read_corner_libs {platform_dir corner} {
  set corner_tag [dict get {slow SS fast FF} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {R L SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
}
