source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 strap pitch, from the static IR drop at a cluster of clock leaf buffers (derived in the specification); the
# M8 straps, which carry no current that sign-off counts once every M9 strap is a supply pin, keep 21.6 um
set strap_pitch [expr {[info exists ::env(PDN_PITCH)] ? $::env(PDN_PITCH) : 7.2}]
set m8_pitch 21.6
set strap_width 1.6
set stack_cuts [expr {[info exists ::env(PDN_STACK_CUTS)] ? $::env(PDN_STACK_CUTS) : 2}]

# rails and M9 straps, the straps being the block's supply pins
# a via stack joins each rail to each strap of its net; V6 and V8 need a wider cut pitch than pdngen's.
# A stack as wide as the strap closes M3, M5 and M7 under it and the pins of the cells beneath, so each
# stack keeps two cuts a layer; the drop that this adds is derived with the grid's pitch in the specification.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $stack_cuts

# macros: M9 straps of both nets over each macro, on via stacks from its M4 supply pins
# The block grid's M9 straps stop at a macro's halo, so the macro's straps are block pins of their own: fed only
# through the M8 straps that cross them, one 33 um strap of a histogram RAM dropped 127 mV. Each stack keeps two
# cuts a layer, since one as wide as the strap is wider on M7 than the layer allows.
# Around a macro the block's straps end 1 um outside the grid's halo; with the halo of placement (2.16 um) there
# too, the rows just outside the placement halo had no stack for 20 to 60 um along the rail (71 mV in run 14), and
# at the sides a strap 2.9 um from a snapshot RAM was cut (16.7 mV in run 15), so the grid's halo is 0.5 um and the
# straps end inside the placement halo. A register file's current entered through two stacks of each net at a 4 um
# pitch (15.9 mV at its pins in run 15); 0.4 um straps at 2 um double them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M9 -width 0.4 -pitch 2.0 -spacing 0.6 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

pdngen

# the macro grid's M9 straps join the block's supply pins (pdngen makes pins of the core grid only)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $pinned} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] {*}$shape
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  puts "$net_name: $added macro straps made block pins"
}

# M8 straps
# the rails run parallel to M8, so the other net's via stacks must pass through an M8 strap: where the strap
# crosses an M9 strap of the other net it is opened around each stack's M8 landing and continues between them.
# The M8 straps join the macro grids to the block's grid, so they cross the macros. Two openings closer than
# M8's minimum width are one opening, so that no column narrower than the layer allows stands between them (the
# macro grids' 2 um straps left 12 and 36 nm columns), and a strap ends before an M9 strap that it would cross
# only in part. The straps' offset keeps their edges clear of the stacks of their own net (derived in the
# specification's power section).
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $boxes]
}

proc m8_landings {net} {
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "M8"} {
            lappend landings [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  return $landings
}

# intervals {x0 x1} sorted and joined where they overlap or leave a gap under gap
proc join_spans {spans gap} {
  set joined {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $joined] && $x0 - [lindex $joined end 1] < $gap} {
      lset joined end 1 [expr {max([lindex $joined end 1], $x1)}]
    } else {
      lappend joined [list $x0 $x1]
    }
  }
  return $joined
}

set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set clearance [expr {round(0.1 * $dbu)}]
set spacing [expr {round(0.05 * $dbu)}]
set min_width [expr {round(0.08 * $dbu)}]
# M8's minimum step and the spacing of a narrow shape: a slice that ended 5 nm short of the strap's edge left two
# 5 nm edges (M8.L.1) in run 14
set min_step [expr {round(0.04 * $dbu)}]
set min_space [expr {round(0.04 * $dbu)}]
set die [$block getDieArea]
set notch_top [expr {round([lindex [lsort -real -unique [lmap point [die_points] {lindex $point 1}]] 1] * $dbu) + [$core yMin] - [$die yMin]}]
set notch_right [expr {round([lindex [lsort -real -unique [lmap point [die_points] {lindex $point 0}]] 1] * $dbu) + [$core xMin] - [$die xMin]}]
set width [expr {round($strap_width * $dbu)}]
# the rails' via stacks land on M8 at the rail's centre line: a strap edge there leaves a 20 nm jog (M8.L.1), so
# each strap starts half a row above a rail
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set pitch [expr {round($m8_pitch * $dbu)}]
set nets [list [$block findNet VDD] [$block findNet VSS]]

