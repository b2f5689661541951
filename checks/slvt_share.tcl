set limit_pct 32.0

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file isfile $odb_file]} {
  puts "no database '$odb_file'"
  puts FAIL
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells of each threshold voltage, without macros, taps, fill and decap
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $unknown]} {
  puts "cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
  puts FAIL
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  puts "no standard cells"
  puts FAIL
  exit 1
}
foreach vt {L R SL} name {lvt rvt slvt} {
  puts "FIGURE ${name}_cells [dict get $counts $vt]"
}
puts "FIGURE standard_cells $cells"
puts [format "FIGURE slvt_area_pct %.2f" [expr {100.0 * [dict get $areas SL] / $area}]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "FIGURE slvt_cells_pct %.2f" $share]
if {$share > $limit_pct} {
  puts [format "SLVT cells are %.2f%% of the standard cells, %.0f%% at most" $share $limit_pct]
  puts FAIL
  exit 1
}
puts PASS
