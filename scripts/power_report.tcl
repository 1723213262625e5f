source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# pins whose activity came from the run, clock pins included
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "output" } {
    continue
  }
  incr pins
  if { [lindex [get_property $pin activity] 2] eq "saif" } {
    incr annotated
  }
}

report_power -format json > $::env(REPORT)
set summary [open $::env(REPORT).txt w]
puts $summary "parasitics $parasitics"
puts $summary "annotated $annotated of $pins output pins"
close $summary
