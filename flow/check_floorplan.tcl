source [file dirname [info script]]/report.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/3_4_placed.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc figure {name value limit ok} {
  global misses
  puts [format "%-44s %12s   %-28s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# outline
set points [die_points]
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set width [lindex $xs end]
set height [lindex $ys end]
figure "die corners" [llength $points] "6 (L shape)" [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
set notch_width [lindex $xs 1]
set notch_height [lindex $ys 1]
set notch_ok [expr {[lsearch -exact $points [list 0.0 0.0]] < 0}]
figure "notch at the south-west corner" [expr {$notch_ok ? "yes" : "no"}] "yes" $notch_ok
figure "die (um)" [format "%.3f x %.3f" $width $height] "240.192 x 160.110" \
  [expr {abs($width - 240.192) < 0.001 && abs($height - 160.110) < 0.001}]
figure "notch (um)" [format "%.3f x %.3f" $notch_width $notch_height] "84.078 x 72.090" \
  [expr {abs($notch_width - 84.078) < 0.001 && abs($notch_height - 72.090) < 0.001}]
set die_area [expr {$width * $height}]
figure "die area, bounding box (um2)" [format %.1f $die_area] "<= 38600" [expr {$die_area <= 38600.0}]
figure "width:height" [format %.3f [expr {$width / $height}]] "1.5 +- 0.02" [expr {abs($width / $height - 1.5) <= 0.02}]
figure "notch width / width" [format %.3f [expr {$notch_width / $width}]] "0.35 +- 0.01" [expr {abs($notch_width / $width - 0.35) <= 0.01}]
figure "notch height / height" [format %.3f [expr {$notch_height / $height}]] "0.45 +- 0.01" [expr {abs($notch_height / $height - 0.45) <= 0.01}]

# utilization over the L-shaped core
set core [$block getCoreArea]
set margin [um [expr {[$core xMin] - [[$block getDieArea] xMin]}]]
figure "core margin (um)" [format %.3f $margin] "2.160" [expr {abs($margin - 2.16) < 0.001}]
set core_area [core_area_um2]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set notch_x [expr {$notch_width + $margin}]
set notch_y [expr {$notch_height + $margin}]
set synth_area [[odb::dbDoubleProperty_find $block synth_area_um2] getValue]
set start [expr {100.0 * $synth_area / $core_area}]
figure "core area over the L (um2)" [format %.1f $core_area] "" 1
figure "starting utilization (%)" [format %.2f $start] "53 +- 0.5" [expr {abs($start - 53.0) <= 0.5}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [instance_area_um2 $inst]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
figure "placed utilization (%)" [format %.2f $placed] "<= 70" [expr {$placed <= 70.0}]

# macros: orientation, region and keep-out
set halo 2.16
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
figure "macros" [dict size $macros] "10" [expr {[dict size $macros] == 10}]

proc macro_of {pattern} {
  global macros
  foreach name [dict keys $macros] {
    if {[regexp $pattern $name]} {
      return [dict get $macros $name]
    }
  }
  return {NONE 0 0 0 0}
}

set tolerance 0.01
foreach lane {0 1 2 3} {
  lassign [macro_of "u_elastic_ram$lane\\W"] orient mx0 my0 mx1 my1
  if {$lane < 2} {
    set inside [expr {$mx0 >= $x0 && $mx1 <= $notch_x + $tolerance && $my0 >= $notch_y - $tolerance && $my1 <= $y1}]
    set corner [expr {$my0 - $notch_y <= 2 * $halo + $tolerance && $notch_x - $mx1 <= 50.0}]
    set facing [expr {$orient eq "MY"}]
    set region "west arm"
  } else {
    set inside [expr {$mx0 >= $notch_x - $tolerance && $my0 >= $y0 && $my1 <= $notch_y + $tolerance}]
    set corner [expr {$notch_y - $my1 <= 2 * $halo + $tolerance && $mx0 - $notch_x <= 50.0}]
    set facing [expr {$orient eq "R0"}]
    set region "south arm"
  }
  figure "elastic buffer $lane in the $region" [format "%.1f,%.1f" $mx0 $my0] "inner corner" [expr {$inside && $corner}]
  figure "elastic buffer $lane orientation" $orient "pins to the corner" $facing
}
foreach {west east} {0 1 2 3} {
  lassign [macro_of "u_hist_ram$west\\W"] west_orient wx0 wy0 wx1 wy1
  lassign [macro_of "u_hist_ram$east\\W"] east_orient ex0 ey0 ex1 ey1
  foreach ram [list $west $east] box [list [list $wx0 $wy0 $wx1 $wy1] [list $ex0 $ey0 $ex1 $ey1]] {
    lassign $box mx0 my0 mx1 my1
    set inside [expr {$mx0 >= $x0 && $mx1 <= $notch_x + $tolerance && $my0 >= $notch_y}]
    figure "histogram macro $ram flush north in the west arm" [format "%.1f,%.1f" $mx0 $my0] "top within 2.16 of the edge" \
      [expr {$inside && $y1 - $my1 <= $halo + $tolerance}]
  }
  figure "histogram macros $west and $east facing" "$west_orient $east_orient" "MY west, R0 east" \
    [expr {$west_orient eq "MY" && $east_orient eq "R0" && $wx1 < $ex0}]
}
lassign [macro_of {u_snapshot_ram0\W}] west_orient wx0 wy0 wx1 wy1
lassign [macro_of {u_snapshot_ram1\W}] east_orient ex0 ey0 ex1 ey1
figure "snapshot macros in the east column" [format "%.1f..%.1f" $wx0 $ex1] "x >= right edge - 60" \
  [expr {$wx0 >= $x1 - 60.0 - $tolerance && $ex1 <= $x1 + $tolerance && $x1 - $ex1 <= 0.06}]
figure "snapshot macros flush south" [format "%.2f %.2f" [expr {$wy0 - $y0}] [expr {$ey0 - $y0}]] "0" \
  [expr {abs($wy0 - $y0) <= $tolerance && abs($ey0 - $y0) <= $tolerance}]
figure "snapshot macros facing" "$west_orient $east_orient" "MY west, R0 east" \
  [expr {$west_orient eq "MY" && $east_orient eq "R0" && $wx1 < $ex0}]
set upright 0
dict for {name entry} $macros {
  if {[lindex $entry 0] in {R0 MY}} {
    incr upright
  }
}
figure "macros in R0 or MY" $upright [dict size $macros] [expr {$upright == [dict size $macros]}]

# no standard cell inside a macro's keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  dict for {name entry} $macros {
    lassign $entry orient mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $halo + $tolerance && $cx0 < $mx1 + $halo - $tolerance &&
        $cy1 > $my0 - $halo + $tolerance && $cy0 < $my1 + $halo - $tolerance} {
      if {[incr intruders] <= 3} {
        puts [format "  %s at %.3f %.3f near %s" [$inst getName] $cx0 $cy0 $name]
      }
    }
  }
}
figure "cells inside a macro keep-out ($halo um)" $intruders "0" [expr {$intruders == 0}]

# free area of each region of the plan: the region's core less its macros and their keep-outs, and the
# placed cells (by their centres) over that free area; measured, with no limit of its own
set column_x [expr {min($wx0, $ex0) - $halo}]
set column_y [expr {max($wy1, $ey1) + $halo}]
set regions [list \
  "west arm"        [list [list $x0 $notch_y $notch_x $y1]] \
  "south arm"       [list [list $notch_x $y0 $column_x $notch_y]] \
  "snapshot column" [list [list $column_x $y0 $x1 $column_y]] \
  "main body"       [list [list $notch_x $notch_y $column_x $y1] [list $column_x $column_y $x1 $y1]]]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
set region_cells [dict create]
set cell_area 0.0
foreach {region rects} $regions {
  dict set region_cells $region 0.0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set cell_area [expr {$cell_area + [instance_area_um2 $inst]}]
  foreach {region rects} $regions {
    set found 0
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
        set found 1
        break
      }
    }
    if {$found} {
      dict set region_cells $region [expr {[dict get $region_cells $region] + [instance_area_um2 $inst]}]
      break
    }
  }
}
set regions_total 0.0
foreach {region rects} $regions {
  set free 0.0
  foreach rect $rects {
    set free [expr {$free + [overlap $rect $rect]}]
    dict for {name entry} $macros {
      lassign $entry orient mx0 my0 mx1 my1
      set free [expr {$free - [overlap $rect [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]]}]
    }
  }
  set regions_total [expr {$regions_total + [dict get $region_cells $region]}]
  figure "$region: free um2, cells %" \
    [format "%.0f %.1f" $free [expr {$free > 0 ? 100.0 * [dict get $region_cells $region] / $free : 0.0}]] "measured" [expr {$free > 0}]
}
figure "cell area placed in the four regions (%)" [format %.2f [expr {100.0 * $regions_total / $cell_area}]] "100" \
  [expr {abs(100.0 * $regions_total / $cell_area - 100.0) < 0.01}]

