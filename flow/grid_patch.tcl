# M8 features of the macro grids under the deck's minimum length
# pdngen lands the snapshot RAMs' M7-to-M9 stacks on the edges of the core grid's M8 straps, and the
# fill around each stack stands 35 to 37 nm beyond the strap, under the deck's 40 nm (M8.L.1). Where
# it cuts a strap around the other net's stacks, it leaves a 12 nm column at the full height of the
# strap beside the cut pieces. Each such fill is extended to stand 42 nm beyond the strap, and each
# column is trimmed to the pieces on either side of it.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set min_length 40
set reach 42
set extended 0
set replaced 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend boxes $box
      }
    }
  }
  set straps [lmap box $boxes {expr {[$box getWireShapeType] eq "STRIPE" ? $box : [continue]}}]

  # fill beyond a strap's edge
  foreach box $boxes {
    if {[$box getWireShapeType] ne "DRCFILL"} continue
    foreach strap $straps {
      if {[$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax]} continue
      set above [expr {[$box yMax] - [$strap yMax]}]
      set below [expr {[$strap yMin] - [$box yMin]}]
      if {[$box yMin] < [$strap yMax] && $above > 0 && $above < $min_length} {
        odb::dbSBox_create $swire $m8 [$box xMin] [$box yMin] [$box xMax] [expr {[$strap yMax] + $reach}] DRCFILL
        incr extended
      } elseif {[$box yMax] > [$strap yMin] && $below > 0 && $below < $min_length} {
        odb::dbSBox_create $swire $m8 [$box xMin] [expr {[$strap yMin] - $reach}] [$box xMax] [$box yMax] DRCFILL
        incr extended
      }
    }
  }

  # narrow columns that stand beyond the cut pieces on either side, trimmed to them
  foreach column $straps {
    if {[$column getDX] >= $min_length} continue
    set low {}
    set high {}
    foreach side $boxes {
      if {[$side yMax] <= [$column yMin] || [$side yMin] >= [$column yMax]} continue
      if {[$side xMax] == [$column xMin] || [$side xMin] == [$column xMax]} {
        lappend low [$side yMin]
        lappend high [$side yMax]
      }
    }
    if {![llength $low]} continue
    set y0 [tcl::mathfunc::max [$column yMin] [tcl::mathfunc::min {*}$low]]
    set y1 [tcl::mathfunc::min [$column yMax] [tcl::mathfunc::max {*}$high]]
    if {$y0 == [$column yMin] && $y1 == [$column yMax]} continue
    puts [format "grid patch: %s column at x %.3f trimmed from %.3f-%.3f to %.3f-%.3f" $net_name \
      [expr {[$column xMin] / 1000.0}] [expr {[$column yMin] / 1000.0}] [expr {[$column yMax] / 1000.0}] \
      [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
    odb::dbSBox_create $swire $m8 [$column xMin] $y0 [$column xMax] $y1 STRIPE
    odb::dbSBox_destroy $column
    incr replaced
  }
}
puts "grid patch: $extended M8 fills extended, $replaced narrow M8 columns trimmed"
