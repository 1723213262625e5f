# the flow sources this file inside a procedure; the procedures it defines
# are global
#
# pin_buffer_site BTERM MASTER: the lower left corner, in database units, of
# a cell of MASTER centred on the port's pin and kept inside the core
proc pin_buffer_site { bterm master } {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr { min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height) }]
  return [list $x $y]
}

# pin_buffer BTERM MASTER NAME SIGTYPE: a kept buffer of MASTER beside the
# port's pin, in front of every cell on the port's net. The buffer is
# NAME_buf and drives the new net NAME of SIGTYPE. A kept load is let go for
# its move to the new net and kept again.
proc pin_buffer { bterm master_name name sig_type } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buf]
  set inner [odb::dbNet_create $block $name]
  if { $sig_type ne "SIGNAL" } {
    $inner setSigType $sig_type
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set load_kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $load setDoNotTouch $load_kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation {*}[pin_buffer_site $bterm [$buffer getMaster]]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}
