read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts $text
  incr misses
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x1 - $x0) * max(0, $y1 - $y0)}]
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc inside {box rect} {
  lassign $box x0 y0 x1 y1
  lassign $rect rx0 ry0 rx1 ry1
  return [expr {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1}]
}

# the pieces of a box that no rectangle of the list covers
proc uncovered {box rects} {
  foreach rect $rects {
    if {[inside $box $rect]} {
      return {}
    }
  }
  foreach rect $rects {
    set common [intersection $box $rect]
    if {[area $common] == 0} continue
    lassign $box x0 y0 x1 y1
    lassign $common cx0 cy0 cx1 cy1
    set pieces [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]]
    set rest {}
    foreach piece $pieces {
      if {[area $piece] > 0} {
        lappend rest {*}[uncovered $piece $rects]
      }
    }
    return $rest
  }
  return [list $box]
}

# die outline in disjoint rectangles, one band between each pair of adjacent corner heights
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend outline [list [[$points get $i] getX] [[$points get $i] getY]]
}
lappend outline [lindex $outline 0]
set heights [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set die_rects {}
for {set i 0} {$i < [llength $heights] - 1} {incr i} {
  set bottom [lindex $heights $i]
  set top [lindex $heights [expr {$i + 1}]]
  set crossings {}
  for {set j 0} {$j < [llength $outline] - 1} {incr j} {
    lassign [lindex $outline $j] xa ya
    lassign [lindex $outline [expr {$j + 1}]] xb yb
    if {$xa == $xb && min($ya, $yb) <= $bottom && max($ya, $yb) >= $top} {
      lappend crossings $xa
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend die_rects [list $left $bottom $right $top]
  }
}
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch_area [expr {[area $die] - [tcl::mathop::+ {*}[lmap rect $die_rects {area $rect}]]}]

# edges of the die by name, as in the pin table
set edges {}
for {set i 0} {$i < [llength $outline] - 1} {incr i} {
  lassign [lindex $outline $i] xa ya
  lassign [lindex $outline [expr {$i + 1}]] xb yb
  if {$ya == $yb} {
    set name [expr {$ya == $die_y1 ? "north" : $ya == $die_y0 ? "south" : "notch_north"}]
  } else {
    set name [expr {$xa == $die_x1 ? "east" : $xa == $die_x0 ? "west" : "notch_east"}]
  }
  lappend edges [list $name $xa $ya $xb $yb]
}
proc edge_of {box} {
  global edges
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set found {}
  foreach edge $edges {
    lassign $edge name xa ya xb yb
    if {$ya == $yb && ($y0 == $ya || $y1 == $ya) && $x >= min($xa, $xb) && $x <= max($xa, $xb)} {
      lappend found $name
    } elseif {$xa == $xb && ($x0 == $xa || $x1 == $xa) && $y >= min($ya, $yb) && $y <= max($ya, $yb)} {
      lappend found $name
    }
  }
  return $found
}

# the abstract, read as a library cell beside the block
read_lef $::env(LEF)
set abstract ""
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster renfrew_eq]
  if {$master ne "NULL"} {
    set abstract $master
  }
}
if {$abstract eq ""} {
  error "$::env(LEF) holds no macro renfrew_eq"
}

# size and origin
set size [list [$abstract getWidth] [$abstract getHeight]]
set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts "size [um [lindex $size 0]] x [um [lindex $size 1]] um, die [um [lindex $die_size 0]] x [um [lindex $die_size 1]] um"
if {$size ne $die_size || $die_x0 != 0 || $die_y0 != 0} {
  miss "the abstract's size differs from the die's bounding box, or the die is not at the origin"
}
if {[$abstract getType] ne "BLOCK"} {
  miss "the abstract is of class [$abstract getType], not BLOCK"
}