# pins: side, layer and order
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pins_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# edge: north, east, notch_north or notch_east, with the span along it
proc check_side {label pattern edge low high} {
  global width height notch_width notch_height
  set wrong {}
  set positions {}
  foreach name [pins_matching $pattern] {
    lassign [pin_box $name] layer x y
    switch $edge {
      north { set on [expr {abs($y - $height) < 0.1}]; set along $x; set layers {M3 M5 M7} }
      east { set on [expr {abs($x - $width) < 0.1}]; set along $y; set layers {M2 M4 M6} }
      notch_north { set on [expr {abs($y - $notch_height) < 0.1 && $x <= $notch_width}]; set along $x; set layers {M3 M5 M7} }
      notch_east { set on [expr {abs($x - $notch_width) < 0.1 && $y <= $notch_height}]; set along $y; set layers {M2 M4 M6} }
    }
    if {!$on || $along < $low || $along > $high || $layer ni $layers} {
      lappend wrong "$name ($layer $x $y)"
    }
    lappend positions $along
  }
  figure "$label pins on the $edge edge" [llength [pins_matching $pattern]] [format "%.1f..%.1f" $low $high] \
    [expr {[llength $wrong] == 0 && [llength $positions] > 0}]
  foreach entry [lrange $wrong 0 4] {
    puts "  misplaced: $entry"
  }
  return [lsort -real $positions]
}

