source [file dirname [info script]]/../flow/report.tcl

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file isfile $odb_file]} {
  puts "no database '$odb_file'"
  puts FAIL
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# the die must be the six-corner L
set points [die_points]
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set rectilinear 1
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
  if {$x0 != $x1 && $y0 != $y1} {
    set rectilinear 0
  }
}
puts "die corners: $points"
if {$count != 6 || [llength $xs] != 3 || [llength $ys] != 3 || !$rectilinear} {
  puts "the die is not L-shaped"
  puts FAIL
  exit 1
}

# cells, taps and macros; fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [instance_area_um2 $inst]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [core_area_um2]
set bounding_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE fill_and_decap_area_um2 %.1f" $spacer_area]
if {!($core_area > 0.0) || $core_area >= $bounding_area || $cell_area <= 0.0 || $macro_area <= 0.0} {
  puts [format "areas do not add up: core %.1f um2 inside a bounding core of %.1f um2" $core_area $bounding_area]
  puts FAIL
  exit 1
}
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts PASS
