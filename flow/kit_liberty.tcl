# The kit's Liberty of one corner (SS, TT or FF), one release of each family as the platform lists them (the kit
# also holds a second SIMPLE_RVT_FF), and the macros' typical view, which every corner reads. With liberty_corner,
# the files are read into that corner of a session with several.
#
# With gate_dir, the sequential libraries are read from copies written there without the clock gates' condition
# on their falling CLK to GCLK arc, "(ENA) + (!ENA * SE)": with scan_en held at 1 in shift, OpenSTA passes no
# clock through a gate under that condition, so the registers behind the gates go untimed in shift (2,433 of
# 10,948 in run 16). Sign-off and the flow's routed stages (flow/corners.tcl) read the library without it too.
proc read_kit_corner {platform_dir corner {liberty_corner ""} {gate_dir ""}} {
  set corner_args [expr {$liberty_corner eq "" ? {} : [list -corner $liberty_corner]}]
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {family release} $releases {
      set lib [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*] 0]
      if {$family eq "SEQ" && $gate_dir ne ""} {
        set lib [ungated_copy $lib $gate_dir]
      }
      read_liberty {*}$corner_args $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty {*}$corner_args $platform_dir/lib/NLDM/$macro.lib
  }
}

# a copy of a sequential library in dir without the clock gates' condition; fails if there is none to take out
proc ungated_copy {lib dir} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "[file tail $lib] has no clock-gate condition to take out"
  }
  file mkdir $dir
  set copy $dir/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
