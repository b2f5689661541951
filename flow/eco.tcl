source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corner_slack.tcl

# parasitics extracted from the same database in a session of their own, read before the constraints
load_routed_stage 5_2_route.odb $flow_build/5_2_route.spef
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# pins and masters before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
# a trial may raise the margin so that the repair has work to do
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# legalize only new and resized cells; the rest keep their routed places
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins changed are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set resized 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $resized resized or removed, $changed nets to route"

# wires as the database holds them: paths, points with their extension, vias
proc wire_items {decoder wire} {
  set items {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [concat point [$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [concat point [$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend items [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend items [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items rect
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend items [list rule [[$decoder getRule] getName]]
    }
  }
  return $items
}

# the wire's encoding, opcode and value of every entry
proc wire_data {wire} {
  set data {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# a stored access point lies in the placed master's own frame, so only the location is added
proc access_point_location {inst point} {
  lassign [$inst getLocation] x0 y0
  lassign $point x y
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}

# untouched nets cut on their own pins
# The router's workers cut the wires that cross their edges, and the edges lie on gcell lines. Where
# such a cut falls on a pin's own metal away from its access point (the M2 bar of an SDFHx1 scan
# enable, 9 nm from the access point, in run 17's routed database), a later worker whose edge is that
# line takes the pin in through the cut end but none of its access points, and the router stops on
# DRT-1231. The wires of every such net are therefore removed as well and routed again with the
# changed ones. A pin with no stored access point (a macro's) counts as cut.
#
# The router also appears to read the tapered pin vias of a net with a non-default rule back at the
# rule's spacing: with the clock roots (CTS_NDR_*) kept, two passes left 97 spacing markers, every one
# on such a net and 91 against a rail. Those nets are routed again too.
set kept [dict create]
if {$changed > 0} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set on_grid_x($x) 1 }
  foreach y [$grid getGridY] { set on_grid_y($y) 1 }
  set decoder [odb::dbWireDecoder]
  set cut_nets 0
  set ruled_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set items [wire_items $decoder $wire]

    set ends {}
    set layer ""
    set last {}
    foreach item $items {
      switch [lindex $item 0] {
        path { set layer [lindex $item 1] }
        point {
          lassign $item - x y extension
          set last [list $x $y]
          if {$extension eq "0" && ([info exists on_grid_x($x)] || [info exists on_grid_y($y)])} {
            lappend ends [list $layer $x $y]
          }
        }
        via {
          lassign $item - - bottom top
          lassign $last x y
          if {[info exists on_grid_x($x)] || [info exists on_grid_y($y)]} {
            lappend ends [list $bottom $x $y] [list $top $x $y]
          }
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
      }
    }

    set cut {}
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      set cut "rule [$rule getName]"
    }
    if {$cut eq "" && [llength $ends] > 0} {
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set points {}
        foreach access_point [$iterm getPrefAccessPoints] {
          lappend points [access_point_location $inst [$access_point getPoint]]
        }
        set shapes {}
        foreach geometry [$iterm getGeometries] {
          lassign $geometry shape_layer rect
          lappend shapes [list [$shape_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $points $shapes]
      }
      foreach bterm [$net getBTerms] {
        set points {}
        set shapes {}
        foreach bpin [$bterm getBPins] {
          foreach access_point [$bpin getAccessPoints] {
            lappend points [$access_point getPoint]
          }
          foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        lappend pins [list "PIN/[$bterm getName]" $points $shapes]
      }
      foreach end $ends {
        lassign $end layer x y
        foreach pin $pins {
          lassign $pin pin_name points shapes
          if {[list $x $y] in $points} continue
          foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set cut "cut on $pin_name at ($x $y) on $layer, access point [expr {[llength $points] ? [join $points {, }] : {none}}]"
              break
            }
          }
          if {$cut ne ""} break
        }
        if {$cut ne ""} break
      }
    }
    if {$cut ne ""} {
      puts "eco: [$net getName] routed again, $cut"
      odb::dbWire_destroy $wire
      if {$rule ne "NULL"} {
        incr ruled_nets
      } else {
        incr cut_nets
      }
    } else {
      set data [wire_data $wire]
      dict set kept [$net getName] [list [zlib crc32 $data] [string length $data]]
    }
  }
  puts "eco: untouched nets routed again: $cut_nets cut on their own pins, $ruled_nets with a non-default rule; [dict size $kept] keep their wires"
}

# route scope
# By default (ECO_ROUTE=changed) a round routes only the nets that it changed, with the untouched nets
# cut on their own pins and the clock roots above, and every other wire kept: record 21's trial routed
# that clean through fill and sign-off. ECO_ROUTE=all removes every signal wire and routes all of them
# again on the updated guides, as record 17's trial did.
set route_scope [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
if {$route_scope ni {all changed}} {
  utl::error FLW 52 "ECO_ROUTE is $route_scope, not all or changed"
}
if {$changed > 0 && $route_scope eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set kept [dict create]
  puts "eco: every signal wire removed for the detailed route"
}
global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco_congestion.rpt

if {$changed > 0} {
  detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

  # the kept wires after the route
  set altered 0
  dict for {name signature} $kept {
    set net [$block findNet $name]
    set wire [$net getWire]
    set data [expr {$wire eq "NULL" ? {} : [wire_data $wire]}]
    if {[list [zlib crc32 $data] [string length $data]] ne $signature} {
      incr altered
    }
  }
  puts "eco: [expr {[dict size $kept] - $altered}] of [dict size $kept] kept wires unchanged after the route, $altered changed by the router"
}

write_db $flow_build/5_3_eco.odb

# extracted figures after the repair; the database is written already. A round that changed nothing
# keeps the detailed route's parasitics.
if {$changed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_build/5_3_eco.spef
} else {
  file copy -force $flow_build/5_2_route.spef $flow_build/5_3_eco.spef
}
read_spef -corner slow $flow_build/5_3_eco.spef
read_spef -corner fast $flow_build/5_3_eco.spef
# after a change the budgets are counted again on the new parasitics, and the parasitics read once more after
# the constraints' loads
if {$changed > 0} {
  read_sdc $::env(SDC_FUNC)
  read_spef -corner slow $flow_build/5_3_eco.spef
  read_spef -corner fast $flow_build/5_3_eco.spef
}
stage_report 5_3_eco
corner_slack_report 5_3_eco
report_checks -path_delay min -group_path_count 1 -format end > $reports_dir/5_3_eco.hold.rpt
