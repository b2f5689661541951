# units: ps and fF

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 3555.556 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 100 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# scan and test controls are held low in func; the shift mode holds them high
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they carry a wider derate
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# lane inputs
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$lane]
    set lane_inputs [get_ports [list rx_data$lane\[*\] rx_valid$lane]]
    set_input_delay {*}$outside -max 1600 $lane_inputs
    set_input_delay {*}$outside -min 100 $lane_inputs
}

# equalized output
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 400 [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$outside -min 0 [get_ports {eq_data[*] eq_valid}]

# ahb-lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan ports
# scan_en is held low in func, so the scan ports carry no data; a quarter of the chain clock's period
# each way keeps their wiring short. chains 0 to 10 are on clk_core, 11 to 14 on the lane clocks and
# 15 on hclk
set chain_clocks [list clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk]
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set quarter [expr {[get_property [get_clocks $chain_clock] period] / 4.0}]
    set outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
set reset_ports [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 hresetn}]
# resets are asserted asynchronously and released through reset synchronizers, so they have no clock;
# the bound keeps the reset wires short
set_max_delay 700 -ignore_clock_latency -from $reset_ports
# hold has no meaning for an input without a clock
set_false_path -hold -from $reset_ports
# the bus reset forces hreadyout high at once while it is low, as AMBA 3 AHB-Lite allows, and the master
# is held by the same reset, so the port's budget does not apply to that path
set_false_path -from [get_ports hresetn] -to [get_ports hreadyout]

# clock domain crossings
set async_clocks [list clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk]
foreach from_clock $async_clocks {
    foreach to_clock [lsearch -all -inline -not -exact $async_clocks $from_clock] {
        # each crossing is a two-flop synchronizer or held data qualified by one (Gray pointers,
        # handshakes), so it needs only a bound of less than one fastest period
        set_max_delay 700 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
        # the clocks are asynchronous, so hold between them is not checked
        set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    }
}
