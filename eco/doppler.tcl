define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

# global routes of the released layout, kept up to date through the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc sinks { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc new_inst { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error ECO 1 "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if { $inst eq "NULL" } {
    utl::error ECO 2 "can't create $name"
  }
  lappend ::added $inst
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    utl::error ECO 3 "can't create net $name"
  }
  return $net
}

proc touch { net } {
  dict set ::touched [$net getName] $net
}

# start state
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set added {}
set removed {}
set touched [dict create]

# outputs that were constants lose their tie cells
foreach entry $eco_ports {
  lassign $entry port reference
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  set tie [$driver getInst]
  if { ![string match sg13g2_tie* [[$tie getMaster] getName]] || [llength [sinks $net]] > 0 } {
    utl::error ECO 4 "$port is not driven by a tie cell alone"
  }
  lappend removed [$tie getName]
  odb::dbInst_destroy $tie
  touch $net
}

# new registers, named as synthesis named them
set q_nets [dict create]
foreach entry $eco_registers {
  lassign $entry name master data reset q_name siblings
  set inst [new_inst $master $name]
  set port_net ""
  foreach port_entry $eco_ports {
    if { [lindex $port_entry 1] eq "new:$name" } {
      set port_net [[$block findBTerm [lindex $port_entry 0]] getNet]
    }
  }
  set q_net [new_net [expr { $port_net eq "" ? $q_name : "eco_doppler_record_[llength $added]" }]]
  [$inst findITerm Q] connect $q_net
  touch $q_net
  dict set q_nets $name $q_net

  # an output reaches its register through a buffer beside the pin, as every other output does
  if { $port_net ne "" } {
    set buffer [new_inst sg13g2_buf_1 eco_doppler_output_[llength $added]]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $port_net
  }
}

# logic cells and their outputs
set cell_nets [dict create]
foreach entry $eco_cells {
  lassign $entry name master output net_name inputs
  set inst [new_inst $master eco_doppler_$name]
  set net [new_net eco_doppler_$net_name]
  [$inst findITerm $output] connect $net
  dict set cell_nets $net_name $net
  touch $net
}

proc resolve { reference } {
  lassign [split $reference :] kind name
  set name [string range $reference [expr { [string length $kind] + 1 }] end]
  switch $kind {
    net { return [dict get $::cell_nets $name] }
    new { return [dict get $::q_nets $name] }
    reg {
      set inst [$::block findInst $name]
      if { $inst eq "NULL" } {
        utl::error ECO 5 "no register $name in the layout"
      }
      set net [[$inst findITerm Q] getNet]
      if { $net eq "NULL" } {
        utl::error ECO 6 "$name has no Q net"
      }
      return $net
    }
    port { return [[$::block findBTerm $name] getNet] }
    macro {
      set slash [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr { $slash - 1 }]]]
      return [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet]
    }
  }
  utl::error ECO 7 "reference $reference can't be resolved"
}

# inputs of the logic and data pins of the registers
set tie_loads {0 {} 1 {}}
proc connect_pin { inst pin reference } {
  if { [string match tie:* $reference] } {
    dict lappend ::tie_loads [string index $reference end] [$inst findITerm $pin]
    return
  }
  set net [resolve $reference]
  [$inst findITerm $pin] connect $net
  touch $net
}
foreach entry $eco_cells {
  lassign $entry name master output net_name inputs
  set inst [$block findInst eco_doppler_$name]
  foreach { pin reference } $inputs {
    connect_pin $inst $pin $reference
  }
}
foreach entry $eco_registers {
  lassign $entry name master data reset q_name siblings
  set inst [$block findInst $name]
  foreach { pin reference } $data {
    connect_pin $inst $pin $reference
  }
  if { $reset ne "" } {
    connect_pin $inst RESET_B $reset
  }
}

