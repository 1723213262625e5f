# the flow sources this file inside a procedure
global early_ratio

set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# registers fed by a macro's outputs, through buffers that repair added
proc capture_registers { inst } {
  set registers {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if { [string match sg13g2_buf* $master] } {
        lappend pending [[driver_of_inst $load_inst] getNet]
      } elseif { [[$load getMTerm] getName] eq "D" } {
        lappend registers $load_inst
      }
    }
  }
  return [lsort -unique $registers]
}

proc driver_of_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}


# Each macro gets a clock buffer of its own beside its clock pin, fed from
# the tree some buffers above the leaf of its earliest capture register. The
# read takes most of the period, so the macro is clocked no later than the
# registers that capture its read data, by a margin. Skew counts every
# register and macro clock pin, so the macro's early arrival must also stay
# within the skew target of the latest register. With both corners loaded
# here, an early arrival is taken as the slow corner's late arrival scaled
# by the derates (0.95 over 1.05). The new buffer's input is one more load
# on its feed point, and a weak tree buffer there slows every register
# behind it: a 16x buffer hung on a 1x tree buffer made the grade's latest
# register 0.5 ns later once routed. So each choice is timed again whole:
# one that makes the tree's latest register later by more than a
# tolerance is taken only if every choice does, and then the one that
# delays it least. Of the rest, the choice with the most room to both
# bounds is kept, its capture registers timed with the buffer in place.
# Each feed point is also tried with a 4x buffer ahead of the macro's own,
# for a macro that every feed point alone clocks before its window opens,
# as u_map1 was once the port buffers stood beside their pins.
# The margins cover the difference between the estimate here and the
# routed wires, which made the latest register 0.2 ns later in the first
# runs. A leaf buffer left without a load goes.
set lead_margin 0.03
set skew_limit 0.6
set skew_margin 0.15
set tree_tolerance 0.01
set early_ratio [expr { 0.95 / 1.05 }]
set buffer_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set db [ord::get_db]
set halo [expr { round($::env(CSC_MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
estimate_parasitics -placement

# latest register of the core clock; spares have tied clock pins and no
# arrival
proc latest_register { } {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}
set latest [latest_register]
set earliest_allowed [expr { $latest - $skew_limit + $skew_margin }]

proc macro_arrivals { name } {
  set pin [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"]
  set late [get_property $pin arrival_max_rise]
  return [list $late [expr { $late * $::early_ratio }]]
}

# the earliest late arrival among a macro's capture registers, and its register
proc earliest_capture { registers } {
  set capture_late ""
  set anchor ""
  foreach register $registers {
    set arrival [get_property [get_pins -of_objects [get_cells [$register getName]] -filter "name == CLK"] arrival_max_rise]
    if { $capture_late eq "" || $arrival < $capture_late } {
      set capture_late $arrival
      set anchor $register
    }
  }
  return [list $capture_late $anchor]
}

set removed 0
foreach inst $macros {
  set name [$inst getName]
  set registers [capture_registers $inst]
  if { [llength $registers] == 0 } {
    utl::error FLW 743 "no register captures the outputs of $name"
  }
  lassign [earliest_capture $registers] capture_late anchor

  # own buffer at the pin edge
  set pin [$inst findITerm A_CLK]
  set leaf [$pin getNet]
  set leaf_driver [driver_of $leaf]
  if { $leaf_driver eq "NULL" } {
    utl::error FLW 744 "no driver on the clock net of $name"
  }
  set index [lsearch -exact $macros $inst]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "macro_clock_buf_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm X] connect $branch
  set pin_box [$pin getBBox]
  set box [$inst getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set y [expr { [$box yMin] - $halo - [[$buffer getMaster] getHeight] }]
  } else {
    set y [expr { [$box yMax] + $halo }]
  }
  $buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] $y
  $buffer setPlacementStatus PLACED

  # Feed points up the tree from the leaf of the earliest capture register,
  # so that the macro shares most of its clock path with its registers and
  # the setup check credits the common part. Each is the output of a tree
  # buffer: a clock gate's own output is no feed point, since the gate is a
  # weak cell and a long branch on it delays every register behind it.
  set anchor_driver [driver_of [[$anchor findITerm CLK] getNet]]
  if { $anchor_driver eq "NULL" } {
    utl::error FLW 749 "no driver on the clock net of [$anchor getName]"
  }
  set feeds {}
  set feed [$anchor_driver getInst]
  while { [string match sg13g2_buf* [[$feed getMaster] getName]] } {
    set source_net [[$feed findITerm A] getNet]
    set driver [driver_of $source_net]
    if { $driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set loads 0
    foreach iterm [$source_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    # one more load must keep the kit's fanout limit of 8
    if { $loads < 8 } {
      lappend feeds $source_net
    }
    set feed [$driver getInst]
  }
  if { [llength $feeds] == 0 } {
    utl::error FLW 745 "$name has no buffer above its leaf to feed from"
  }

  # A second buffer ahead of the macro's own adds its delay where even the
  # lowest feed point clocks the macro before its window opens.
  set second [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "macro_clock_pre_$index"]
  set between [odb::dbNet_create $block "macro_clock_lead_$index"]
  $between setSigType CLOCK
  [$second findITerm X] connect $between
  $second setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 + [[$buffer getMaster] getWidth] }] $y
  $second setPlacementStatus PLACED
  proc feed_macro { buffer second between source_net stages } {
    [$buffer findITerm A] disconnect
    [$second findITerm A] disconnect
    if { $stages == 2 } {
      [$second findITerm A] connect $source_net
      [$buffer findITerm A] connect $between
    } else {
      [$buffer findITerm A] connect $source_net
    }
  }

  # the tree's latest register before this buffer takes a load
  set tree_before [latest_register]
  set best ""
  set level 0
  foreach source_net $feeds {
    incr level
    foreach stages {1 2} {
      feed_macro $buffer $second $between $source_net $stages
      foreach master_name $buffer_masters {
        $buffer swapMaster [$db findMaster $master_name]
        estimate_parasitics -placement
        lassign [macro_arrivals $name] late early
        set capture_late [lindex [earliest_capture $registers] 0]
        set latest_allowed [expr { $capture_late - $lead_margin }]
        set room [expr { min($latest_allowed - $late, $early - $earliest_allowed) }]
        set delay [expr { max(0.0, [latest_register] - $tree_before - $tree_tolerance) }]
        if { $best eq "" || $delay < [lindex $best 0] || ($delay == [lindex $best 0] && $room > [lindex $best 1]) } {
          set best [list $delay $room $source_net $master_name $level $late $early $latest_allowed $stages]
        }
      }
    }
  }
  lassign $best delay room source_net master_name level late early latest_allowed stages
  feed_macro $buffer $second $between $source_net $stages
  $buffer swapMaster [$db findMaster $master_name]
  if { $stages == 1 } {
    odb::dbInst_destroy $second
    odb::dbNet_destroy $between
  } else {
    $second setDoNotTouch 1
  }
  if { $delay > 0 } {
    utl::warn FLW 750 [format "%s makes the tree's latest register later by %.3f ns at best" $name [expr { $delay + $tree_tolerance }]]
  }
  if { $room < 0 } {
    utl::warn FLW 748 [format "%s misses its clock window by %.3f ns: late %.3f ns against %.3f, early %.3f ns against %.3f" \
      $name [expr { -$room }] $late $latest_allowed $early $earliest_allowed]
  }

  set loads 0
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy [$leaf_driver getInst]
    odb::dbNet_destroy $leaf
    incr removed
  }
  $buffer setDoNotTouch 1
  puts [format "macro clock: %s fed %d buffers above the leaf of %s through %s%s, late %.3f ns (at most %.3f), early %.3f ns (at least %.3f)" \
    $name $level [$anchor getName] [expr { $stages == 2 ? "a 4x buffer and " : "" }] $master_name $late $latest_allowed $early $earliest_allowed]
}
estimate_parasitics -placement
puts [format "macro clock: %d macro buffers, %d leaf buffers removed, latest register %.3f ns against %.3f before" \
  [llength $macros] $removed [latest_register] $latest]
