read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ECO_ROUTE: held, only the touched nets are routed, every other wire held
# (eco/hold.tcl); free, the global routes of the start layout are kept up
# to date through the edits and the detailed router may move neighbours
set free_route [expr { $::env(ECO_ROUTE) eq "free" }]

# ECO_LAYER_ADJUST: layer and global-route adjustment pairs set after the
# flow's own, so that the new nets' long runs take the upper layers, which
# the start layout uses least, and reach Metal2 and Metal3 only at their pins
proc eco_layer_adjustments { } {
  source $::env(FASTROUTE_TCL)
  foreach { layer adjustment } $::env(ECO_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
proc route_held { top_layer drc_report } {
  eco_layer_adjustments
  set_routing_layers -signal Metal2-$top_layer
  global_route -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}
if { $free_route } {
  eco_layer_adjustments
  global_route -start_incremental -allow_congestion
}

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

# start state
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# patch lines, comments and blank lines dropped; a cell's comment
# "near NAME" names the existing cell whose spare it takes
set lines {}
set near [dict create]
set patch [open $::env(ECO_PATCH)]
while { [gets $patch line] >= 0 } {
  if { [regexp {^\s*cell\s+\S+\s+(\S+).*#\s*near\s+(\S+)} $line - name reference] } {
    dict set near $name $reference
  }
  set line [string trim [regsub {#.*} $line ""]]
  if { $line ne "" } {
    lappend lines $line
  }
}
close $patch

# a net that the patch drives from a new cell's output may be new, such as
# a new register's output, which carries the register's name
set outputs [dict create]
foreach line $lines {
  if { [lindex $line 0] eq "cell" } {
    foreach word [lrange $line 3 end] {
      lassign [split $word =] pin net_name
      if { $pin in {Q Y X} } {
        dict set outputs $net_name 1
      }
    }
  }
}

set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}
proc net_named { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    if { ![string match eco_metal_* $name] && ![dict exists $::outputs $name] } {
      utl::error ECO 30 "patch names net $name, which the layout lacks"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}
proc iterm_named { reference } {
  set cut [string last / $reference]
  set inst [$::block findInst [string range $reference 0 [expr { $cut - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error ECO 31 "patch names cell of $reference, which the layout lacks"
  }
  set iterm [$inst findITerm [string range $reference [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error ECO 32 "patch names pin $reference, which the layout lacks"
  }
  return $iterm
}
# spares and their tie nets are don't-touch, which also bars a change of
# their connections, so the mark is lifted for the edit and set again after
set held_marks {}
proc lift_mark { object } {
  if { $object ne "NULL" && [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held_marks $object
  }
}
proc reconnect { iterm net } {
  set old [$iterm getNet]
  lift_mark [$iterm getInst]
  lift_mark $old
  lift_mark $net
  if { $old ne "NULL" } {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Spares: each cell of the patch takes the unused spare of its master
# nearest the existing cells that its nets reach. A spare is unused while
# every input is on a tie net of its cluster.
proc unused { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![string match spare_*_tie* [[$iterm getNet] getName]] } {
      return 0
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}
proc target_of { connections } {
  set xs {}
  set ys {}
  foreach { pin name } $connections {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [string match spare_* [[$iterm getInst] getName]] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { $xs eq "" } {
    return ""
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

set used {}
set deferred {}
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - master_name name
      set connections {}
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin net_name
        lappend connections $pin $net_name
      }
      lappend deferred [list $master_name $name $connections]
    }
    move {
      lassign $words - reference net_name
      reconnect [iterm_named $reference] [net_named $net_name]
    }
    tie {
      lassign $words - reference level
      lappend deferred [list tie $reference $level]
    }
    scan {
      lassign $words - name - after
      lappend deferred [list scan $name $after]
    }
    default {
      utl::error ECO 33 "patch line not understood: $line"
    }
  }
}

# cells in the patch's order, each taking the unused spare of its master
# nearest the cell that its comment names, or else nearest the cells that
# its nets reach
set cells [lsearch -all -inline -not -regexp -index 0 $deferred {^(tie|scan)$}]
foreach entry $cells {
  lassign $entry master_name name connections
  if { [dict exists $near $name] } {
    set reference [$block findInst [dict get $near $name]]
    if { $reference eq "NULL" } {
      utl::error ECO 34 "cell $name of the patch names [dict get $near $name], which the layout lacks"
    }
    set target [$reference getLocation]
  } else {
    set target [target_of $connections]
  }
  if { $target eq "" } {
    utl::error ECO 34 "cell $name of the patch reaches no placed cell"
  }
  lassign $target target_x target_y
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name || ![unused $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $inst $distance]
    }
  }
  if { $best eq "" } {
    utl::error ECO 35 "no unused $master_name for $name"
  }
  lassign $best inst distance
  puts [format "metal: %s takes %s, %.1f um from its target" $name [$inst getName] [microns $distance]]
  lappend used [list $name [$inst getName] [microns $distance]]
  foreach { pin net_name } $connections {
    reconnect [$inst findITerm $pin] [net_named $net_name]
  }
  # inputs that the patch leaves out stay tied
}

# Ties: an existing input that the patch ties takes the tie net of its
# level in the nearest cluster that has room under the fanout limit.
foreach entry [lsearch -all -inline -index 0 $deferred tie] {
  lassign $entry - reference level
  set iterm [iterm_named $reference]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach net [$block getNets] {
    if { ![string match "spare_*_tie${level}*" [$net getName]] || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] tx ty
    set distance [expr { abs($tx - $x) + abs($ty - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  reconnect $iterm [lindex $best 0]
  puts [format "metal: %s tied to %d by %s, %.1f um away" $reference $level [[lindex $best 0] getName] [microns [lindex $best 1]]]
}

# the chain list with each new flop after the element that it follows
set spare_of [dict create]
foreach entry $used {
  dict set spare_of [lindex $entry 0] [lindex $entry 1]
}
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
# names in the list escape brackets, as in DEF
foreach entry [lsearch -all -inline -index 0 $deferred scan] {
  lassign $entry - name after
  set index -1
  set line_number 0
  foreach line $chain_lines {
    if { [string map {\\\[ \[ \\\] \]} [lindex [split $line " "] 2]] eq $after } {
      set index $line_number
    }
    incr line_number
  }
  if { $index < 0 } {
    utl::error ECO 39 "chain element $after not found"
  }
  lassign [split [lindex $chain_lines $index] " "] chain position - clock
  set spare [string map {\[ \\\[ \] \\\]} [dict get $spare_of $name]]
  set chain_lines [linsert $chain_lines [expr { $index + 1 }] "$chain [expr { $position + 1 }] $spare $clock flop"]
  for { set later [expr { $index + 2 }] } { $later < [llength $chain_lines] } { incr later } {
    set fields [split [lindex $chain_lines $later] " "]
    if { [lindex $fields 0] ne $chain } {
      break
    }
    lset fields 1 [expr { [lindex $fields 1] + 1 }]
    lset chain_lines $later [join $fields " "]
  }
}
set chains_out [open $::env(ECO_CHAINS_OUT) w]
puts $chains_out [join $chain_lines "\n"]
close $chains_out

# Every touched net keeps its wire: the router goes on from it, joins the
# new pins and takes off what no longer serves, so a net that gains a load
# gets a branch instead of a new route through the register area (the
# whole-net routes of runs/metal_1.rst shorted each other there). A net
# left with under two pins, such as a tie net whose every load the patch
# took, loses its wire: held, that wire would lie over the pins that the
# patch reconnects.
set routed {}
set cleared {}
dict for { name net } $touched {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $name
    }
    continue
  }
  lappend routed $name
}
puts "metal: [llength $cleared] nets without a load lose their wire: $cleared"
puts "metal: [llength $used] spares used, [llength $routed] nets routed again"
if { [llength $used] > $::env(ECO_MAX_SPARES) } {
  utl::error ECO 40 "[llength $used] spares used, more than the goal of $::env(ECO_MAX_SPARES)"
}
set record [open $::env(ECO_OUT)/metal_changes.txt w]
foreach entry $used {
  puts $record "spare [join $entry]"
}
foreach name $routed {
  puts $record "net $name"
}
foreach name $cleared {
  puts $record "cleared $name"
}
close $record

# ECO_NET_LAYERS: routing layers of the nets that the patch reaches, tie
# nets aside, so that their new runs keep off Metal2 and Metal3 of the
# register area but at their pins
if { $::env(ECO_NET_LAYERS) ne "" } {
  set layered [lsearch -all -inline -not $routed spare_*_tie*]
  puts "metal: [llength $layered] nets on $::env(ECO_NET_LAYERS)"
  set_net_routing -layers $::env(ECO_NET_LAYERS) $layered
}

if { $free_route } {
  # the untouched nets are routed first and give way last
  global_route -end_incremental -allow_congestion
  set first_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend first_nets [$net getName]
    }
  }
  detailed_route -output_drc $::env(ECO_OUT)/metal_route_drc.rpt -verbose 1 -first_nets $first_nets
} else {
  # held routes stay on ECO_TOP_LAYER and below, every other wire of the
  # block held
  route_rounds metal $routed -1 $::env(ECO_TOP_LAYER) $::env(ECO_OUT)/metal_route_drc
}
check_antennas -report_file $::env(ECO_OUT)/metal_antennas.log

# the router's own count includes held wires against their pins, so the
# released layout is checked again as a whole; a violation left stops here
detailed_route -check_only -output_drc $::env(ECO_OUT)/metal_check_drc.rpt -verbose 0
set report [open $::env(ECO_OUT)/metal_check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "metal: $violations router violations in the released layout"
if { $violations > 0 } {
  write_db $::env(ECO_OUT)/metal_failed.odb
  utl::error ECO 41 "$violations router violations left, see metal_check_drc.rpt"
}

# no cell may have moved, changed or gone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_insts $name] } {
    utl::error ECO 36 "cell $name is new"
  }
  if { [list [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne [dict get $start_insts $name] } {
    utl::error ECO 37 "cell $name moved or changed"
  }
}
if { [llength [$block getInsts]] != [dict size $start_insts] } {
  utl::error ECO 38 "cells were removed"
}
foreach object $held_marks {
  $object setDoNotTouch 1
}
write_db $::env(ECO_OUT)/5_route.odb
