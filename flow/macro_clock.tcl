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
# the tree one buffer above the leaf and then higher, until the macro is
# clocked at least a margin ahead of the earliest register that captures its
# read data. The read takes most of the period, so the skew between the two
# is taken from the read. The margin covers the difference between the
# estimate here and the routed wires. A leaf buffer left without a load goes.
set margin 0.1
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set halo [expr { round($::env(CSC_MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
estimate_parasitics -placement
set moved 0
set removed 0
foreach inst $macros {
  set name [$inst getName]
  set registers [capture_registers $inst]
  if { [llength $registers] == 0 } {
    utl::error FLW 743 "no register captures the outputs of $name"
  }
  set earliest ""
  foreach register $registers {
    set arrival [get_property [get_pins -of_objects [get_cells [$register getName]] -filter "name == CLK"] arrival_max_rise]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }

  # own buffer at the pin edge
  set pin [$inst findITerm A_CLK]
  set leaf [$pin getNet]
  set leaf_driver [driver_of $leaf]
  if { $leaf_driver eq "NULL" } {
    utl::error FLW 744 "no driver on the clock net of $name"
  }
  set index [lsearch -exact $macros $inst]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buf_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm X] connect $branch
  set pin_box [$pin getBBox]
  set box [$inst getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
    set y [expr { [$box yMin] - $halo - [$buffer_master getHeight] }]
  } else {
    set y [expr { [$box yMax] + $halo }]
  }
  $buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] $y
  $buffer setPlacementStatus PLACED
  set feed [$leaf_driver getInst]
  set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"] arrival_max_rise]
  set steps 0
  while { 1 } {
    if { ![string match sg13g2_buf* [[$feed getMaster] getName]] } {
      utl::warn FLW 745 [format "%s reaches its clock gate at %.3f ns, after its registers at %.3f ns less %.2f" \
        $name $arrival $earliest $margin]
      break
    }
    set source_net [[$feed findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source_net
    incr steps
    estimate_parasitics -placement
    set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"] arrival_max_rise]
    if { $arrival <= $earliest - $margin } {
      break
    }
    set feed [[driver_of $source_net] getInst]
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
  incr moved $steps
  puts [format "macro clock: %s fed %d buffers above its leaf, clock %.3f ns, registers from %.3f ns" \
    $name $steps $arrival $earliest]
}
puts "macro clock: [llength $macros] macro buffers, $removed leaf buffers removed"
