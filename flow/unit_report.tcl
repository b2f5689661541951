# worst setup path into the registers of each unit, and its count of failing endpoints
proc unit_report {stage} {
  global reports_dir
  set units {u_lane_align u_interpolator u_detector_dm u_timing_loop u_butterfly u_detector_hist
    u_tap_update u_output_stage u_ahb_regs}
  set summary [open $reports_dir/$stage.units.rpt w]
  puts $summary [format "%-16s %10s %10s" unit "worst ps" failing]
  foreach unit $units {
    set pins [get_pins -quiet $unit.*/D]
    if {![llength $pins]} {
      error "unit_report: no register of $unit found"
    }
    set worst ""
    set failing 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    puts $summary [format "%-16s %10.1f %10d" $unit $worst $failing]
  }
  close $summary
  puts [exec cat $reports_dir/$stage.units.rpt]
}