set lane_spans {}
foreach lane {0 1 2 3} {
  set edge [expr {$lane < 2 ? "notch_north" : "notch_east"}]
  set span [expr {$lane < 2 ? $notch_width : $notch_height}]
  set positions [check_side "lane $lane" "^(rx_data$lane\\\[|rx_valid$lane$|rx_clk$lane$|rx_rst_n$lane$)" $edge 0 $span]
  dict set lane_spans $lane [list [lindex $positions 0] [lindex $positions end]]
  lassign [pin_box rx_clk$lane] layer cx cy
  set clock [expr {$lane < 2 ? $cx : $cy}]
  set middle [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
  figure "lane $lane clock in the middle of its group" [format %.2f [expr {$clock - $middle}]] "+- 1.0" [expr {abs($clock - $middle) <= 1.0}]
}
figure "lane 0 west of lane 1" "" "" [expr {[lindex [dict get $lane_spans 0] 1] < [lindex [dict get $lane_spans 1] 0]}]
figure "lane 2 north of lane 3" "" "" [expr {[lindex [dict get $lane_spans 3] 1] < [lindex [dict get $lane_spans 2] 0]}]
set main_middle [expr {$notch_width + ($width - $notch_width) / 2.0}]
check_side "ahb" {^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp)} north $notch_width [expr {$main_middle + 1.0}]
check_side "core clock and reset" {^(clk_core|core_rst_n)$} north [expr {$width / 2.0 - 3.0}] [expr {$width / 2.0 + 3.0}]
check_side "test" {^(scan_en|test_mode|scan_in|scan_out)} north $main_middle $width
lassign [macro_of {u_snapshot_ram1\W}] orient sx0 sy0 sx1 snapshot_top
check_side "equalized output" {^(eq_data|eq_valid)} east $snapshot_top $height
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr placed_pins [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
  }
}
figure "signal pins placed" $placed_pins [llength [pins_matching .]] [expr {$placed_pins == [llength [pins_matching .]]}]

# routing layers: signals on M1 to M7, the grid's straps on M8 and M9
set low [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
figure "signal routing layers" "$low-$high" "within M1-M7" [expr {[$block getMaxRoutingLayer] <= 7}]
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer_number [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getRoutingLevel]}]] {
      if {$layer_number > 7} {
        incr high_signal
      }
    }
  }
}
figure "signal wires above M7" $high_signal "0" [expr {$high_signal == 0}]
set strap_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique [lmap bpin [[$block findBTerm $name] getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
  figure "$name supply pins" $pin_layers "M9" [expr {$pin_layers eq "M9"}]
}
figure "supply straps" [lsort [dict keys $strap_layers]] "M8 M9" [expr {[lsort [dict keys $strap_layers]] eq {M8 M9}}]

# scan chains, traced from scan_in to scan_out through buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set chain_clocks [concat [lrepeat 11 clk_core] rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk]
set chained 0
set good_chains 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set problem ""
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set domains {}
  set last ""
  while {$problem eq ""} {
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    set last [$inst getName]
    incr length
    dict set domains [clock_port [$inst findITerm CLK]] 1
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    if {$length > 100000} {
      set problem "loop"
    }
  }
  if {$problem eq "" && [dict keys $domains] ne [list [lindex $chain_clocks $chain]]} {
    set problem "domains [dict keys $domains]"
  }
  if {$problem eq "" && [regexp {stage1_q} $last]} {
    set problem "ends on the synchronizer first stage $last"
  }
  if {$problem eq "" && [regexp {u_reset_sync_} $last]} {
    set problem "holds a reset synchronizer"
  }
  puts [format "  chain %2d %-8s %6d flops %s" $chain [lindex $chain_clocks $chain] $length $problem]
  incr chained $length
  dict lappend lengths [lindex $chain_clocks $chain] $length
  if {$problem eq ""} {
    incr good_chains
  }
}
figure "scan chains, one domain each, clean ends" $good_chains "16" [expr {$good_chains == 16}]
set balanced 1
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    set balanced 0
  }
}
figure "chains balanced within each domain" [expr {$balanced ? "yes" : "no"}] "lengths differ by 1 at most" $balanced
set scan_flops 0
set reset_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[regexp {u_reset_sync_} [$inst getName]]} {
      incr reset_scan
    }
  }
}
figure "scan flops on chains" $chained $scan_flops [expr {$chained == $scan_flops}]
figure "reset synchronizer scan flops" $reset_scan "0" [expr {$reset_scan == 0}]

puts "misses: $misses"
exit [expr {$misses > 0}]