# every shape of the abstract, pins and obstructions, inside the L on every layer
set shapes {}
foreach box [$abstract getObstructions] {
  lappend shapes [list OBS [[$box getTechLayer] getName] [box_of $box]]
}
foreach mterm [$abstract getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [box_of $box]]
    }
  }
}
set in_notch {}
foreach shape $shapes {
  lassign $shape owner layer box
  set outside 0
  foreach piece [uncovered $box $die_rects] {
    incr outside [area $piece]
  }
  if {$outside} {
    dict incr in_notch $layer
    if {[dict get $in_notch $layer] == 1} {
      miss "$layer: $owner reaches [format %.1f [expr {double($outside) / $dbu / $dbu}]] um2 into the notch or off the die"
    }
  }
}
puts "notch [format %.1f [expr {double($notch_area) / $dbu / $dbu}]] um2, shapes in it on [dict size $in_notch] layers"

# pins: each of the block's pins with the same layer, shapes, edge and direction
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "$name: no pin in the abstract"
    continue
  }
  incr pins_checked
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    miss "$name: [$mterm getIoType] in the abstract, [$bterm getIoType] in the database"
  }
  set want {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend want [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  set have {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend have [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  if {[lsort $want] ne [lsort $have]} {
    set extra [llength [lmap shape $have {expr {$shape in $want ? [continue] : $shape}}]]
    set lacking [lmap shape $want {expr {$shape in $have ? [continue] : $shape}}]
    miss "$name: [llength $lacking] of its [llength $want] shapes missing from the abstract, $extra extra, e.g. [lindex $lacking 0]"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $want {lindex $shape 0}]]
    puts "$name: [llength $want] shapes on $layers in both"
    if {$layers ne "M9"} {
      miss "$name: supply pins on $layers, not M9"
    }
    continue
  }
  set want_edge [edge_of [lrange [lindex $want 0] 1 4]]
  set have_edge [edge_of [lrange [lindex $have 0] 1 4]]
  if {[llength $want_edge] != 1 || $have_edge ne $want_edge} {
    miss "$name: on edge '$have_edge' in the abstract, '$want_edge' in the database"
  }
}
foreach mterm [$abstract getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    miss "[$mterm getName]: a pin of the abstract only"
  }
}
puts "pins: $pins_checked of [llength [$block getBTerms]] checked, [llength [$abstract getMTerms]] in the abstract"

# every wire and via of every net on M1 to M7 under an obstruction of its layer
set tech [ord::get_db_tech]
set obstructions {}
foreach box [$abstract getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7} {
    lappend routing_layers [$layer getName]
  }
}
set counted {}
set exposed {}
proc cover {layer box owner} {
  global counted exposed obstructions routing_layers
  dict incr counted $layer
  if {$layer ni $routing_layers} return
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {[llength [uncovered $box $rects]]} {
    dict incr exposed $layer
    if {[dict get $exposed $layer] <= 3} {
      puts "  $layer: $owner at [lmap value $box {um $value}] lies outside the obstructions"
    }
  }
}
# a via counts by its shape on the metal layers below and above its cut
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          foreach layer [via_layers $via] {
            cover $layer [box_of $shape] [$net getName]
          }
        } else {
          cover [[$shape getTechLayer] getName] [box_of $shape] [$net getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer [via_layers $via] {
          cover $layer [box_of $box] [$net getName]
        }
      } else {
        cover [[$box getTechLayer] getName] [box_of $box] [$net getName]
      }
    }
  }
}
foreach layer $routing_layers {
  set count [expr {[dict exists $counted $layer] ? [dict get $counted $layer] : 0}]
  set open [expr {[dict exists $exposed $layer] ? [dict get $exposed $layer] : 0}]
  puts "$layer: $count routing shapes, $open outside the obstructions"
  if {$open} {
    miss "$layer: $open routing shapes outside the obstructions"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $routing_layers && [[$tech findLayer $layer] getType] eq "ROUTING"} {
    set count [expr {[dict exists $counted $layer] ? [dict get $counted $layer] : 0}]
    puts "$layer: obstructed, $count wire and via shapes in the database"
    if {!$count} {
      miss "$layer: obstructed where the database has nothing"
    }
  }
}
puts "FIGURE abstract_pins_checked $pins_checked"
puts "FIGURE abstract_routing_shapes [tcl::mathop::+ 0 {*}[lmap layer $routing_layers {expr {[dict exists $counted $layer] ? [dict get $counted $layer] : 0}}]]"
puts "FIGURE abstract_misses $misses"
puts [expr {$misses ? "FAIL" : "PASS"}]