# Targets: each new cell goes to the mean of what it connects to, with the
# registers also drawn to the registers of their clock enable, so that
# they sit near the gates that will clock them.
set fixed_points [dict create]
foreach entry $eco_registers {
  lassign $entry name master data reset q_name siblings
  set sum_x 0.0
  set sum_y 0.0
  foreach sibling $siblings {
    lassign [center [$block findInst $sibling]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  dict set fixed_points $name [list [expr { $sum_x / [llength $siblings] }] [expr { $sum_y / [llength $siblings] }] 2.0]
}
set added_names [lmap inst $added { $inst getName }]
set position [dict create]
foreach inst $added {
  dict set position [$inst getName] [list 0 0]
}
proc pin_point { iterm } {
  set inst [$iterm getInst]
  if { [dict exists $::position [$inst getName]] } {
    return [dict get $::position [$inst getName]]
  }
  return [center $inst]
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $added {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst } {
          continue
        }
        if { $round == 0 && [dict exists $position [[$other getInst] getName]] } {
          continue
        }
        lassign [pin_point $other] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        set weight [expr { $weight + 1.0 }]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr { $sum_x + 2.0 * ([$box xMin] + [$box xMax]) / 2 }]
        set sum_y [expr { $sum_y + 2.0 * ([$box yMin] + [$box yMax]) / 2 }]
        set weight [expr { $weight + 2.0 }]
      }
    }
    if { [dict exists $fixed_points $name] } {
      lassign [dict get $fixed_points $name] x y anchor
      set sum_x [expr { $sum_x + $anchor * $x }]
      set sum_y [expr { $sum_y + $anchor * $y }]
      set weight [expr { $weight + $anchor }]
    }
    if { $weight > 0 } {
      dict set position $name [list [expr { round($sum_x / $weight) }] [expr { round($sum_y / $weight) }]]
    }
  }
}
# Grouped placement. Where the free runs near each target lie scattered,
# cells placed one by one end up far from each other and most new nets
# become long. With a window size in ECO_GROUP_WINDOW, the new cells go as
# one group into the nearest square window of that size whose filler sites
# hold ECO_GROUP_ROOM times their width; their targets keep the arrangement
# that the connections gave them, shrunk to fit the window.
if { $::env(ECO_GROUP_WINDOW) > 0 } {
  set window [expr { round($::env(ECO_GROUP_WINDOW) * $dbu) }]
  set tiles 8
  set tile [expr { $window / $tiles }]
  set free [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
      lassign [$inst getLocation] x y
      dict incr free "[expr { $x / $tile }] [expr { $y / $tile }]" [[$inst getMaster] getWidth]
    }
  }
  set needed 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $added {
    incr needed [[$inst getMaster] getWidth]
    lassign [dict get $position [$inst getName]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set group_x [expr { $sum_x / [llength $added] }]
  set group_y [expr { $sum_y / [llength $added] }]
  set die [$block getDieArea]
  set best ""
  for { set tx 0 } { ($tx + $tiles) * $tile <= [$die xMax] } { incr tx } {
    for { set ty 0 } { ($ty + $tiles) * $tile <= [$die yMax] } { incr ty } {
      set room 0
      for { set i 0 } { $i < $tiles } { incr i } {
        for { set j 0 } { $j < $tiles } { incr j } {
          set key "[expr { $tx + $i }] [expr { $ty + $j }]"
          if { [dict exists $free $key] } {
            incr room [dict get $free $key]
          }
        }
      }
      if { $room < $::env(ECO_GROUP_ROOM) * $needed } {
        continue
      }
      set x [expr { ($tx * $tile) + $window / 2 }]
      set y [expr { ($ty * $tile) + $window / 2 }]
      set distance [expr { abs($x - $group_x) + abs($y - $group_y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $x $y $room]
      }
    }
  }
  if { $best eq "" } {
    utl::error ECO 12 "no window of $::env(ECO_GROUP_WINDOW) um holds the new cells"
  }
  lassign $best distance window_x window_y room
  # the arrangement shrinks until the cells' mean distance from their centre
  # is a quarter of the window
  set spread 0.0
  foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    set spread [expr { $spread + abs($x - $group_x) + abs($y - $group_y) }]
  }
  set spread [expr { $spread / [llength $added] }]
  set scale [expr { min(1.0, $window / 4.0 / max($spread, 1.0)) }]
  foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    dict set position [$inst getName] [list [expr { round($window_x + ($x - $group_x) * $scale) }] \
      [expr { round($window_y + ($y - $group_y) * $scale) }]]
  }
  puts [format "eco: new cells grouped round (%.1f, %.1f) um, %.1f um from their mean target, scaled by %.2f;\
    free sites %.0f um for %.0f um of cells" [microns $window_x] [microns $window_y] [microns $distance] $scale \
    [microns $room] [microns $needed]]
}
proc place_at { inst point } {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  dict set ::position [$inst getName] $point
}
foreach inst $added {
  place_at $inst [dict get $position [$inst getName]]
}

