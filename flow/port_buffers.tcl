# Every input port reaches its logic through buffers, one beside the pin. The
# repair ahead of legalization can take that buffer apart on a bounded path
# (the core reset), so the buffer is put back before the tree is timed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net in {"" NULL} || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [$net getSigType] ne "SIGNAL" || [llength $loads] == 0 } {
    continue
  }
  # a port that feeds a kept tree, such as the scan enable's, stays as it is
  set logic 0
  set kept 0
  foreach iterm $loads {
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      incr logic
    }
    if { [[$iterm getInst] isDoNotTouch] } {
      incr kept
    }
  }
  if { $logic == 0 || $kept > 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [$bterm getName]_port_buf]
  set inner [odb::dbNet_create $block [$bterm getName]_port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend buffered [$bterm getName]
}
if { [llength $buffered] > 0 } {
  global_connect
  detailed_placement
}
puts "port buffers: a buffer again at [join $buffered {, }]"
