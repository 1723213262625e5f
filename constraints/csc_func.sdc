# periods of the grade
# the 125 MHz grade's constraints set them ahead of this file
if { ![info exists core_period] } {
  set core_period 8.695
}
if { ![info exists fabric_period] } {
  set fabric_period 12.5
}

# clocks
create_clock -name clk -period $core_period -waveform [list 0 [expr { $core_period / 2.0 }]] [get_ports clk]
create_clock -name hclk -period $fabric_period -waveform [list 0 [expr { $fabric_period / 2.0 }]] [get_ports hclk]
set_clock_uncertainty -setup [expr { round(30.0 * $core_period) / 1000.0 }] [get_clocks clk]
set_clock_uncertainty -setup 0.375 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test off, so the core reset comes from its synchronizer
set_case_analysis 0 [get_ports test_mode]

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

# west samples
set_input_delay {*}$core -max 3.5 [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {rx_tdata[*] rx_tvalid}]
set_output_delay {*}$core -max 3.5 [get_ports rx_tready]
set_output_delay {*}$core -min 0.0 [get_ports rx_tready]

# south synthesizer
set_input_delay {*}$core -max 4.4 [get_ports {syn_strobe syn_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {syn_strobe syn_ready}]
set_output_delay {*}$core -max 4.7 [get_ports {syn_word[*] syn_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {syn_word[*] syn_valid}]

# east doppler record
set_input_delay {*}$core -max 3.9 [get_ports dop_tready]
set_input_delay {*}$core -min 0.0 [get_ports dop_tready]
set_output_delay {*}$core -max 3.5 [get_ports {dop_tdata[*] dop_tvalid}]
set_output_delay {*}$core -min 0.0 [get_ports {dop_tdata[*] dop_tvalid}]

# north fabric bus, interrupt and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 6.3 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.3 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# test ports, 30% of the period of the clock at their end of the chain
# every chain starts in clk, and the stitch puts the smaller clock group last,
# so a chain that holds hclk flops ends in one; the tie cells that stand for
# the chains before stitching count as clk
set test_budget [expr { round(30.0 * $core_period) / 100.0 }]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $test_budget $test_inputs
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
set_output_delay {*}$core -max $test_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
if { [llength $fabric_scan_outputs] } {
  set_output_delay {*}$fabric -max 3.75 $fabric_scan_outputs
  set_output_delay {*}$fabric -min 0.0 $fabric_scan_outputs
}

# scan lockup latches
set lockups [get_cells -filter {ref_name == sg13g2_dllrq_1} scan_lockup_*]
# a latch passes only shift data from a clk flop to the scan input of an hclk
# flop, as scan_en is 0 here, but the timer keeps the setup check of that
# input, so the hop is bounded like the other crossings
set_max_delay 8.0 -ignore_clock_latency -from $lockups -to [get_clocks hclk]
# unrelated clocks, so no hold check
set_false_path -hold -from $lockups -to [get_clocks hclk]

# core reset
# asserted without a clock and released through its synchronizer, so only the
# delay to the synchronizer is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# asserted asynchronously, so no removal check
set_false_path -hold -from [get_ports rst_n]

# crossings from hclk to clk
set request [get_cells {u_ahb.xreq* u_ahb.xaddr* u_ahb.xwrite* u_ahb.xwdata*}]
# the request level enters a two-flop synchronizer, and address, write flag and
# write data are set an hclk cycle ahead of it, so each settles within a clk period
set_max_delay 8.0 -ignore_clock_latency -from $request -to [get_clocks clk]
# unrelated clocks, so no hold check
set_false_path -hold -from $request -to [get_clocks clk]
# the fabric reset reaches the core only through the synchronizer of its view
set_max_delay 8.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# unrelated clocks, so no hold check
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# crossings from clk to hclk
set response [get_cells {u_regs.xack* u_regs.xrdata* u_regs.xerr*}]
# the acknowledge level enters a two-flop synchronizer, and read data and error
# flag are held while it is high, so each settles within an hclk period
set_max_delay 8.0 -ignore_clock_latency -from $response -to [get_clocks hclk]
# unrelated clocks, so no hold check
set_false_path -hold -from $response -to [get_clocks hclk]
set interrupt [get_cells u_regs.irq*]
# the interrupt level enters a two-flop synchronizer ahead of the irq register
set_max_delay 8.0 -ignore_clock_latency -from $interrupt -to [get_clocks hclk]
# unrelated clocks, so no hold check
set_false_path -hold -from $interrupt -to [get_clocks hclk]
set core_view [get_cells u_core_up_sync.stage1*]
# the core reset enters the synchronizer of the AHB side's view, and is bounded
# there because the same net clears every core register
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $core_view
# unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks clk] -to $core_view
