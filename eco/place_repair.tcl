# The placement stage does not pass the pin-swap setting on, and the repair
# would otherwise rebuild logic cones, which the frozen netlist does not allow.
set ::env(SKIP_PIN_SWAP) 1
source [file join [file dirname [info script]] .. flow place_repair.tcl]

# The narrowed lane field pushed a few lane cells west of the east mouths of
# the column channels, which hold no lane logic. Each such cell moves east to
# 10 um past its channel's mouth, so that detailed placement, which may shift
# it by a few sites, keeps it out of the channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach {lower upper} {u_hit u_map0 u_map0 u_map1 u_map2 u_map3} {
  set below [[$block findInst u_trackmap.$lower.u_macro] getBBox]
  set above [[$block findInst u_trackmap.$upper.u_macro] getBBox]
  set west [$below xMin]
  set east [$below xMax]
  set south [$below yMax]
  set north [$above yMin]
  set mouth [expr { $east - ($north - $south) }]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match "*g_lane*" [$inst getName]] || [$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x > $west && $x < $mouth && $y > $south && $y < $north } {
      $inst setLocation [expr { $mouth + 10 * $dbu }] [$box yMin]
      incr moved
    }
  }
  puts [format "place repair: %d lane cells moved to the mouth of %s/%s at x %.2f um" \
    $moved $lower $upper [expr { double($mouth) / $dbu }]]
}
