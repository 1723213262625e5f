# the flow sources this file inside a procedure
#
# Each port's buffer stands beside its pin. Port buffering puts a buffer on
# every input and output that has no other cell, and global placement pulls
# it to the logic, up to 1.15 mm from its pin on the base, so the pin drove
# a long net that the hand-off's timing model, whose pins carry their load
# lumped, reads tens of picoseconds apart from the block. Beside its pin the
# buffer leaves the port a short net, and the long wire lies behind it,
# inside the block. Legalization and repair follow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set farthest 0
set farthest_name ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch] } {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height) }]
  set box [$inst getBBox]
  set distance [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_name [$bterm getName]
  }
  $inst setLocation $x $y
  incr moved
}
puts [format "port buffers: %d moved beside their pins, the farthest %s from %.1f um" \
  $moved $farthest_name [expr { double($farthest) / $dbu }]]
