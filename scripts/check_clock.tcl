source [file join [file dirname [info script]] read_layout.tcl]

# the constraints as they are read once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

if { [info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne "" } {
  source $::env(CLOCK_EDIT)
  set parasitics [load_parasitics]
}

set clock [get_clocks $::env(CLOCK_NAME)]
set root_pins [llength [get_pins -of_objects [get_nets -of_objects [get_ports [get_property $clock sources]]]]]

# latest rising arrival at every clock pin that the core clock reaches
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
if { [llength $sinks] == 0 } {
  puts "FAIL inputs: no register of $::env(CLOCK_NAME)"
  exit 1
}
set earliest ""
set latest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    puts "FAIL inputs: no arrival at [get_full_name $pin]"
    exit 1
  }
  if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if { $latest eq "" || $arrival > [lindex $latest 0] } {
    set latest [list $arrival [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr { $insertion - [lindex $earliest 0] }]

puts "parasitics $parasitics, latest rising arrival at [llength $sinks] register and macro clock pins of $::env(CLOCK_NAME)"
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "latest %.3f ns at %s" {*}$latest]

set failed 0
# A built tree leaves the port with its root buffers alone.
if { $root_pins > $::env(MAX_ROOT_PINS) + 1 } {
  puts "FAIL clock tree: the $::env(CLOCK_NAME) port drives [expr { $root_pins - 1 }] pins, so no tree is built"
  incr failed
}
foreach { name value limit } [list "insertion delay" $insertion $::env(MAX_INSERTION_NS) \
  "skew, latest minus earliest" $skew $::env(MAX_SKEW_NS)] {
  set status [expr { $value <= $limit ? "PASS" : "FAIL" }]
  puts [format "%s %s: %.3f ns (at most %s ns)" $status $name $value $limit]
  incr failed [expr { $status eq "FAIL" }]
}
exit [expr { $failed > 0 }]
