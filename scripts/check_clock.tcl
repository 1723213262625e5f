source [file join [file dirname [info script]] read_layout.tcl]

# parasitics extracted by sign-off from this layout
set spef $::env(PARASITICS)
if { ![file exists $spef] } {
  puts "FAIL inputs: no parasitics $spef"
  exit 1
}
read_spef $spef

# Only an input port that drives nothing may stay unannotated. Any other net
# without parasitics would time the tree with pin loads alone.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  puts "FAIL inputs: unreadable annotation report"
  exit 1
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
foreach { line name } $listed {
  set port [get_ports -quiet $name]
  if { $port eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] > 0 } {
    puts "FAIL inputs: no parasitics for the net of $name in $spef"
    exit 1
  }
}
if { $partial > 0 } {
  puts "FAIL inputs: $partial drivers with partial parasitics in $spef"
  exit 1
}

# constraints as read once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

if { [info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne "" } {
  source $::env(CLOCK_EDIT)
}

set clock [get_clocks $::env(CLOCK_NAME)]
set root_pins [llength [get_pins -of_objects [get_nets -of_objects [get_ports [get_property $clock sources]]]]]

# register and macro clock pins, late and early arrival of the rising edge
set sinks [all_registers -clock $clock -clock_pins]
if { [llength $sinks] == 0 } {
  puts "FAIL inputs: no register of $::env(CLOCK_NAME)"
  exit 1
}
set macro_names {}
foreach instance [[ord::get_db_block] getInsts] {
  if { [[$instance getMaster] isBlock] } {
    lappend macro_names [$instance getName]
  }
}
set macros 0
set earliest ""
set latest ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    puts "FAIL inputs: no arrival at [get_full_name $pin]"
    exit 1
  }
  if { [get_full_name [get_property $pin instance]] in $macro_names } {
    incr macros
  }
  if { $earliest eq "" || $early < [lindex $earliest 0] } {
    set earliest [list $early [get_full_name $pin]]
  }
  if { $latest eq "" || $late > [lindex $latest 0] } {
    set latest [list $late [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr { $insertion - [lindex $earliest 0] }]

puts "parasitics $spef"
puts "sinks [expr { [llength $sinks] - $macros }] register and $macros macro clock pins of $::env(CLOCK_NAME)"
puts [format "earliest %.3f ns (early) at %s" {*}$earliest]
puts [format "latest %.3f ns (late) at %s" {*}$latest]

set failed 0
# A built tree leaves the port with its root buffers alone.
if { $root_pins > $::env(MAX_ROOT_PINS) + 1 } {
  puts "FAIL clock tree: the $::env(CLOCK_NAME) port drives [expr { $root_pins - 1 }] pins, so no tree is built"
  incr failed
}
foreach { name value limit } [list "insertion delay, latest late arrival" $insertion $::env(MAX_INSERTION_NS) \
  "skew, latest late minus earliest early arrival" $skew $::env(MAX_SKEW_NS)] {
  set status [expr { $value <= $limit ? "PASS" : "FAIL" }]
  puts [format "%s %s: %.3f ns (at most %s ns)" $status $name $value $limit]
  incr failed [expr { $status eq "FAIL" }]
}
exit [expr { $failed > 0 }]