# loads in groups of at most the fanout limit, nearest first
proc groups_of { iterms size { reach 0 } } {
  set groups {}
  set left $iterms
  while { [llength $left] > 0 } {
    lassign [pin_point [lindex $left 0]] seed_x seed_y
    set ranked [lsort -real -index 1 [lmap iterm $left {
      lassign [pin_point $iterm] x y
      list $iterm [expr { hypot($x - $seed_x, $y - $seed_y) }]
    }]]
    set count 0
    foreach pair $ranked {
      if { $count == $size || ($reach > 0 && $count > 0 && [lindex $pair 1] > $reach) } {
        break
      }
      incr count
    }
    lappend groups [lmap pair [lrange $ranked 0 [expr { $count - 1 }]] { lindex $pair 0 }]
    set left [lmap pair [lrange $ranked $count end] { lindex $pair 0 }]
  }
  return $groups
}

proc group_center { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { round($sum_x / [llength $iterms]) }] [expr { round($sum_y / [llength $iterms]) }]]
}

# a buffer for each group of loads, in levels until the net can take them
set buffer_count 0
proc buffer_loads { net loads master } {
  while { [llength [sinks $net]] - [llength $loads] + [llength $loads] > $::fanout_limit } {
    set kept [expr { [llength [sinks $net]] - [llength $loads] }]
    set groups [groups_of $loads $::fanout_limit]
    if { $kept + [llength $groups] <= $::fanout_limit || [llength $groups] < [llength $loads] } {
      set inputs {}
      foreach group $groups {
        set buffer [new_inst $master eco_doppler_buffer_$::buffer_count]
        set out [new_net eco_doppler_buffer_net_$::buffer_count]
        incr ::buffer_count
        [$buffer findITerm X] connect $out
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        place_at $buffer [group_center $group]
        touch $out
        lappend inputs [$buffer findITerm A]
      }
      set loads $inputs
    } else {
      # the net is full of its own loads: the nearest of them join the new ones
      set point [group_center $loads]
      set others {}
      foreach iterm [sinks $net] {
        if { $iterm ni $loads } {
          lappend others $iterm
        }
      }
      set ranked [lsort -real -index 1 [lmap iterm $others {
        lassign [pin_point $iterm] x y
        list $iterm [expr { hypot($x - [lindex $point 0], $y - [lindex $point 1]) }]
      }]]
      lappend loads [lindex $ranked 0 0]
    }
  }
}

# tie cells for held inputs, one for each group
set tie_count 0
foreach { value loads } $tie_loads {
  foreach group [groups_of $loads $fanout_limit] {
    set master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
    set tie [new_inst $master eco_doppler_tie_$tie_count]
    set net [new_net eco_doppler_tie_net_$tie_count]
    incr tie_count
    [$tie findITerm [expr { $value ? "L_HI" : "L_LO" }]] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    place_at $tie [group_center $group]
    touch $net
  }
}

# scan enable: a buffer for each group of new flops, fed from the top of the tree
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [lmap entry $eco_registers { [$block findInst [lindex $entry 0]] findITerm SCE }]
foreach iterm $enable_loads {
  $iterm connect $scan_enable
}
buffer_loads $scan_enable $enable_loads sg13g2_buf_4
touch $scan_enable

# Scan chains: the new flops join the chains so that they stay balanced,
# each chain taking its share where it passes nearest to the new flops.
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_header ""
while { [gets $chain_file line] >= 0 } {
  if { [string match "#*" $line] } {
    set chain_header $line
    continue
  }
  if { ![regexp {^(\d+) (?:\d+|-) (\S+) (\S+) (\S+)$} $line -> chain name clock kind] } {
    utl::error ECO 9 "can't read chain line: $line"
  }
  dict lappend chains $chain [list $name $clock $kind]
}
close $chain_file
set lengths [dict create]
set total 0
dict for { chain elements } $chains {
  set length [llength [lmap element $elements { expr { [lindex $element 2] eq "lockup" ? [continue] : 1 } }]]
  dict set lengths $chain $length
  incr total $length
}
incr total [llength $eco_registers]
set chain_count [dict size $chains]
set base_length [expr { $total / $chain_count }]
set longer [expr { $total % $chain_count }]
set shares [dict create]
set order [lsort -integer -index 1 [lmap chain [dict keys $chains] { list $chain [dict get $lengths $chain] }]]
set index 0
foreach pair $order {
  set chain [lindex $pair 0]
  set target [expr { $base_length + ($index < $longer ? 1 : 0) }]
  dict set shares $chain [expr { $target - [dict get $lengths $chain] }]
  incr index
}