# the M9 straps of both nets, the block grid's and the macro grids'
set m9_boxes {}
foreach net $nets {
  dict set m9_boxes [$net getName] [strap_boxes $net M9]
}

# the x spans, with the clearance, of a net's M9 straps that pass over the strap from y0 to y1
proc crossing_spans {boxes y0 y1} {
  global clearance spacing
  set spans {}
  foreach box $boxes {
    lassign $box x0 by0 x1 by1
    if {$by1 > $y0 - $spacing && $by0 < $y1 + $spacing} {
      lappend spans [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    }
  }
  return [lsort -unique $spans]
}

# the M8 shapes of a net's stacks and of their fill, as pdngen drew them
proc stack_m8_shapes {net} {
  global m8
  set shapes [lmap landing [m8_landings $net] {lrange $landing 0 3}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] ne "STRIPE"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# a strap edge at y across x0 to x1 that a stack shape of the net crosses, or that one outside the strap lies
# nearer than M8's spacing to (side: 1 for a top edge, -1 for a bottom edge)
proc edge_faults {shapes y x0 x1 side} {
  global min_space
  set faults {}
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 <= $x0 || $sx0 >= $x1} continue
    if {$sy0 < $y && $sy1 > $y} {
      lappend faults $shape
    } elseif {$side > 0 && $sy0 >= $y && $sy0 - $y < $min_space} {
      lappend faults $shape
    } elseif {$side < 0 && $sy1 <= $y && $y - $sy1 < $min_space} {
      lappend faults $shape
    }
  }
  return $faults
}

# The straps' offset: a quarter pitch and half a row above a rail for VDD, three quarters for VSS, moved by the
# fewest whole rows for which no strap edge meets a stack of its own net. The macros' supply pins do not lie on
# the rows, so a strap's edge can fall on a macro stack's landing: at a quarter pitch the VDD straps' edges at
# 52.495 and 72.495 um crossed the landings of the snapshot RAMs' VDD pins at 52.512 and 72.480 um, each 40 nm
# high, leaving 35 to 37 nm of landing beyond the strap (M8.L.1, 40 nm).
set stack_shapes [dict create]
foreach net $nets {
  dict set stack_shapes [$net getName] [stack_m8_shapes $net]
}
proc strap_rows {offset} {
  global core pitch width notch_top notch_right
  set rows {}
  for {set y0 [expr {[$core yMin] + $offset}]} {$y0 + $width <= [$core yMax]} {incr y0 $pitch} {
    lappend rows [list $y0 [expr {$y0 + $width}] [expr {$y0 < $notch_top ? $notch_right : [$core xMin]}] [$core xMax]]
  }
  return $rows
}
set row_height [expr {2 * $half_row}]
set shift ""
for {set step 0} {$step * $row_height < $pitch / 2} {incr step} {
  foreach rows_moved [lsort -unique [list $step [expr {-$step}]]] {
    set faults 0
    foreach net $nets base [list [expr {$pitch / 4 + $half_row}] [expr {3 * $pitch / 4 + $half_row}]] {
      set shapes [dict get $stack_shapes [$net getName]]
      foreach row [strap_rows [expr {$base + $rows_moved * $row_height}]] {
        lassign $row y0 y1 x0 x1
        incr faults [llength [edge_faults $shapes $y0 $x0 $x1 -1]]
        incr faults [llength [edge_faults $shapes $y1 $x0 $x1 1]]
      }
    }
    if {$faults == 0} {
      set shift $rows_moved
      break
    }
  }
  if {$shift ne ""} break
}
if {$shift eq ""} {
  error "no offset of the M8 straps keeps their edges clear of their own net's stacks"
}
puts "M8 straps moved by $shift rows from a quarter pitch"

