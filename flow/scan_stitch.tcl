set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CSC_SCAN_CHAINS)

# Chains are stitched by location. The floorplan fixes every pin, so the
# step before skips its placement, and a first placement is made here.
if { [all_pins_placed] } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc center { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { 0.5 * ([$box xMin] + [$box xMax]) / $dbu }] \
    [expr { 0.5 * ([$box yMin] + [$box yMax]) / $dbu }]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a reset pin tied off means a flop without reset
proc has_reset { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  return [expr { [llength [$net getBTerms]] > 0 || $driver ne "NULL" }]
}

# clock root port of a register, through buffers, inverters and clock gates
proc clock_root { net } {
  global clock_roots
  if { [info exists clock_roots($net)] } {
    return $clock_roots($net)
  }
  set root "unclocked"
  if { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    set driver [driver_of $net]
    if { $root eq "unclocked" && $driver ne "NULL" } {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin ne "NULL" } {
        set root [clock_root [$clock_pin getNet]]
      } elseif { [llength $inputs] == 1 } {
        set root [clock_root [[lindex $inputs 0] getNet]]
      } else {
        set root [$inst getName]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# scan flops with their clock and place; spare flops stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lassign [center $inst] x y
    lappend flops [list $inst $domain $x $y]
    set domain_of($inst) $domain
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 731 "$flop_count scan flops for $chain_count chains"
}

# first stages of synchronizers: named so by the wrapper, or fed straight from another clock
foreach flop $flops {
  set inst [lindex $flop 0]
  set first_stage($inst) [regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
  set data_net [[$inst findITerm D] getNet]
  if { $data_net ne "NULL" } {
    set driver [driver_of $data_net]
    if { $driver ne "NULL" && [info exists domain_of([$driver getInst])] \
      && $domain_of([$driver getInst]) ne $domain_of($inst) } {
      set first_stage($inst) 1
    }
  }
}

# boustrophedon over a band: an even number of rows, so the order ends at the west edge
proc serpentine { members y_low y_high } {
  set count [llength $members]
  if { $count == 0 } {
    return {}
  }
  set xs [lsort -real [lmap member $members { lindex $member 2 }]]
  set area [expr { max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ($y_high - $y_low)) }]
  set rows [expr { 2 * max(1, round(($y_high - $y_low) / (4.0 * sqrt($area / $count)))) }]
  set row_height [expr { max(1e-3, ($y_high - $y_low) / $rows) }]
  set row_members [lrepeat $rows {}]
  foreach member $members {
    set row [expr { min($rows - 1, max(0, int(([lindex $member 3] - $y_low) / $row_height))) }]
    lset row_members $row [concat [lindex $row_members $row] [list $member]]
  }
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set direction [expr { $row % 2 == 0 ? "-increasing" : "-decreasing" }]
    foreach member [lsort -real $direction -index 2 [lindex $row_members $row]] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# chains by bands from the south, balanced to one flop
set needy {}
set by_height [lsort -real -index 3 $flops]
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set start 0
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $base + ($chain < $extra ? 1 : 0) }]
  set band [lrange $by_height $start [expr { $start + $length - 1 }]]
  set start [expr { $start + $length }]
  set y_low [lindex $band 0 3]
  set y_high [lindex $band end 3]

  set domains [lsort -unique [lmap member $band { lindex $member 1 }]]
  if { [llength $domains] > 2 } {
    utl::error FLW 732 "chain $chain would hold the clocks $domains, more than one change"
  }

  # larger clock first, one lockup latch at the change
  set segments {}
  foreach domain $domains {
    set members [lsearch -all -inline -exact -index 1 $band $domain]
    lappend segments [list [llength $members] $domain [serpentine $members $y_low $y_high]]
  }
  set segments [lsort -integer -decreasing -index 0 $segments]

  # A first stage must feed no lockup latch either, so a segment that ends
  # at a clock change ends on another flop of its clock.
  for { set index 0 } { $index < [llength $segments] - 1 } { incr index } {
    set order [lindex $segments $index 2]
    set end [expr { [llength $order] - 1 }]
    set swap $end
    while { $swap >= 0 && $first_stage([lindex $order $swap]) } {
      incr swap -1
    }
    if { $swap < 0 } {
      utl::error FLW 735 "chain $chain holds only first synchronizer stages before its clock change"
    }
    if { $swap != $end } {
      set moved [lindex $order $swap]
      lset order $swap [lindex $order $end]
      lset order $end $moved
      lset segments $index 2 $order
    }
  }

  # the chain must not end on a first stage, and ends on a flop with a
  # reset so that scan_out is known from reset on in functional mode
  set last [lindex $segments end 2]
  set end [expr { [llength $last] - 1 }]
  set swap $end
  while { $swap >= 0 && ($first_stage([lindex $last $swap]) || ![has_reset [lindex $last $swap]]) } {
    incr swap -1
  }
  if { $swap < 0 } {
    lappend needy $chain
  } elseif { $swap != $end } {
    set moved [lindex $last $swap]
    lset last $swap [lindex $last $end]
    lset last $end $moved
    lset segments end 2 $last
  }
  lappend chains $segments
}

