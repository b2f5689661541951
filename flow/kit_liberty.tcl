# The kit's Liberty of one corner (SS, TT or FF), one release of each family as the platform lists them (the kit
# also holds a second SIMPLE_RVT_FF), and the macros' typical view, which every corner reads. With liberty_corner,
# the files are read into that corner of a session with several.
proc read_kit_corner {platform_dir corner {liberty_corner ""}} {
  set corner_args [expr {$liberty_corner eq "" ? {} : [list -corner $liberty_corner]}]
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {family release} $releases {
      read_liberty {*}$corner_args [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*] 0]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty {*}$corner_args $platform_dir/lib/NLDM/$macro.lib
  }
}
