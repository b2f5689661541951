# The hand-off SDC of a mode, read alone in a bare timer with the hand-off netlist and parasitics and the kit's
# Liberty of one corner, against sign-off's worst setup and hold slack of that mode and corner on the same
# layout. The SDC may source no file and name no path. Run by sta: MODE, CORNER, VIEWS (the views' folder),
# REPORT (sign-off's report.json), WORK (a folder for copies), SDC (default: the views' SDC of the mode).
package require json
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$views/renfrew_eq_$mode.sdc"}]
set tolerance_ps 1.0
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set misses 0

# the text: no source command and no path of the machine that wrote it
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[;\[\s])source\s} $line]} {
    puts "[file tail $sdc]:$number sources a file: $line"
    incr misses
  }
  if {[regexp {(^|[^A-Za-z0-9_.])/[A-Za-z0-9_.+-]+/} $line]} {
    puts "[file tail $sdc]:$number names a path: $line"
    incr misses
  }
}

if {$misses} {
  puts "the SDC is not read"
  puts FAIL
  exit 1
}

# sign-off's figures of the mode and corner
set file [open $::env(REPORT)]
set report [json::json2dict [read $file]]
close $file
set expected {}
foreach kind {setup hold} {
  set name ${kind}_slack_${mode}_${corner}_ns
  set value ""
  if {[dict exists $report figures $name]} {
    set value [dict get $report figures $name]
  }
  if {![string is double -strict $value]} {
    puts "$::env(REPORT) has no figure $name"
    puts FAIL
    exit 1
  }
  dict set expected $kind [expr {$value * 1000.0}]
}

# a bare session: the kit's Liberty of the corner, the clock gates without their condition in shift, as sign-off
# reads them (flow/kit_liberty.tcl); WORK holds the copies
source [file dirname [info script]]/../flow/kit_liberty.tcl
suppress_msg 1212
read_kit_corner $platform_dir $corner "" $::env(WORK)/liberty
read_verilog $views/renfrew_eq.v
link_design renfrew_eq
read_spef $views/renfrew_eq.spef
read_sdc $sdc

foreach {kind delay} {setup max hold min} {
  set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $delay]]}]
  set wanted [dict get $expected $kind]
  set difference [expr {$slack - $wanted}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "MISS"}]
  if {$verdict ne "ok"} { incr misses }
  puts [format "%s %s %s: %.2f ps, sign-off %.2f ps, difference %.2f ps %s" $mode $corner $kind $slack $wanted $difference $verdict]
  puts [format "FIGURE %s_slack_%s_%s_ps %.2f" $kind $mode $corner $slack]
}
puts [expr {$misses ? "FAIL" : "PASS"}]
