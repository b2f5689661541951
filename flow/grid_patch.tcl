# M8 features of the macro grids under the deck's minimum length
# pdngen lands the snapshot RAMs' M7-to-M9 stacks on the edges of the core grid's M8 straps, and the
# fill around each stack stands 35 to 37 nm beyond the strap, under the deck's 40 nm (M8.L.1). Where
# it cuts a strap around the other net's stacks, it leaves a 12 nm column at the full height of the
# strap beside the cut pieces, and over the other macros a 36 nm column. Between the pieces, where the
# other net's stack passes, such a column is a bridge of its own width (M8.W.1, 40 nm). Each such fill
# is extended to stand 42 nm beyond the strap, and each column is cut to the stretches where a piece
# touches it on either side.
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

  # narrow columns, cut to the stretches where a piece touches them on either side
  foreach column $straps {
    if {[$column getDX] >= $min_length} continue
    set spans {}
    foreach side $boxes {
      if {[$side yMax] <= [$column yMin] || [$side yMin] >= [$column yMax]} continue
      if {[$side xMax] == [$column xMin] || [$side xMin] == [$column xMax]} {
        lappend spans [list [tcl::mathfunc::max [$side yMin] [$column yMin]] [tcl::mathfunc::min [$side yMax] [$column yMax]]]
      }
    }
    if {![llength $spans]} continue
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
        lset merged end 1 [tcl::mathfunc::max [lindex $merged end 1] $y1]
      } else {
        lappend merged [list $y0 $y1]
      }
    }
    if {[llength $merged] == 1 && [lindex $merged 0 0] == [$column yMin] && [lindex $merged 0 1] == [$column yMax]} continue
    set pieces [lmap span $merged {format "%.3f-%.3f" [expr {[lindex $span 0] / 1000.0}] [expr {[lindex $span 1] / 1000.0}]}]
    puts [format "grid patch: %s column at x %.3f, %d nm wide, cut from %.3f-%.3f to %s" $net_name \
      [expr {[$column xMin] / 1000.0}] [$column getDX] [expr {[$column yMin] / 1000.0}] [expr {[$column yMax] / 1000.0}] \
      [join $pieces {, }]]
    foreach span $merged {
      odb::dbSBox_create $swire $m8 [$column xMin] [lindex $span 0] [$column xMax] [lindex $span 1] STRIPE
    }
    odb::dbSBox_destroy $column
    incr replaced
  }
}
puts "grid patch: $extended M8 fills extended, $replaced narrow M8 columns cut"