set new_flops [lmap entry $eco_registers { $block findInst [lindex $entry 0] }]
set cluster [group_center [lmap inst $new_flops { $inst findITerm Q }]]
set splices [dict create]
dict for { chain elements } $chains {
  set best ""
  for { set position_in 0 } { $position_in + 1 < [llength $elements] } { incr position_in } {
    lassign [lindex $elements $position_in] name clock kind
    lassign [lindex $elements [expr { $position_in + 1 }]] next_name next_clock next_kind
    if { $kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk" } {
      continue
    }
    # synchronizers keep their own place in the chains
    if { [string match *sync* $name] || [string match *reset* $name] } {
      continue
    }
    lassign [center [$block findInst $name]] x y
    set distance [expr { hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $position_in $distance $x $y]
    }
  }
  dict set splices $chain $best
}
# the flops go to the chains by distance to their splice points
set unassigned $new_flops
set assigned [dict create]
foreach chain [dict keys $chains] {
  dict set assigned $chain {}
}
while { [llength $unassigned] > 0 } {
  set best ""
  foreach inst $unassigned {
    lassign [dict get $position [$inst getName]] x y
    foreach chain [dict keys $chains] {
      if { [llength [dict get $assigned $chain]] >= [dict get $shares $chain] } {
        continue
      }
      lassign [dict get $splices $chain] splice_position splice_distance sx sy
      set distance [expr { hypot($sx - $x, $sy - $y) }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $inst $chain $distance]
      }
    }
  }
  lassign $best inst chain distance
  dict lappend assigned $chain $inst
  set unassigned [lsearch -all -inline -not -exact $unassigned $inst]
}

# stitch each share from the splice point, nearest next
set chain_out [open $::env(ECO_CHAINS_OUT) w]
puts $chain_out $chain_header
dict for { chain elements } $chains {
  lassign [dict get $splices $chain] splice_position
  set group [dict get $assigned $chain]
  set previous_inst [$block findInst [lindex $elements $splice_position 0]]
  set next_inst [$block findInst [lindex $elements [expr { $splice_position + 1 }] 0]]
  set path {}
  set here [center $previous_inst]
  while { [llength $group] > 0 } {
    set ranked [lsort -real -index 1 [lmap inst $group {
      lassign [dict get $position [$inst getName]] x y
      list $inst [expr { hypot($x - [lindex $here 0], $y - [lindex $here 1]) }]
    }]]
    set inst [lindex $ranked 0 0]
    lappend path $inst
    set here [dict get $position [$inst getName]]
    set group [lsearch -all -inline -not -exact $group $inst]
  }
  set scan_net [[$next_inst findITerm SCD] getNet]
  [$next_inst findITerm SCD] disconnect
  touch $scan_net
  foreach inst $path {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    touch $scan_net
  }
  [$next_inst findITerm SCD] connect $scan_net
  set new_elements [concat [lrange $elements 0 $splice_position] \
    [lmap inst $path { list [$inst getName] clk flop }] \
    [lrange $elements [expr { $splice_position + 1 }] end]]
  set index 0
  foreach element $new_elements {
    if { [lindex $element 2] eq "lockup" } {
      puts $chain_out "$chain - [lindex $element 0] [lindex $element 1] [lindex $element 2]"
      continue
    }
    puts $chain_out "$chain $index [lindex $element 0] [lindex $element 1] [lindex $element 2]"
    incr index
  }
  puts "eco: chain $chain takes [llength $path] flops after [lindex $elements $splice_position 0]"
}
close $chain_out

