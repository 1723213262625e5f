# Held wiring. The detailed router moves neighbours to reach new pins, and
# on a routed block those moves spread until routing diverges. The ECO
# scripts therefore route only their own nets and hold every other signal
# wire: near the routed nets its shapes become routing obstructions, the
# wire is detached from its net and the net is marked special, which both
# routers leave alone. release_wiring gives the wires back and removes the
# obstructions.

# routed: names of the nets to route; margin: dbu round the box of each
# such net's pins in which the other wires become obstructions, or -1 for
# the whole block. The global router sends a net through any area where it
# sees no obstruction, so a margin that the routes outgrow lets them cross
# held wires unseen.
proc hold_wiring { routed margin } {
  set block [ord::get_db_block]
  set bin [expr { 10 * [$block getDefUnits] }]
  set ::hold_bin $bin
  set ::hold_bins [dict create]
  set ::hold_routed [dict create]
  set ::hold_everywhere [expr { $margin < 0 }]
  foreach name $routed {
    dict set ::hold_routed $name 1
    if { $::hold_everywhere } {
      continue
    }
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    for { set bx [expr { ($x0 - $margin) / $bin }] } { $bx <= ($x1 + $margin) / $bin } { incr bx } {
      for { set by [expr { ($y0 - $margin) / $bin }] } { $by <= ($y1 + $margin) / $bin } { incr by } {
        dict set ::hold_bins "$bx $by" 1
      }
    }
  }

  set ::hold_obstructions {}
  set ::held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $::hold_routed [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach box [net_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if { [near_routed $x0 $y0 $x1 $y1] } {
        lappend ::hold_obstructions [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $wire detach
    }
    $net setSpecial
    lappend ::held [list $net $wire]
  }

  return [list [llength $::held] [llength $::hold_obstructions]]
}

proc near_routed { x0 y0 x1 y1 } {
  if { $::hold_everywhere } {
    return 1
  }
  for { set bx [expr { $x0 / $::hold_bin }] } { $bx <= $x1 / $::hold_bin } { incr bx } {
    for { set by [expr { $y0 / $::hold_bin }] } { $by <= $y1 / $::hold_bin } { incr by } {
      if { [dict exists $::hold_bins "$bx $by"] } {
        return 1
      }
    }
  }
  return 0
}

proc release_wiring { } {
  foreach obstruction $::hold_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $::held {
    lassign $entry net wire
    $net clearSpecial
    if { $wire ne "NULL" } {
      $wire attach $net
    }
  }
}

# The obstructions take most of Metal2 and Metal3 near the routed nets from
# the global router, which then gives them guides on Metal1, and the
# detailed router draws them through the cells and along the rails. The
# held routes therefore start at Metal2.
proc route_held { top_layer drc_report } {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal Metal2-$top_layer
  global_route -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}

# Shapes of the routed nets that touch a shape of another net on the same
# layer. The detailed router checks the routed nets against the obstructions
# only, so a routed net that leaves the held area can cross a held wire
# unseen.
proc held_shorts { routed } {
  set block [ord::get_db_block]
  set bin [expr { 5 * [$block getDefUnits] }]
  set routed_names [dict create]
  set bins [dict create]
  foreach name $routed {
    dict set routed_names $name 1
    foreach box [net_boxes [$block findNet $name]] {
      lassign $box layer x0 y0 x1 y1
      for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
          dict lappend bins "$layer $bx $by" [list $name $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set shorts {}
  foreach net [$block getNets] {
    if { [dict exists $routed_names [$net getName]] || [$net isSpecial] } {
      continue
    }
    foreach box [net_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $bins "$layer $bx $by"] } {
            continue
          }
          foreach other [dict get $bins "$layer $bx $by"] {
            lassign $other name ox0 oy0 ox1 oy1
            if { $ox0 <= $x1 && $ox1 >= $x0 && $oy0 <= $y1 && $oy1 >= $y0 } {
              lappend shorts [list $name [$net getName] $layer $x0 $y0]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $shorts]
}

# the layer boxes of a net's wire, a via giving one for each of its layers
proc net_boxes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set boxes {}
  $iterator begin $wire
  while { [$iterator next $shape] } {
    lappend boxes {*}[shape_boxes $shape]
  }
  return $boxes
}

# layer boxes of a wire shape, a via giving one for each of its layers
proc shape_boxes { shape } {
  if { ![$shape isVia] } {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if { $via eq "NULL" } {
    set via [$shape getVia]
  }
  set boxes [$via getBoxes]
  set dx [expr { [$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] }]
  set dy [expr { [$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] }]
  return [lmap box $boxes { list [[$box getTechLayer] getName] [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
    [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }] }]
}

# Routes the nets with every other wire held, then mends the crossings
# that are left (mend_crossings). tag names the ECO in the log; the
# router's reports are PREFIX_1.rpt and PREFIX_mend_N.rpt.
proc route_rounds { tag routed margin top_layer prefix } {
  lassign [hold_wiring $routed $margin] held_count obstruction_count
  puts "$tag: round 1 routes [llength $routed] nets, $held_count held, $obstruction_count obstructions"
  route_held $top_layer ${prefix}_1.rpt
  release_wiring
  set shorts [held_shorts $routed]
  puts "$tag: round 1 leaves [llength $shorts] shapes on other nets"
  return [mend_crossings $tag $routed $shorts $margin $top_layer $prefix 3]
}

# A routed net that ends on a held wire reached one of its pins through
# that wire: the router's pin access does not weigh an obstruction over a
# pin. Routing the net again from the same pins ended the same way, and
# moving its cell made longer routes that crossed more wires. So the held
# wire moves instead: each crossed net loses its wire and is routed again
# with every other wire held round its own pins, the earlier routes
# included. Returns the names of the nets moved; stops with ECO-0022 when
# crossings are left after ROUNDS rounds or a round leaves more than it
# found (a crossed net's new route that leaves its held area crosses more
# wires, and the rounds then diverge).
proc mend_crossings { tag routed shorts margin top_layer prefix rounds } {
  set block [ord::get_db_block]
  set moved {}
  set groups [list $routed]
  set found [llength $shorts]
  for { set round 1 } { [llength $shorts] > 0 } { incr round } {
    if { $round > $rounds } {
      utl::error ECO 22 "routes still cross other wires: [lrange $shorts 0 9]"
    }
    set crossed [lsort -unique [lmap short $shorts { lindex $short 1 }]]
    puts "$tag: mend $round routes the crossed nets again: $crossed"
    foreach name $crossed {
      set net [$block findNet $name]
      set touch [$net isDoNotTouch]
      $net setDoNotTouch 0
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $net setDoNotTouch $touch
    }
    lassign [hold_wiring $crossed $margin] held_count obstruction_count
    puts "$tag: mend $round routes [llength $crossed] nets, $held_count held, $obstruction_count obstructions"
    route_held $top_layer ${prefix}_mend_$round.rpt
    release_wiring
    set moved [lsort -unique [concat $moved $crossed]]
    lappend groups $crossed
    # each group of nets routed together against every other wire
    set shorts {}
    foreach group $groups {
      lappend shorts {*}[held_shorts $group]
    }
    set shorts [lsort -unique $shorts]
    puts "$tag: mend $round leaves [llength $shorts] shapes on other nets"
    if { [llength $shorts] > $found } {
      utl::error ECO 22 "the mend diverges: [lrange $shorts 0 9]"
    }
    set found [llength $shorts]
  }
  return $moved
}
