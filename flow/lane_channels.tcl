# The crowded lane field leaves a few lane cells west of the east mouths of
# the column channels, which hold no lane logic, and legalization and its
# improvement pass can push more in from the rows beside them. After detailed
# placement each such cell moves 10 um east of its channel's mouth and the
# placement is legalized again, for up to five rounds, until none is left.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channels {}
foreach {lower upper} {u_hit u_map0 u_map0 u_map1 u_map2 u_map3} {
  set below [[$block findInst u_trackmap.$lower.u_macro] getBBox]
  set above [[$block findInst u_trackmap.$upper.u_macro] getBBox]
  set mouth [expr { [$below xMax] - ([$above yMin] - [$below yMax]) }]
  lappend channels [list $lower/$upper [$below xMin] $mouth [$below yMax] [$above yMin]]
}
for { set round 1 } { $round <= 5 } { incr round } {
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match "*g_lane*" [$inst getName]] || [$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach channel $channels {
      lassign $channel name west mouth south north
      if { $x > $west && $x < $mouth && $y > $south && $y < $north } {
        $inst setLocation [expr { $mouth + 10 * $dbu }] [$box yMin]
        incr moved
      }
    }
  }
  puts "place repair: round $round, $moved lane cells moved out of the column channels"
  if { $moved == 0 } {
    break
  }
  detailed_placement
}
