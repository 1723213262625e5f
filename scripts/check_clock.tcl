source [file join [file dirname [info script]] read_layout.tcl]

# a bad case may change the netlist before the parasitics are read
if { [info exists ::env(CLOCK_NETLIST_EDIT)] && $::env(CLOCK_NETLIST_EDIT) ne "" } {
  source $::env(CLOCK_NETLIST_EDIT)
}

# parasitics extracted by sign-off from this layout
set spef $::env(PARASITICS)
if { ![file exists $spef] } {
  puts "FAIL inputs: no parasitics $spef"
  exit 1
}
read_spef $spef

# Only an input port, an unused spare's open output or another output that
# drives nothing may stay unannotated, and the last are listed, since a
# cell with no load is waste that the layout should not keep. Any other net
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
  if { $port eq "" } {
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1 } {
        if { ![string match spare_* [get_full_name [get_cells -of_objects $pin]]] } {
          puts "unloaded $name"
        }
        continue
      }
    }
  }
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

# Registers that no clock reaches must be unused spares: named spare_, every
# input held by a tie-low cell and the output unread. They are listed and
# left out of insertion delay and skew. A spare with only some pins live is
# half taken into use and fails.
proc tied_low { net } {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set port [$driver liberty_port]
    if { $port ne "NULL" && [get_property $port function] eq "0" } {
      return 1
    }
  }
  return 0
}

proc live_pins { instance } {
  set live {}
  foreach pin [get_pins -of_objects $instance] {
    set net [get_nets -quiet -of_objects $pin]
    set direction [get_property $pin direction]
    if { $direction eq "input" && ($net eq "" || ![tied_low $net]) } {
      lappend live [get_property $pin lib_pin_name]
    } elseif { $direction eq "output" && $net ne ""
               && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend live [get_property $pin lib_pin_name]
    }
  }
  return $live
}

set spares {}
set partly {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  set clocked [expr { [llength [get_property $pin clocks]] > 0 }]
  if { [string match spare_* $name] } {
    set live [live_pins $instance]
    if { [llength $live] == 0 } {
      lappend spares $name
      continue
    }
    if { [llength $live] < [llength [get_pins -of_objects $instance]] } {
      lappend partly "$name ([join $live])"
    }
  }
  if { !$clocked } {
    lappend unclocked [get_full_name $pin]
  }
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
puts "spares [llength $spares] unused spare flops, clock pin tied low and no arrival, left out"
foreach name $spares {
  puts "spare $name"
}

set failed 0
if { [llength $partly] > 0 } {
  puts "FAIL spare flops: [llength $partly] partly live, [join [lrange $partly 0 2] {, }]"
  incr failed
}
if { [llength $unclocked] > 0 } {
  puts "FAIL clock pins: [llength $unclocked] registers reached by no clock, [join [lrange $unclocked 0 4] {, }]"
  incr failed
}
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
