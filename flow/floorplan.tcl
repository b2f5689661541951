source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

read_libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $flow_build/1_synth.v
link_design renfrew_eq
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, cells and macros
set synth_area 0.0
foreach inst [$block getInsts] {
  set synth_area [expr {$synth_area + [instance_area_um2 $inst]}]
}

# outline
# the outline of the specification, derived from the frozen netlist at 53% starting utilization
set width 240.192
set height 160.110
set notch_width 84.078
set notch_height 72.090
set margin 2.16
set site_width 0.054

set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set x0 $margin
set y0 $margin
set x1 [expr {$width - $margin}]
set y1 [expr {$height - $margin}]
set notch_x [expr {$notch_width + $margin}]
set notch_y [expr {$notch_height + $margin}]
set core [list $notch_x $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $notch_y $notch_x $notch_y]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block synth_area_um2 $synth_area
puts [format "starting utilization over the L %.2f%% against 53%%" [expr {100.0 * $synth_area / [core_area_um2]}]]
set_routing_layers -signal M2-M7 -clock M2-M7

puts [format "synthesized area %.1f um2, die %.3f x %.3f um, notch %.3f x %.3f um" \
  $synth_area $width $height $notch_width $notch_height]

# macros
# a macro's lower edge sits on the M4 track grid, so that its M4 pins are on track
set halo 2.16
set macro_grid 0.048

proc snap {value grid origin direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $grid}]
}

proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 1 "no instance of $master matches $pattern"
}