# fanout of every net that the change touched
set old_nets_grown 0
dict for { name net } $touched {
  if { $net eq $scan_enable || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads [sinks $net]
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set added_loads {}
  foreach iterm $loads {
    if { ![dict exists $start_insts [[$iterm getInst] getName]] } {
      lappend added_loads $iterm
    }
  }
  buffer_loads $net $added_loads sg13g2_buf_2
  incr old_nets_grown
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched,\
  $old_nets_grown nets buffered for fanout"

global_connect

# Placement: each new cell, the widest first, takes the free run of
# filler sites nearest its target that is wide enough, so that only the
# fillers under it give way and no start cell moves.
set filler_masters $::env(FILL_CELLS)
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs {}
set by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $filler_masters } {
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr { $x + [[$inst getMaster] getWidth] }] [$inst getName]]
  }
}
dict for { y pieces } $by_row {
  set pieces [lsort -integer -index 0 $pieces]
  set run_start ""
  foreach piece $pieces {
    lassign $piece x1 x2 name
    if { $run_start ne "" && $x1 == $run_end } {
      set run_end $x2
      lappend run_names $name
      continue
    }
    if { $run_start ne "" } {
      lappend runs [list $y $run_start $run_end $run_names]
    }
    set run_start $x1
    set run_end $x2
    set run_names [list $name]
  }
  if { $run_start ne "" } {
    lappend runs [list $y $run_start $run_end $run_names]
  }
}
puts "eco: [llength $runs] runs of filler sites"

