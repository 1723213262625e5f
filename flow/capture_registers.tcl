set block [ord::get_db_block]

# The registers that a macro's outputs feed stand in the first row beside
# its pin edge, each under or over its own pin, and the legalizer spreads
# them from there. Global placement alone left them tens of microns away,
# where the read data needed buffers, and the 512x64 read leaves under a
# nanosecond at 8 ns for the wire.
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo [expr { round($::env(CSC_MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] || [[$load getMTerm] getName] ne "D" } {
        continue
      }
      set register [$load getInst]
      set master [$register getMaster]
      if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
        set y [expr { [$box yMin] - $halo - [$master getHeight] }]
      } else {
        set y [expr { [$box yMax] + $halo }]
      }
      $register setLocation [expr { $pin_x - [$master getWidth] / 2 }] $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "capture registers: $moved moved beside their macro pins"
