foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top out sdc rtl} {
  if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out
set_thread_count [expr {[info exists option(threads)] ? $option(threads) : 4}]

# libraries, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells, as the layout flow allows them
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# the library bars the scan clock gate, which the RTL and gating both need
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
set parameters {}
if {[info exists option(lanes)] && $option(lanes) ne ""} {
  set parameters [list -parameter LANES=$option(lanes)]
}
read_rtl -top $option(top) {*}$parameters {*}$option(rtl)

# registers keep their names and are never merged or dropped as constant, so
# register-level checks against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register enables become clock gates, beside the instantiated unit gates
if {![info exists option(gating)] || $option(gating)} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

read_sdc -read_dir /opt/signoff $option(sdc)
# synthesis gates no register whose clear it cannot time, and the core reset
# passes a mux from the unclocked reset port, so that port is timed as a clk
# input here only; layout and sign-off keep the bound of the constraints
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports rst_n]
set_dont_touch [get_cells -filter {ref_name == sg13g2_slgcp_1} *]

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/netlist.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# flops behind clock gates and the cost of scan flops
set scan_area [get_property [get_lib_cells */sg13g2_sdfrbp_1] area]
set flops 0
set gated 0
set swap_area 0.0
foreach register [all_registers -cells] {
  set cell [get_property $register ref_name]
  if {![string match sg13g2_*df* $cell]} continue
  incr flops
  set swap_area [expr {$swap_area + $scan_area - [get_property $register area]}]
  set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter {is_clock == 1}]]
  set driver [get_pins -of_objects $clock_net -filter {direction == output}]
  if {[llength $driver] && [get_property [$driver instance] ref_name] eq "sg13g2_slgcp_1"} {
    incr gated
  }
}
set gates [llength [get_cells -filter {ref_name == sg13g2_slgcp_1} *]]
set cells 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
  } else {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "standard cells        %8d" $cells]
puts $summary [format "macros                %8d" $macros]
puts $summary [format "standard cell area    %10.1f um2" $area]
puts $summary [format "flops                 %8d" $flops]
puts $summary [format "flops behind gates    %8d  (%.1f%%)" $gated [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $summary [format "clock gates           %8d" $gates]
puts $summary [format "scan flop swap area   %10.1f um2" $swap_area]
puts $summary [format "area with scan flops  %10.1f um2" [expr {$area + $swap_area}]]
puts $summary [format "worst setup slack     %10.3f ns" [worst_slack -max]]
close $summary
