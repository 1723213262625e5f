# clocks
# the tester drives both clock ports in phase, so the clocks are timed together
# across the lockup latches
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
create_clock -name hclk -period 40.0 -waveform {0 20} [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan on, so the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# test on, so the reset ports reach every flop
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core side ports, 30% of the period
set core_inputs [get_ports {rx_tdata[*] rx_tvalid syn_strobe syn_ready dop_tready}]
set core_outputs [get_ports {rx_tready syn_word[*] syn_valid dop_tdata[*] dop_tvalid}]
set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# fabric side ports, 30% of the period
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 12.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 12.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test ports, 30% of the period of the clock at their end of the chain
# every chain starts in clk, and the stitch puts the smaller clock group last,
# so a chain that holds hclk flops ends in one; the tie cells that stand for
# the chains before stitching count as clk
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max 12.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set fabric_flops [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]
set core_scan_outputs {}
set fabric_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  set last [lmap cell [get_fanin -to $port -flat -startpoints_only -only_cells] { get_full_name $cell }]
  if { [llength $last] == 1 && [lindex $last 0] in $fabric_flops } {
    lappend fabric_scan_outputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set_output_delay {*}$core -max 12.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
if { [llength $fabric_scan_outputs] } {
  set_output_delay {*}$fabric -max 12.0 $fabric_scan_outputs
  set_output_delay {*}$fabric -min 0.0 $fabric_scan_outputs
}

# core reset
# with the synchronizer bypassed the port clears every core flop directly, and
# it is asserted without a clock, so it is bounded instead
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# asserted asynchronously, so no removal check
set_false_path -hold -from [get_ports rst_n]

# fabric reset into the core's view of it
# the view's synchronizer takes the port as an asynchronous input, so the
# path keeps its setup check at the shift period but no hold check against
# the core clock's tree
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