set m8_boxes 0
set left_out 0
foreach net $nets other [lreverse $nets] offset [list [expr {$pitch / 4 + $half_row + $shift * $row_height}] [expr {3 * $pitch / 4 + $half_row + $shift * $row_height}]] {
  set landings [m8_landings $other]
  set swire [lindex [$net getSWires] 0]
  for {set y0 [expr {[$core yMin] + $offset}]} {$y0 + $width <= [$core yMax]} {incr y0 $pitch} {
    set y1 [expr {$y0 + $width}]
    set own_spans [crossing_spans [dict get $m9_boxes [$net getName]] $y0 $y1]
    set other_spans [crossing_spans [dict get $m9_boxes [$other getName]] $y0 $y1]
    set all_spans [join_spans [concat $own_spans $other_spans] 0]

    set pieces [list [list [expr {$y0 < $notch_top ? $notch_right : [$core xMin]}] [$core xMax]]]
    foreach piece $pieces {
      lassign $piece start stop
      # a piece ends before an M9 strap that it would cross only in part
      foreach span $all_spans {
        lassign $span sx0 sx1
        if {$sx0 < $start && $sx1 > $start} { set start $sx1 }
        if {$sx0 < $stop && $sx1 > $stop} { set stop $sx0 }
      }
      if {$stop - $start < $min_width} continue
      set fed 0
      foreach span $own_spans {
        if {[lindex $span 0] >= $start && [lindex $span 1] <= $stop} { set fed 1 }
      }
      if {!$fed} {
        incr left_out
        continue
      }
      # the openings, joined across a column under M8's minimum and reaching an end that they come close to
      set crossings {}
      foreach span $other_spans {
        lassign $span cx0 cx1
        if {$cx0 >= $start && $cx1 <= $stop} { lappend crossings $span }
      }
      set crossings [join_spans $crossings $min_width]
      if {[llength $crossings]} {
        if {[lindex $crossings 0 0] - $start < $min_width} { lset crossings 0 0 $start }
        if {$stop - [lindex $crossings end 1] < $min_width} { lset crossings end 1 $stop }
      }

      set x $start
      foreach crossing $crossings {
        lassign $crossing cx0 cx1
        if {$cx0 > $x} {
          odb::dbSBox_create $swire $m8 $x $y0 $cx0 $y1 STRIPE
          incr m8_boxes
        }
        # between the other net's landings inside the crossing
        set holes {}
        foreach landing $landings {
          lassign $landing lx0 ly0 lx1 ly1
          if {$lx1 > $cx0 && $lx0 < $cx1 && $ly1 > $y0 - $spacing && $ly0 < $y1 + $spacing} {
            lappend holes [list [expr {$ly0 - $spacing}] [expr {$ly1 + $spacing}]]
          }
        }
        set bottom $y0
        foreach hole [concat [lsort -integer -index 0 $holes] [list [list $y1 [expr {$y1 + $spacing}]]]] {
          lassign $hole hy0 hy1
          # a slice ends at the strap's edge or at least a step inside it
          set top [expr {min($hy0, $y1)}]
          if {$top < $y1 && $y1 - $top < $min_step} {
            set top [expr {$hy0 + $spacing - $y1 >= $min_space ? $y1 : $y1 - $min_step}]
          }
          if {$top - $bottom >= $min_width} {
            odb::dbSBox_create $swire $m8 $cx0 $bottom $cx1 $top STRIPE
            incr m8_boxes
          }
          set bottom [expr {max($bottom, $hy1)}]
          if {$bottom > $y0 && $bottom - $y0 < $min_step} {
            set bottom [expr {$y0 - ($hy1 - $spacing) >= $min_space ? $y0 : $y0 + $min_step}]
          }
        }
        set x $cx1
      }
      if {$stop > $x} {
        odb::dbSBox_create $swire $m8 $x $y0 $stop $y1 STRIPE
        incr m8_boxes
      }
    }
  }
}
puts "M8 strap pieces left out, no stack of their net: $left_out"

# no M8 shape of the grid is narrower than the layer's minimum, and no strap's edge meets a stack of its net
set m8_faults 0
foreach net $nets {
  set shapes [dict get $stack_shapes [$net getName]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      if {min([$box getDX], [$box getDY]) < $min_step} {
        puts "M8 shape under 40 nm: [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr m8_faults
      }
      if {[$box getWireShapeType] ne "STRIPE" || [$box getDY] < $width} continue
      foreach shape [concat [edge_faults $shapes [$box yMin] [$box xMin] [$box xMax] -1] \
                       [edge_faults $shapes [$box yMax] [$box xMin] [$box xMax] 1]] {
        puts "M8 strap edge on a stack of its net: [$net getName] strap [$box xMin] [$box yMin] [$box xMax] [$box yMax], stack $shape"
        incr m8_faults
      }
    }
  }
}
if {$m8_faults} {
  error "$m8_faults M8 shapes of the grid break the rules above"
}
puts "M8 strap boxes: $m8_boxes"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $flow_build/2_2_pdn.odb
stage_report 2_2_pdn
