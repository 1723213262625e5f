source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] modes.tcl]
if { $::env(CSC_MACRO_CLOCK_LEAD) } {
  source [file join [file dirname [info script]] macro_clock.tcl]
}
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] port_buffer_sites.tcl]
detailed_placement
check_placement -verbose
