# worst setup and hold slack at each corner of the session, in ps, for comparison with sign-off's figures of
# the same mode and corner (setup_slack_func_SS_ns and the like); written to REPORTS/STAGE.corners.rpt
proc corner_slack_report {stage} {
  global reports_dir
  set names {slow SS fast FF}
  set file [open $reports_dir/$stage.corners.rpt w]
  dict for {name kit} $names {
    foreach {kind delay} {setup -max hold -min} {
      puts $file [format "%s %s (%s) worst %s slack %.2f ps" $stage $name $kit $kind [sta::worst_slack -corner $name $delay]]
    }
  }
  close $file
  puts [exec cat $reports_dir/$stage.corners.rpt]
}
