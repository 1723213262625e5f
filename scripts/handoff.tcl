# one corner a session, since a timing model written with several corners
# loaded takes the slow clock-to-output

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
  read_liberty $srams/lib/${macro}_$sram_corner($corner).lib
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_def $::env(HANDOFF_DEF)
read_spef $out/${name}_$corner.spef
read_sdc $::env(HANDOFF_SDC)

# port bounds
# the writer leaves out exceptions with -to and would time a port that
# set_max_delay bounds as a plain path, tighter than the bound, so the checks
# of such a port against the bound's clock (every clock without -to) are cut;
# the bound lies inside the block, where sign-off has met it
set file [open $::env(HANDOFF_SDC)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $constraints \n] {
  if {![regexp {^set_max_delay .*-from (.*?)(?: -to (.*))? [0-9.]+$} $line -> from to]} {
    continue
  }
  set ports [regexp -all -inline {get_ports \{[^\}]*\}} $from]
  if {$ports eq {}} {
    continue
  }
  if {$to eq {}} {
    set clocks [all_clocks]
  } elseif {[regexp {^\[get_clocks \{([^\}]*)\}\]$} $to -> names]} {
    set clocks [get_clocks $names]
  } else {
    error "port bound to other than clocks: $line"
  }
  foreach port [lmap words $ports {get_ports [lindex $words 1]}] {
    set checked [concat [all_registers -clock $clocks -data_pins] [all_registers -clock $clocks -async_pins]]
    set checked [lmap pin $checked {get_full_name $pin}]
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[get_full_name $pin] ni $checked} {
        continue
      }
      set starts [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]
      if {$starts ne [list [get_full_name $port]]} {
        error "[get_full_name $pin] is reached from more than [get_full_name $port]: $starts"
      }
      puts "model: no check of [get_full_name $port] at [get_full_name $pin]"
      set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
    }
  }
}

set model $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $model

# derates of the clock-to-output arcs
# the writer derates its checks but leaves these arcs at their nominal delay,
# so they are scaled here, the late group by the late derate and the early
# group, the one with an sdf_cond, by the early derate
set early_derate 1.0
set late_derate 1.0
regexp -line {^set_timing_derate -early (\S+)$} $constraints -> early_derate
regexp -line {^set_timing_derate -late (\S+)$} $constraints -> late_derate
set file [open $model]
set lines [split [read $file] \n]
close $file
set kind {}
set factor $late_derate
set table 0
set file [open $model w]
foreach line $lines {
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set kind {}
    set factor $late_derate
  }
  regexp {timing_type : (\w+);} $line -> kind
  if {[regexp {sdf_cond :} $line]} {
    set factor $early_derate
  }
  if {$kind in {rising_edge falling_edge} && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  }
  if {$table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] {format %.5f [expr {$value * $factor}]}]
    set line "$head\"[join $numbers ,]\"$tail"
  }
  if {$table && [regexp {^\s*\}} $line]} {
    set table 0
  }
  puts $file $line
}
close $file

if {$corner eq "slow"} {
  # abstract and netlist
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/$name.v

  # east pin order for the neighbour
  set block [ord::get_db_block]
  set edge [[$block getDieArea] xMax]
  set units [$block getDefUnits]
  set east {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMax] == $edge} {
          lappend east [list [$term getName] [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  set east [lsort -integer -index 2 $east]
  set first [lindex $east 0 2]
  set file [open $out/${name}_east_pins.txt w]
  puts $file "# pin layer edge_x_um y_um offset_from_first_um"
  foreach pin $east {
    lassign $pin term layer y
    puts $file [format "%s %s %.2f %.2f %.2f" $term $layer [expr {double($edge) / $units}] \
      [expr {double($y) / $units}] [expr {double($y - $first) / $units}]]
  }
  close $file
}