# A chain whose last clock holds no flop with a reset outside the first
# stages (payload flops only) swaps its last flop for such a flop from
# another chain that ends in the same clock and holds more than one, so
# that every chain still starts in clk, as the constraints take it.
foreach chain $needy {
  set segments [lindex $chains $chain]
  set last [lindex $segments end 2]
  set domain [lindex $segments end 1]
  set done 0
  for { set donor 0 } { $donor < $chain_count && !$done } { incr donor } {
    set donor_segments [lindex $chains $donor]
    if { $donor == $chain || [lindex $donor_segments end 1] ne $domain } {
      continue
    }
    set donor_last [lindex $donor_segments end 2]
    for { set index 0 } { $index < [llength $donor_last] - 1 } { incr index } {
      set inst [lindex $donor_last $index]
      if { !$first_stage($inst) && [has_reset $inst] } {
        lset donor_last $index [lindex $last end]
        lset last end $inst
        lset donor_segments end 2 $donor_last
        lset segments end 2 $last
        lset chains $donor $donor_segments
        lset chains $chain $segments
        set done 1
        break
      }
    }
  }
  if { !$done } {
    utl::error FLW 733 "chain $chain has no flop with a reset outside the first synchronizer stages in its last clock"
  }
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc new_cell { master_name name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# a port net that only this chain uses
proc port_net { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 734 "no port $port_name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [new_net $port_name]
    $bterm connect $net
  }
  return $net
}

# cells left driving nothing once the tie leaves a scan output
proc remove_dangling { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [driver_of $net]
    if { $loads > 0 || $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch
set record [open $::env(CSC_CHAIN_FILE) w]
puts $record "# chain position instance clock kind"
set tie_high "NULL"
set latch_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [port_net "scan_in\[$chain\]"]
  set previous $scan_in
  set position 0
  set segment_index 0
  foreach segment [lindex $chains $chain] {
    lassign $segment length domain order
    if { $segment_index > 0 } {
      set launch [lindex $previous_order end]
      lassign [center $launch] x y
      set latch [new_cell sg13g2_dllrq_1 "scan_lockup_$chain" $x $y]
      if { $tie_high eq "NULL" } {
        set tie_cell [new_cell sg13g2_tiehi scan_lockup_tie $x $y]
        set tie_high [new_net scan_lockup_high]
        [$tie_cell findITerm L_HI] connect $tie_high
      }
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_high
      set previous [output_net $latch Q]
      puts $record "$chain - [$latch getName] $previous_domain lockup"
      incr latch_count
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      set kind [expr { $first_stage($inst) ? "sync1" : "flop" }]
      puts $record "$chain $position [$inst getName] $domain $kind"
      incr position
    }
    set previous_order $order
    set previous_domain $domain
    incr segment_index
  }

  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if { $old_net ne "NULL" } {
    $scan_out disconnect
    remove_dangling $old_net
  }
  $scan_out connect $previous
}
close $record

# scan enable tree, fanout 8, grouped along the chains
set scan_enable [port_net scan_en]
set loads {}
foreach segments $chains {
  foreach segment $segments {
    foreach inst [lindex $segment 2] {
      lappend loads [$inst findITerm SCE]
    }
  }
}

# Clock gates that synthesis inferred have their test enable tied off. They
# join the tree, so that every gate opens in shift.
set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] \
    && [[$inst findITerm SCE] getNet] ne $scan_enable } {
    lassign [center $inst] x y
    lappend gates [list $inst clock $x $y]
  }
}
foreach gate $gates {
  set enable [[lindex $gate 0] findITerm SCE]
  set tie [$enable getNet]
  $enable disconnect
  remove_dangling $tie
}
if { [llength $gates] > 0 } {
  foreach inst [serpentine $gates [expr { double([[$block getCoreArea] yMin]) / $dbu }] \
    [expr { double([[$block getCoreArea] yMax]) / $dbu }]] {
    lappend loads [$inst findITerm SCE]
  }
}
set tree {}
set level 0
while { [llength $loads] > 8 } {
  set drivers {}
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set index [llength $drivers]
    set buffer [new_cell sg13g2_buf_4 "scan_en_buf_${level}_$index" \
      [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
    lappend tree $buffer
    set net [new_net "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}

# Timing-driven placement removes buffers that it did not insert, so the
# tree is kept by dont_touch.
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

# new cells join the supply nets
global_connect

set lengths [lmap segments $chains { tcl::mathop::+ {*}[lmap segment $segments { lindex $segment 0 }] }]
puts "scan: $flop_count flops in $chain_count chains of [join $lengths {, }], $latch_count lockup latches,\
  [llength $gates] clock gates opened by scan enable, scan enable tree of $level levels"
