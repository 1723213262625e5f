set folder $::env(STA_FOLDER)
set name $::env(STA_NAME)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
read_verilog $folder/$name.v
link_design $::env(STA_TOP)
# with a ramp in STA_RAMP, every input is driven by that transition in place
# of the driving cells, as a timing model's pins are
if {[info exists ::env(STA_RAMP)]} {
  set file [open $folder/${name}_$mode.sdc]
  set constraints [string map [list "\\\n" " "] [read $file]]
  close $file
  set ramp_sdc [file rootname $::env(STA_PORTS)].sdc
  set file [open $ramp_sdc w]
  puts $file [join [lsearch -all -inline -not -regexp [split $constraints \n] {^set_driving_cell }] \n]
  close $file
  read_sdc $ramp_sdc
  set_input_transition $::env(STA_RAMP) [all_inputs]
} else {
  read_sdc $folder/${name}_$mode.sdc
}
read_spef $::env(STA_SPEF)

# on-chip variation of sign-off
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
if {$corner eq "slow"} {
  set side max
} else {
  set side min
}
report_checks -path_delay $side -format full_clock_expanded -digits 4
report_worst_slack -$side -digits 4
report_tns -$side -digits 4

# port slacks, and the clock edge at each clock port and reference register,
# for the read-back of the timing model
if {[info exists ::env(STA_PORTS)]} {
  source [file dirname [info script]]/port_slacks.tcl
  port_slacks $side $::env(STA_PORTS)

  set file [open $folder/${name}_$mode.sdc]
  set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]]
  close $file
  set out [open $::env(STA_PORTS) a]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set load [lindex [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction==input"] 0]
      puts $out [format "source %s %.4f %.4f %.4f %.4f" [get_full_name $clock] [get_property $load arrival_min_rise] \
        [get_property $load arrival_max_rise] [get_property $load slew_min_rise] [get_property $load slew_max_rise]]
    }
  }
  foreach {- clock pin} $references {
    if {[info exists reference($clock)]} {
      continue
    }
    set reference($clock) $pin
    puts $out [format "reference %s %.4f %.4f %s" $clock [get_property [get_pins $pin] arrival_min_rise] \
      [get_property [get_pins $pin] arrival_max_rise] $pin]
  }
  close $out
}