# Pin access. A new cell under existing wires on Metal1 or Metal2 makes the
# detailed router move those nets to reach its pins. With a weight in
# ECO_PIN_ACCESS (um of distance for each such wire shape or via over the
# cell), placement weighs the wires over a candidate site against its
# distance from the target. Only the wires within ECO_PIN_ACCESS_REACH um
# of the targets are read.
set access_weight [expr { $::env(ECO_PIN_ACCESS) * $dbu }]
set access_bin [expr { 5 * $dbu }]
set access_shapes [dict create]
if { $access_weight > 0 } {
  set reach [expr { $::env(ECO_PIN_ACCESS_REACH) * $dbu }]
  set area_x0 ""
  foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    if { $area_x0 eq "" } {
      lassign [list $x $y $x $y] area_x0 area_y0 area_x1 area_y1
    }
    set area_x0 [expr { min($area_x0, $x - $reach) }]
    set area_y0 [expr { min($area_y0, $y - $reach) }]
    set area_x1 [expr { max($area_x1, $x + $reach) }]
    set area_y1 [expr { max($area_y1, $y + $reach) }]
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shape_count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni {Metal1 Metal2} } {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if { $x1 < $area_x0 || $x0 > $area_x1 || $y1 < $area_y0 || $y0 > $area_y1 } {
        continue
      }
      incr shape_count
      for { set bx [expr { $x0 / $access_bin }] } { $bx <= $x1 / $access_bin } { incr bx } {
        for { set by [expr { $y0 / $access_bin }] } { $by <= $y1 / $access_bin } { incr by } {
          dict lappend access_shapes "$bx $by" [list $shape_count $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  puts "eco: $shape_count wire shapes on Metal1 and Metal2 near the targets weighed for pin access"
}
# wire shapes on Metal1 and Metal2 that overlap a box
proc access_cost { x0 y0 x1 y1 } {
  set seen [dict create]
  for { set bx [expr { $x0 / $::access_bin }] } { $bx <= $x1 / $::access_bin } { incr bx } {
    for { set by [expr { $y0 / $::access_bin }] } { $by <= $y1 / $::access_bin } { incr by } {
      if { ![dict exists $::access_shapes "$bx $by"] } {
        continue
      }
      foreach entry [dict get $::access_shapes "$bx $by"] {
        lassign $entry id sx0 sy0 sx1 sy1
        if { $sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1 } {
          dict set seen $id 1
        }
      }
    }
  }
  return [dict size $seen]
}

set distances {}
set taken {}
set legal [dict create]
set spans [dict create]
# The nearest runs, each at positions along it, scored by distance and the
# wires over the site
proc access_choice { inst width target_x target_y } {
  global runs site_width
  set row_height [[$inst getMaster] getHeight]
  set candidates {}
  set index 0
  foreach run $runs {
    lassign $run y x1 x2
    if { $x2 - $x1 >= $width } {
      set x [expr { min(max($target_x - $width / 2, $x1), $x2 - $width) }]
      set x [expr { $x1 + (($x - $x1) / $site_width) * $site_width }]
      lappend candidates [list $index [expr { abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }] $x]
    }
    incr index
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 39] {
    lassign $candidate index distance x
    lassign [lindex $runs $index] y x1 x2
    set sites [expr { ($x2 - $x1 - $width) / $site_width }]
    set steps [expr { min(16, $sites) }]
    set positions [list $x]
    for { set step 0 } { $step <= $steps && $steps > 0 } { incr step } {
      lappend positions [expr { $x1 + ($sites * $step / $steps) * $site_width }]
    }
    foreach position_x [lsort -unique -integer $positions] {
      set distance [expr { abs($position_x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
      set score [expr { $distance + $::access_weight * [access_cost $position_x $y [expr { $position_x + $width }] [expr { $y + $row_height }]] }]
      if { $best eq "" || $score < [lindex $best 3] } {
        set best [list $index $distance $position_x $score]
      }
    }
  }
  return [lrange $best 0 2]
}
proc place_in_runs { cells } {
  global runs rows site_width dbu position distances taken legal spans
  set ordered [lsort -integer -decreasing -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
  foreach pair $ordered {
    lassign $pair inst width
    lassign [dict get $position [$inst getName]] target_x target_y
    set best ""
    set index 0
    foreach run $runs {
      lassign $run y x1 x2
      if { $x2 - $x1 >= $width } {
        set row_height [[$inst getMaster] getHeight]
        set x [expr { min(max($target_x - $width / 2, $x1), $x2 - $width) }]
        set x [expr { $x1 + (($x - $x1) / $site_width) * $site_width }]
        set distance [expr { abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
        if { $best eq "" || $distance < [lindex $best 1] } {
          set best [list $index $distance $x]
        }
      }
      incr index
    }
    if { $best eq "" } {
      utl::error ECO 10 "no free run wide enough for [$inst getName]"
    }
    if { $::access_weight > 0 } {
      set best [access_choice $inst $width $target_x $target_y]
    }
    lassign $best index distance x
    lappend distances [list [$inst getName] [expr { $distance / double($dbu) }]]
    lassign [lindex $runs $index] y x1 x2 names
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set position [$inst getName] [center $inst]
    dict set legal [$inst getName] $width
    dict set spans [$inst getName] [list $y $x [expr { $x + $width }]]
    lappend taken [list $y $x [expr { $x + $width }]]
    set remaining {}
    if { $x - $x1 > 0 } {
      lappend remaining [list $y $x1 $x $names]
    }
    if { $x2 - $x - $width > 0 } {
      lappend remaining [list $y [expr { $x + $width }] $x2 $names]
    }
    set runs [lreplace $runs $index $index {*}$remaining]
  }
}
place_in_runs $added
set farthest [lindex [lsort -real -decreasing -index 1 $distances] 0]
set mean [expr { [tcl::mathop::+ {*}[lmap pair $distances { lindex $pair 1 }]] / [llength $distances] }]
puts [format "eco: new cells placed %.1f um from their targets on average, at most %.1f um (%s)" \
  $mean [lindex $farthest 1] [lindex $farthest 0]]

# Clocks: each register joins the gated clock net of its enable whose
# registers are nearest and that has room, so it stays behind the gate that
# synthesis chose. Registers beyond reach of every such net, and those whose
# nearest net is driven by one of the weakest buffers (which a register's
# wire would slow beyond the clock slew limit), get a strong clock buffer of
# their own, placed among the registers of the nearest net with room and fed
# from it, so that their long wire does not load that net. The registers of
# one buffer lie within a reach of each other, so that no group spans the
# bank between the two channels.
set clock_reach [expr { $::env(ECO_CLOCK_REACH) * $dbu }]
# a leaf net whose buffer is among the weakest takes no register of its own
# wire, only a clock buffer's input beside its registers
proc weak_clock { net } {
  set driver [driver_of $net]
  return [expr { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::env(ECO_WEAK_CLOCK_DRIVERS) }]
}
set far [dict create]
foreach entry $eco_registers {
  lassign $entry name master data reset q_name siblings
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set best ""
  set leaves [lsort -unique [lmap sibling $siblings { [[$block findInst $sibling] findITerm CLK] getNet }]]
  foreach net $leaves {
    set loads [sinks $net]
    if { [llength $loads] >= $::fanout_limit || [weak_clock $net] } {
      continue
    }
    set point [group_center $loads]
    set distance [expr { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  if { $best ne "" && [lindex $best 1] <= $clock_reach } {
    [$inst findITerm CLK] connect [lindex $best 0]
    touch [lindex $best 0]
  } else {
    dict lappend far [lmap net $leaves { $net getName }] [$inst findITerm CLK]
  }
}
set clock_buffers 0
dict for { leaf_names clock_pins } $far {
  foreach group [groups_of $clock_pins $fanout_limit [expr { $::env(ECO_CLOCK_GROUP) * $dbu }]] {
    lassign [group_center $group] x y
    set best ""
    foreach leaf_name $leaf_names {
      set leaf [$block findNet $leaf_name]
      set loads [sinks $leaf]
      if { [llength $loads] >= $fanout_limit } {
        continue
      }
      set point [group_center $loads]
      set distance [expr { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) }]
      # a weak leaf only where no other has room
      set rank [expr { $distance + ([weak_clock $leaf] ? 1e12 : 0) }]
      if { $best eq "" || $rank < [lindex $best 3] } {
        set best [list $leaf $distance $point $rank]
      }
    }
    if { $best eq "" } {
      utl::error ECO 11 "no gated clock net of [[lindex $group 0] getInst] has room for a buffer"
    }
    lassign $best leaf distance point rank
    set buffer [new_inst $::env(ECO_CLOCK_BUFFER) eco_doppler_clock_buffer_$clock_buffers]
    set net [new_net eco_doppler_clock_net_$clock_buffers]
    incr clock_buffers
    $net setSigType [$leaf getSigType]
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    dict set position [$buffer getName] $point
    place_in_runs [list $buffer]
    touch $net
    touch $leaf
  }
}
puts "eco: $clock_buffers clock buffers for registers beyond $::env(ECO_CLOCK_REACH) um of their gated nets"

# Long nets: where the data loads that the change added lie far from their
# driver, they move behind a strong buffer beside the driver, so a small new
# cell or a start register never drives the long wire itself.
set long_reach [expr { $::env(ECO_LONG_NET) * $dbu }]
set drivers_added 0
dict for { name net } [expr { $long_reach > 0 ? $touched : {} }] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || $net eq $scan_enable } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
    || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [center [$driver getInst]] dx dy
  set far_loads {}
  foreach iterm [sinks $net] {
    if { [dict exists $start_insts [[$iterm getInst] getName]] && [dict exists $start_insts [[$driver getInst] getName]] } {
      continue
    }
    # scan data, scan enable and held inputs do not count
    if { [[$iterm getMTerm] getName] in {SCD SCE RESET_B} } {
      continue
    }
    lassign [center [$iterm getInst]] x y
    if { abs($x - $dx) + abs($y - $dy) > $long_reach } {
      lappend far_loads $iterm
    }
  }
  if { [llength $far_loads] == 0 } {
    continue
  }
  set buffer [new_inst sg13g2_buf_4 eco_doppler_driver_$drivers_added]
  set out [new_net eco_doppler_driver_net_$drivers_added]
  incr drivers_added
  [$buffer findITerm X] connect $out
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  dict set position [$buffer getName] [list $dx $dy]
  place_in_runs [list $buffer]
  touch $out
}
puts "eco: $drivers_added strong buffers for loads beyond $::env(ECO_LONG_NET) um of their drivers"

# Repair of the added logic only: every start cell and every net that the
# change left alone is held, and so are the clock nets.
set held_before [dict create]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set held_before [$inst getName] 1
  }
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set nets_held_before [dict create]
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    dict set nets_held_before [$net getName] 1
  }
  if { ![dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    $net setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
  }
}
foreach entry $eco_registers {
  set clock_net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  $clock_net setDoNotTouch 1
}
$scan_enable setDoNotTouch 1
estimate_parasitics -placement
# Margins cover the estimate's distance from extracted wires. Hold repair
# may also buffer the data nets of start registers whose clock net the
# change loaded, though every start cell stays as it is.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_remap -skip_pin_swap
set clock_nets_touched [dict create]
dict for { name net } $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
    dict set clock_nets_touched $name 1
  }
}
foreach entry $eco_registers {
  set clock_net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  dict set clock_nets_touched [$clock_net getName] 1
}
set freed 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || ![dict exists $start_insts [$inst getName]] || [$clock getNet] eq "NULL"
    || ![dict exists $clock_nets_touched [[$clock getNet] getName]] } {
    continue
  }
  foreach pin {D SCD} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $nets_held_before [[$iterm getNet] getName]] } {
      [$iterm getNet] setDoNotTouch 0
      incr freed
    }
  }
}
puts "eco: $freed data nets of start registers on changed clock nets open to hold repair"
foreach entry $eco_registers {
  set clock_net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  $clock_net setDoNotTouch 1
}
$scan_enable setDoNotTouch 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $held_before [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $nets_held_before [$net getName]]
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] } {
    lappend added $inst
    if { ![dict exists $position [$inst getName]] } {
      dict set position [$inst getName] [center $inst]
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![dict exists $start_insts [[$iterm getInst] getName]] } {
      touch $net
      break
    }
  }
}
# cells that the repair added, and new cells that it resized, take runs anew
set repaired {}
foreach inst $added {
  set name [$inst getName]
  if { ![dict exists $legal $name] } {
    lappend repaired $inst
  } elseif { [dict get $legal $name] != [[$inst getMaster] getWidth] } {
    lassign [dict get $spans $name] y x1 x2
    set taken [lsearch -all -inline -not -exact $taken [list $y $x1 $x2]]
    lappend runs [list $y $x1 $x2 {}]
    dict unset legal $name
    lappend repaired $inst
  }
}
place_in_runs $repaired
puts "eco: [llength $added] cells after repair, [llength $repaired] of them from the repair"
write_db $::env(ECO_OUT)/eco_edit.odb