proc put_macro {inst x y orientation} {
  global site_width x0
  set x [snap $x $site_width $x0 down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

set hist_master [[ord::get_db] findMaster fakeregfile_128x64]
set hist_width [expr {[$hist_master getWidth] / double($dbu)}]
set hist_height [expr {[$hist_master getHeight] / double($dbu)}]
set lane_master [[ord::get_db] findMaster fakeregfile_64x64]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set snapshot_master [[ord::get_db] findMaster fakeram_256x128]
set snapshot_width [expr {[$snapshot_master getWidth] / double($dbu)}]
set snapshot_height [expr {[$snapshot_master getHeight] / double($dbu)}]

# histogram banks flush with the west arm's north edge, each bank's two macros facing across its channel
set hist_y [snap [expr {$y1 - $hist_height}] $macro_grid 0 down]
set hist_channel [expr {($notch_width - 4 * $hist_width) / 2.0}]
set x $x0
foreach {west east} {0 1 2 3} {
  put_macro [find_macro fakeregfile_128x64 "u_hist_ram$west\\W"] $x $hist_y MY
  set x [expr {$x + $hist_width + $hist_channel}]
  put_macro [find_macro fakeregfile_128x64 "u_hist_ram$east\\W"] $x $hist_y R0
  set x [expr {$x + $hist_width}]
}

# elastic buffers at the notch's inner corner, pins towards the corner, each beside its lane's channel
# the lane pins reach over them on M5
set lane_channel 12.0
set lane_y [snap $notch_y $macro_grid 0 up]
if {$lane_y + $lane_height > $hist_y} {
  utl::error FLW 3 [format "the west arm is %.2f um short for the elastic buffers under the histogram" \
    [expr {$lane_y + $lane_height - $hist_y}]]
}
put_macro [find_macro fakeregfile_64x64 "u_elastic_ram1\\W"] [expr {$notch_x - $lane_channel - $lane_width}] $lane_y MY
put_macro [find_macro fakeregfile_64x64 "u_elastic_ram0\\W"] [expr {$notch_x - 2 * ($lane_channel + $lane_width)}] $lane_y MY
set lane_y [snap [expr {$notch_y - $lane_height}] $macro_grid 0 down]
put_macro [find_macro fakeregfile_64x64 "u_elastic_ram2\\W"] [expr {$notch_x + $lane_channel}] $lane_y R0
put_macro [find_macro fakeregfile_64x64 "u_elastic_ram3\\W"] [expr {$notch_x + 2 * $lane_channel + $lane_width}] $lane_y R0

# snapshot column at the east edge, the two macros facing across tap_update
set snapshot_column 60.0
set snapshot_y [snap $y0 $macro_grid 0 up]
put_macro [find_macro fakeram_256x128 "u_snapshot_ram0\\W"] [expr {$x1 - $snapshot_column + $site_width}] $snapshot_y MY
put_macro [find_macro fakeram_256x128 "u_snapshot_ram1\\W"] [expr {$x1 - $snapshot_width}] $snapshot_y R0

# macro keep-outs: a hard placement blockage over each halo, no rows inside it, and taps on the rows left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# horizontal edges take M5 and vertical edges M4; a group is spread evenly between two points, which lie
# half a pin inside the die, since place_pin centres a pin on its location and the notch edges are no part
# of the bounding box that -force_to_die_boundary knows
set pin_length 0.084
set pin_inset [expr {$pin_length / 2.0}]

proc place_group {pins layer xa ya xb yb} {
  global pin_length
  set size [expr {$layer eq "M5" ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
  set count [llength $pins]
  set i 0
  foreach pin $pins {
    set t [expr {($i + 0.5) / $count}]
    place_pin -pin_name $pin -layer $layer -pin_size $size \
      -location [list [expr {$xa + $t * ($xb - $xa)}] [expr {$ya + $t * ($yb - $ya)}]]
    incr i
  }
}

proc bus {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set i $high} {$i != $low + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# each lane's clock in the middle of its group
proc lane_pins {lane} {
  return [concat rx_valid$lane [bus rx_data$lane 0 32] rx_clk$lane rx_rst_n$lane [bus rx_data$lane 33 65]]
}

set edge_clearance 3.0
set notch_middle_x [expr {$notch_width / 2.0}]
set notch_middle_y [expr {$notch_height / 2.0}]
set notch_pin_y [expr {$notch_height + $pin_inset}]
set notch_pin_x [expr {$notch_width + $pin_inset}]
place_group [lane_pins 0] M5 $edge_clearance $notch_pin_y [expr {$notch_middle_x - 1.0}] $notch_pin_y
place_group [lane_pins 1] M5 [expr {$notch_middle_x + 1.0}] $notch_pin_y [expr {$notch_width - $edge_clearance}] $notch_pin_y
place_group [lane_pins 2] M4 $notch_pin_x [expr {$notch_height - $edge_clearance}] $notch_pin_x [expr {$notch_middle_y + 1.0}]
place_group [lane_pins 3] M4 $notch_pin_x [expr {$notch_middle_y - 1.0}] $notch_pin_x $edge_clearance

# north edge: ahb over the west half of the main body, core clock and reset at the middle, test at the east end
set middle [expr {$width / 2.0}]
set north_y [expr {$height - $pin_inset}]
set east_x [expr {$width - $pin_inset}]
set ahb_pins [concat hclk hresetn hsel [bus htrans 1 0] hwrite [bus hsize 2 0] [bus haddr 11 0] hready \
  [bus hwdata 31 0] hreadyout hresp [bus hrdata 31 0]]
set ahb_west [expr {$notch_width + $edge_clearance}]
set ahb_east [expr {$notch_width + ($width - $notch_width) / 2.0}]
set split [expr {int([llength $ahb_pins] * ($middle - 2.0 - $ahb_west) / ($ahb_east - $ahb_west - 4.0))}]
place_group [lrange $ahb_pins 0 [expr {$split - 1}]] M5 $ahb_west $north_y [expr {$middle - 2.0}] $north_y
place_group {clk_core core_rst_n} M5 [expr {$middle - 1.0}] $north_y [expr {$middle + 1.0}] $north_y
place_group [lrange $ahb_pins $split end] M5 [expr {$middle + 2.0}] $north_y $ahb_east $north_y
set test_pins [concat scan_en test_mode [bus scan_in 15 0] [bus scan_out 15 0]]
place_group $test_pins M5 [expr {$width - $edge_clearance - 0.5 * [llength $test_pins]}] $north_y \
  [expr {$width - $edge_clearance}] $north_y

# east edge: the equalized output above the snapshot column
set output_y [expr {$y0 + $snapshot_height + 2 * $halo}]
set output_pins [concat eq_valid [bus eq_data 31 0]]
place_group $output_pins M4 $east_x $output_y $east_x [expr {$output_y + 0.6 * [llength $output_pins]}]

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 2 "pin [$term getName] has no place"
  }
}

# tie cells one per load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set cell [get_lib_cells */[file dirname $tie]]
  repair_tie_fanout -separation 0 [get_name [get_property [lindex $cell 0] library]]/$tie
}

write_db $flow_build/2_1_floorplan.odb
stage_report 2_1_floorplan
