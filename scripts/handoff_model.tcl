set folder $::env(MODEL_FOLDER)
set name $::env(MODEL_NAME)
set corner $::env(MODEL_CORNER)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $folder/${name}_$corner.lib
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)

# clock edges of the block's own session
set file [open $::env(MODEL_BLOCK_PORTS)]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    source {
      lassign $line - clock early late early_slew late_slew
      set edge($clock) [list $early $late [expr {$corner eq "slow" ? $late_slew : $early_slew}]]
    }
    reference {
      lassign $line - clock early late
      set arrival($clock,early) $early
      set arrival($clock,late) $late
    }
  }
}
close $file

# boundary
# the hand-off constraints, with each port delay counted from the clock edge
# in place of its reference register: inputs add the register's arrival and
# outputs take it off, late at the slow corner and early at the fast one, and
# the latency of the clock is not added again; clock tree, derates and
# exceptions are inside the model
set file [open $folder/${name}_func.sdc]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $constraints \n] {
  if {![regexp {^(\S+)} $line -> command]} {
    continue
  }
  switch -- $command {
    create_clock - set_propagated_clock - set_clock_uncertainty - set_case_analysis - set_load {
      eval $line
    }
    set_driving_cell {
      if {[info exists ::env(MODEL_RAMP)]} {
        continue
      }
      set clock_ports {}
      foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
      }
      if {![regexp {get_ports \{(\S+)\}\]$} $line -> port] || $port ni $clock_ports} {
        eval $line
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) (.*?) ?-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
              $line -> delay clock limit options ports]} {
        error "port delay without a reference register: $line"
      }
      set offset $arrival($clock,[expr {$corner eq "slow" ? "late" : "early"}])
      set delay [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      eval [list $command $delay -clock [get_clocks $clock] $limit -source_latency_included -network_latency_included] $options $ports
    }
  }
}

# each clock pin gets the edge that the block's own clock port had, so that
# the model's arcs are read at the same arrival and slew; with a ramp, every
# input gets the transition that the block's session had
if {[info exists ::env(MODEL_RAMP)]} {
  set_input_transition $::env(MODEL_RAMP) [all_inputs]
  array unset edge
}
foreach clock [array names edge] {
  lassign $edge($clock) early late slew
  set_clock_latency -source -early $early [get_clocks $clock]
  set_clock_latency -source -late $late [get_clocks $clock]
  foreach source [get_property [get_clocks $clock] sources] {
    set_input_transition $slew [get_ports [get_full_name $source]]
  }
}

source [file dirname [info script]]/port_slacks.tcl
port_slacks [expr {$corner eq "slow" ? "max" : "min"}] $::env(MODEL_PORTS)