# fillers under the new cells give way, the gaps beside them are filled again
set given_way {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $filler_masters } {
    continue
  }
  lassign [$inst getLocation] x y
  set right [expr { $x + [[$inst getMaster] getWidth] }]
  foreach span $taken {
    lassign $span span_y span_x1 span_x2
    if { $y == $span_y && $right > $span_x1 && $x < $span_x2 } {
      lappend given_way [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
filler_placement -prefix ECO_FILL_ {sg13g2_fill_[12]}
global_connect
check_placement

# what the change took away or moved from the start layout
set accounted [dict create]
foreach name [concat $given_way $removed] {
  dict set accounted $name 1
}
dict for { name status } $start_insts {
  if { [$block findInst $name] eq "NULL" && ![dict exists $accounted $name] } {
    lappend removed $name
  }
}
set record [open $::env(ECO_OUT)/eco_changes.txt w]
foreach name $removed {
  puts $record "removed $name"
}
foreach name $given_way {
  puts $record "filler $name"
}
close $record
puts "eco: [llength $removed] start cells removed, [llength $given_way] fillers gave way"

# Routes: the global router updates the nets that the edits touched and
# takes off the detailed wires of those whose pins changed; the detailed
# router goes on from what is left.
set rerouted 0
dict for { name net } $touched {
  if { [$block findNet $name] ne "NULL" } {
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
# the untouched nets are routed first and give way last, so that the router
# moves the new wires round them rather than their wires round the new ones
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} } {
    lappend held_nets [$net getName]
  }
}
puts "eco: [llength $held_nets] untouched nets routed first"
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1 -first_nets $held_nets
check_antennas -report_file $::env(ECO_OUT)/eco_antennas.log
puts "eco: $rerouted nets touched and routed again"

# diodes that the router added push aside the fillers that they cover
set late {}
set placed_by_eco [dict create]
foreach cell $added {
  dict set placed_by_eco [$cell getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && ![dict exists $placed_by_eco [$inst getName]]
    && [[$inst getMaster] getName] ni $filler_masters } {
    lappend late [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $filler_masters } {
    continue
  }
  set box [$inst getBBox]
  foreach other $late {
    if { [$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax] } {
      puts "eco: filler [$inst getName] gives way to a cell of the router"
      set record [open $::env(ECO_OUT)/eco_changes.txt a]
      puts $record "filler [$inst getName]"
      close $record
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $late] cells added by the router"
filler_placement -prefix ECO_ROUTE_FILL_ {sg13g2_fill_[12]}

# start cells stay locked through routing, so that the router's diodes push none aside
dict for { name status } $statuses {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
global_connect
check_placement

write_db $::env(ECO_OUT)/5_route.odb
