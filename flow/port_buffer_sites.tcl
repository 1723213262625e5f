# the flow sources this file inside a procedure, after global placement and
# again after the timing repair of the clock tree stage
#
# Each port's buffer stands beside its pin. Port buffering puts a buffer on
# every input and output that has no other cell, and global placement pulls
# it to the logic, up to 1.15 mm from its pin on the base, so the pin drove
# a long net that the hand-off's timing model, whose pins carry their load
# lumped, reads tens of picoseconds apart from the block. Beside its pin the
# buffer leaves the port a short net, and the long wire lies behind it,
# inside the block. Kept buffers move too: the narrow revision places the
# base's netlist anew, and global placement pulls them as it pulls any
# other. The timing repair of the clock tree stage moves cells
# off the supply rails that sag most, port buffers among them (up to 270 um
# on the base), so the step runs again after it. Legalization follows.
#
# Port buffering leaves out the inputs under case analysis: the test mode,
# and the scan enable, which drives the unit clock gates and the kept
# buffers of its tree, over 1.6 mm from its pin on the base. Each input
# with no buffer of its own gets a kept one beside its pin, in front of all
# its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pin_buffer.tcl]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set farthest 0
set farthest_name ""
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set buffered [expr { [llength $iterms] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]] }]

  # an input with no buffer of its own: a kept one beside the pin
  if { !$buffered && [$bterm getIoType] eq "INPUT" } {
    set name [$bterm getName]_port
    while { [$block findInst ${name}_buf] ne "NULL" || [$block findNet $name] ne "NULL" } {
      append name _site
    }
    pin_buffer $bterm sg13g2_buf_4 $name SIGNAL
    lappend kept [$bterm getName]
    continue
  }
  if { !$buffered || [$inst isFixed] } {
    continue
  }
  set site [pin_buffer_site $bterm [$inst getMaster]]
  set box [$inst getBBox]
  set distance [expr { abs([$box xMin] - [lindex $site 0]) + abs([$box yMin] - [lindex $site 1]) }]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_name [$bterm getName]
  }
  $inst setLocation {*}$site
  incr moved
}
if { [llength $kept] > 0 } {
  global_connect
}
puts [format "port buffers: %d moved beside their pins, the farthest %s from %.1f um; a kept buffer at %s" \
  $moved $farthest_name [expr { double($farthest) / $dbu }] [expr { [llength $kept] ? [join $kept {, }] : "no port" }]]
