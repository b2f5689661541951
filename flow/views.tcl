set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set odb $::env(VIEWS_ODB)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}

# the stage number leads the database's name (3_4_placed, 6_final); the tree is built from stage 4 on
if {![regexp {^([0-9])_} [file tail $odb] -> stage]} {
  utl::error FLW 40 "can't tell the stage of [file tail $odb] from its name"
}

# liberty of one corner, standard cells first so that the constraints are read in ps and fF
source [file dirname [info script]]/kit_liberty.tcl
if {$view eq "timing"} {
  set corner $::env(VIEW_CORNER)
  read_kit_corner $platform_dir $corner
}

# liberty of the three corners, each its own, for the constraints' reference registers, read as sign-off reads
# it, so that shift times the registers behind the clock gates too
if {$view eq "constraints"} {
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    read_kit_corner $platform_dir $corner $corner $work_dir/liberty
  }
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $view {
  abstract {
    # die outline, closed
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend outline [list [$point getX] [$point getY]]
    }
    if {[lindex $outline 0] ne [lindex $outline end]} {
      lappend outline [lindex $outline 0]
    }
    set die [$block getDieArea]

    # the die in rectangles, one band between each pair of adjacent corner heights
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
        lappend die_rects [format "%.3f %.3f %.3f %.3f" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
          [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
      }
    }

    # write_abstract_lef covers the bounding box on every occupied layer, the notch too, so each of those
    # obstructions is cut back to the die to leave the notch to the neighbouring block
    write_abstract_lef -bloat_occupied_layers $work_dir/renfrew_eq_box.lef
    set lef [open $work_dir/renfrew_eq_box.lef]
    set lines [split [read -nonewline $lef] "\n"]
    close $lef

    # write_abstract_lef also obstructs the Pad layer, where the block has nothing and the top's grid reaches the
    # M9 supply pins, so routing layers above the block's top metal lose their obstructions
    set top_level [$block getMaxRoutingLayer]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set level [[$via getTopLayer] getRoutingLevel]
          } else {
            set level [[$box getTechLayer] getRoutingLevel]
          }
          set top_level [expr {max($top_level, $level)}]
        }
      }
    }
    foreach term [$block getBTerms] {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set box [list 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obstructions 0
    set cut 0
    set dropped {}
    set above 0
    set text {}
    foreach line $lines {
      if {[regexp {^  OBS} $line]} {
        set obstructions 1
      }
      if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set above [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
        if {$above} {
          lappend dropped $layer_name
        }
      }
      if {$obstructions && [regexp {^  END} $line]} {
        set obstructions 0
        set above 0
      }
      if {$obstructions && $above} continue
      if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
          && [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value)}}] == $box} {
        foreach rect $die_rects {
          lappend text "${indent}RECT  $rect ;"
        }
        incr cut
      } else {
        lappend text $line
      }
    }
    if {!$cut} {
      utl::error FLW 41 "the abstract has no obstruction over the bounding box to cut back"
    }
    set lef [open $views_dir/renfrew_eq.lef w]
    puts $lef [join $text "\n"]
    close $lef
    puts "abstract: $cut layer obstructions cut from the bounding box to [llength $die_rects] rectangles: [join $die_rects {, }]"
    puts "abstract: obstructions above [[[ord::get_db_tech] findRoutingLayer $top_level] getName] left out: [join $dropped {, }]"

    # edge names: the bounding box's sides by compass point, and the inner edges by the side of the notch they form
    set edges {}
    for {set i 0} {$i < [llength $outline] - 1} {incr i} {
      lassign [lindex $outline $i] xa ya
      lassign [lindex $outline [expr {$i + 1}]] xb yb
      if {$ya == $yb} {
        set name [expr {$ya == [$die yMax] ? "north" : $ya == [$die yMin] ? "south" : "notch_north"}]
      } else {
        set name [expr {$xa == [$die xMax] ? "east" : $xa == [$die xMin] ? "west" : "notch_east"}]
      }
      lappend edges [list $name $xa $ya $xb $yb]
    }

    # pin table
    set rows {}
    foreach term [$block getBTerms] {
      # the supplies are the grid's top straps
      if {[$term getSigType] in {POWER GROUND}} continue
      set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set reach [expr {max([$box getDX], [$box getDY])}]
      set edge ""
      foreach candidate $edges {
        lassign $candidate name xa ya xb yb
        if {$ya == $yb && abs($y - $ya) <= $reach && $x >= min($xa, $xb) && $x <= max($xa, $xb)} {
          set edge $name
        } elseif {$xa == $xb && abs($x - $xa) <= $reach && $y >= min($ya, $yb) && $y <= max($ya, $yb)} {
          set edge $name
        }
      }
      if {$edge eq ""} {
        utl::error FLW 42 "pin [$term getName] lies on no edge of the die"
      }
      set position [expr {$edge in {north south notch_north} ? $x : $y}]
      lappend rows [list [$term getName] [string tolower [$term getIoType]] $edge [[$box getTechLayer] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $position]
    }
    set table [open $views_dir/renfrew_eq_pins.csv w]
    puts $table "pin,direction,edge,layer,x_um,y_um"
    foreach edge {north east south west notch_north notch_east} {
      foreach row [lsort -integer -index 6 [lsearch -all -inline -index 2 $rows $edge]] {
        lassign $row name direction side layer x y
        puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
      }
    }
    close $table

    # read the abstract back: every port with a shape, every obstruction inside the die
    read_lef $views_dir/renfrew_eq.lef
    set abstract [[ord::get_db] findMaster renfrew_eq]
    set missing {}
    foreach term [$block getBTerms] {
      set mterm [$abstract findMTerm [$term getName]]
      if {$mterm eq "NULL" || ![llength [[lindex [$mterm getMPins] 0] getGeometry]]} {
        lappend missing [$term getName]
      }
    }
    if {[llength $missing]} {
      utl::error FLW 43 "the abstract lacks [llength $missing] pins or their shapes: [lrange $missing 0 9]"
    }
    set outside 0
    foreach shape [$abstract getObstructions] {
      set inside 0
      foreach rect $die_rects {
        lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    if {$outside} {
      utl::error FLW 44 "$outside obstructions of the abstract reach outside the die"
    }
    puts [format "abstract: %d pins, size %.3f x %.3f um, %d obstructions" [llength [$abstract getMTerms]] \
      [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}] \
      [llength [$abstract getObstructions]]]
  }

  netlist {
    # taps, fillers and decaps carry only the rails, so they stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
          }
        }
        if {!$signal} {
          lappend physical [$master getName]
        }
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        incr removed
      }
    }
    write_verilog -remove_cells $physical $views_dir/renfrew_eq.v
    puts "netlist: [expr {[llength [$block getInsts]] - $removed}] instances, $removed physical-only left out"
  }

  parasitics {
    # a net with more than one pin and no wire would be written without resistance
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted]} {
      utl::error FLW 45 "[llength $unrouted] nets have no routing, among them [lrange $unrouted 0 4]"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/renfrew_eq.spef

    # write_spef only reports an empty extraction and writes nothing, so count the nets it wrote
    set written 0
    if {[file exists $views_dir/renfrew_eq.spef]} {
      set spef [open $views_dir/renfrew_eq.spef]
      while {[gets $spef line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
          incr written
        }
      }
      close $spef
    }
    set signal 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr signal
      }
    }
    if {$written < $signal} {
      utl::error FLW 49 "the parasitics hold $written of $signal signal nets"
    }
    puts "parasitics: $written nets"
  }

  timing {
    if {$stage >= 4} {
      set ::clock_tree_built 1
    }

    # the top drives the ports, so set_driving_cell is read as a no-op: write_timing_model would count the
    # driving cell into every arc
    rename set_driving_cell committed_set_driving_cell
    proc set_driving_cell {args} {}
    set loads {}
    rename set_load committed_set_load
    proc set_load {args} {
      foreach port [lindex $args end] {
        dict set ::loads [get_full_name $port] [lindex $args end-1]
      }
      committed_set_load {*}$args
    }
    read_sdc $::env(SDC_FUNC)
    rename set_driving_cell ""
    rename committed_set_driving_cell set_driving_cell
    rename set_load ""
    rename committed_set_load set_load
    write_sdc -no_timestamp $work_dir/renfrew_eq_${corner}_model.sdc
    set constraints [open $work_dir/renfrew_eq_${corner}_model.sdc]
    set driven [regexp -all -line {^set_driving_cell} [read $constraints]]
    close $constraints
    if {$driven} {
      utl::error FLW 46 "the model's constraints still drive $driven ports"
    }

    # the extraction rules hold one corner, so every model reads the same parasitics; a database from before
    # routing gets an estimate from placement
    if {$::env(VIEWS_SPEF) ne ""} {
      read_spef $::env(VIEWS_SPEF)
    } else {
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }

    # write_timing_model builds each clock-to-output table from the output's arrival without its load, plus the
    # driver's own delay into the table's load, so the wire's delay into the load is lost (9 to 13 ps at the
    # constraints' 10 fF on run 17's eq_data). Each table is therefore moved to the arrival that this session
    # times at the constraints' load. The model holds one table a transition, which the top's hold analysis
    # reads as well, so an early copy gets the earliest arrival (read_liberty -min). Both are timed without
    # derates, which write_timing_model sets aside. They are timed before it, since after it the outputs'
    # loads are left out until the parasitics are read again; timed first, the written tables carry the load
    # once more, which the move takes out.
    unset_timing_derate
    set arrivals {}
    foreach port [all_outputs] {
      foreach transition {rise fall} {
        foreach delay {max min} {
          foreach end [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 20] {
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} continue
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set key [list [get_full_name $port] [get_full_name [lindex [get_property $clock sources] 0]] $transition $delay]
            if {![dict exists $arrivals $key] || [tcl::mathfunc::$delay $arrival [dict get $arrivals $key]] != [dict get $arrivals $key]} {
              dict set arrivals $key $arrival
            }
          }
        }
      }
    }

    write_timing_model -library_name renfrew_eq_$corner -cell_name renfrew_eq $work_dir/renfrew_eq_${corner}_written.lib

    # a table's value at a load, linear between its points and beyond its ends; a timer reads it at the load
    # on the output plus the pin's own capacitance, which write_timing_model sets to the block's net there
    proc table_value {loads values load} {
      set i 1
      while {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {
        incr i
      }
      set x0 [lindex $loads [expr {$i - 1}]]
      set x1 [lindex $loads $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    set written [open $work_dir/renfrew_eq_${corner}_written.lib]
    set lines [split [read -nonewline $written] "\n"]
    close $written
    set latest_text {}
    set early_text {}
    set moved 0
    set largest_move 0.0
    set largest_early 0.0
    set pin ""
    set related ""
    set type ""
    set group ""
    set index {}
    set pin_capacitance 0.0
    foreach line $lines {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
      regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group
      regexp {^\s*index_1\("([^"]*)"\)} $line -> index
      regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance
      if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
      }
      set early_line $line
      if {[regexp {^library \(} $line]} {
        set early_line "library (renfrew_eq_${corner}_early) \{"
      }
      if {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set transition [expr {$group eq "cell_rise" ? "rise" : "fall"}]
        set latest [list $pin $related $transition max]
        set earliest [list $pin $related $transition min]
        if {![dict exists $arrivals $latest] || ![dict exists $arrivals $earliest] || ![dict exists $loads $pin]} {
          utl::error FLW 50 "no $transition arrival at $pin from $related, or no load on it, to set its model's table"
        }
        set values [lmap value [split $values ,] {string trim $value}]
        set index [lmap value [split $index ,] {string trim $value}]
        set at_load [table_value $index $values [expr {[dict get $loads $pin] + $pin_capacitance}]]
        set move [expr {[dict get $arrivals $latest] - $at_load}]
        set early [expr {[dict get $arrivals $earliest] - $at_load}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $move}]}] ,]$tail
        set early_line $head[join [lmap value $values {format %.5f [expr {$value + $early}]}] ,]$tail
        set largest_move [expr {abs($move) > abs($largest_move) ? $move : $largest_move}]
        set largest_early [expr {min($largest_early, $early)}]
        incr moved
      }
      lappend latest_text $line
      lappend early_text $early_line
    }
    if {!$moved} {
      utl::error FLW 51 "the $corner model has no clock-to-output table"
    }
    foreach {name text} [list renfrew_eq_$corner.lib $latest_text renfrew_eq_${corner}_early.lib $early_text] {
      set model_file [open $views_dir/$name w]
      puts $model_file [join $text "\n"]
      close $model_file
    }
    puts [format "model: %d clock-to-output tables moved to the timed arrival at their load, by up to %+.1f ps" $moved $largest_move]
    puts [format "early model: the same tables up to %.1f ps earlier" [expr {-$largest_early}]]

    # read the model back: every data port needs a check or an arc against a clock, and every clock an arc
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    # write_timing_model keeps its library in the session under the same name, so the copy read from the
    # file is the last of the two
    read_liberty $views_dir/renfrew_eq_$corner.lib
    set model [lindex [get_lib_cells renfrew_eq_$corner/renfrew_eq] end]
    set arcs {}
    foreach arc_set [$model timing_arc_sets] {
      # the clock tree's insertion delay sits on the clock port without a related pin
      if {[$arc_set from] eq "NULL"} continue
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      set role [$arc_set role]
      if {$from in $clock_ports} {
        dict lappend arcs $to [list $role $from]
      } else {
        dict lappend arcs $from [list combinational $to]
      }
    }
    set missing {}
    foreach clock_port $clock_ports {
      if {![llength [lsearch -all -index 1 [concat {*}[dict values $arcs]] $clock_port]]} {
        lappend missing $clock_port
      }
    }
    set constant 0
    set unloaded 0
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {[dict exists $arcs $name]} {
        set kinds [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 0}]]
        set clocks [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 1}]]
        puts "model: $name [llength [dict get $arcs $name]] arcs ([join $kinds {, }]) with [join $clocks {, }]"
      } elseif {$value ne "X"} {
        puts "model: $name no arcs, constant $value"
        incr constant
      } elseif {[llength [[[$block findBTerm $name] getNet] getITerms]] == 0} {
        puts "model: $name no arcs, connected to nothing"
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      utl::error FLW 47 "[llength $missing] ports have no arc to a clock in the $corner model: [lrange $missing 0 9]"
    }
    puts "model: [dict size $arcs] ports with arcs, $constant constant, $unloaded connected to nothing"
  }

  constraints {
    # The hand-off SDC of a mode reads alone: the committed SDC's text with the sign-off helper that it sources
    # replaced by the reference registers that the helper chooses on this layout. at_mean_arrival gives a port
    # budget's clock and the clock pin of the register nearest the mean clock arrival at every corner (here
    # SS, TT and FF, in one session with the final parasitics), so the top's timer adds that register's clock
    # latency to each budget at its own corner, as sign-off does. The helper also propagates the clocks.
    set mode $::env(VIEW_MODE)
    set sdc_file $::env(SDC_[string toupper $mode])
    if {$stage < 4} {
      utl::error FLW 52 "[file tail $odb] has no clock tree, so the port budgets have no reference register"
    }
    foreach corner {SS TT FF} {
      read_spef -corner $corner $::env(VIEWS_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file

    set file [open $sdc_file]
    set text [read $file]
    close $file
    set helper {source /opt/signoff/sdc.tcl}
    if {[regexp -all -line "^[string map {. \\.} $helper]\$" $text] != 1} {
      utl::error FLW 53 "[file tail $sdc_file] does not source the sign-off helper once on a line of its own"
    }
    set pins {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      regexp {^([^,]+),(.*)$} $key -> clock pin
      if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
        utl::error FLW 54 "$clock has two reference registers, [dict get $pins $clock] and $pin"
      }
      dict set pins $clock $pin
    }
    if {![dict size $pins]} {
      utl::error FLW 55 "[file tail $sdc_file] chose no reference register"
    }
    set lines {}
    lappend lines "# Reference registers of the port budgets, chosen on the final layout: for each clock, the clock pin of"
    lappend lines "# the register nearest the mean clock arrival at every corner. A budget given with"
    lappend lines "# \[at_mean_arrival CLOCK\] counts from that pin's clock arrival, so the timer adds the register's"
    lappend lines "# clock latency at its own corner to the budget. Written by flow/views.tcl (make views)."
    lappend lines "set reference_pins {"
    dict for {clock pin} $pins {
      lappend lines "    $clock {$pin}"
    }
    lappend lines "}"
    lappend lines "proc at_mean_arrival {clock} {"
    lappend lines "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$::reference_pins \$clock\]\]\]"
    lappend lines "}"
    lappend lines "# the layout's clocks are propagated through their trees"
    lappend lines "set_propagated_clock \[all_clocks\]"
    set header "# Hand-off constraints of mode $mode for chip integration: the committed [file tail $sdc_file] with the\n"
    append header "# sign-off helper that it sources replaced by the reference registers that the helper chose on the final\n"
    append header "# layout, so that they read alone. Generated by flow/views.tcl (make views); not edited by hand.\n"
    set file [open $views_dir/renfrew_eq_$mode.sdc w]
    puts -nonewline $file $header[string map [list $helper [join $lines \n]] $text]
    close $file
    puts "constraints: $mode, [dict size $pins] reference registers: $pins"
  }

  default {
    utl::error FLW 48 "unknown view $view"
  }
}
