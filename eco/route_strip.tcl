source [file join [file dirname [info script]] .. flow route_guard.tcl]

# The strip beside the chirp tables holds no row, so no cell pin or rail
# takes its Metal2 and Metal3 tracks. Global routing gets them at the
# adjustment of the upper layers, since the Doppler wires pass there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(^|[./])u_chirp1[./]} [$inst getName]] } {
    set table [$inst getBBox]
  }
}
set halo [expr { round($::env(CSC_MACRO_HALO) * $dbu) }]
set strip [list [expr { double([$table xMax]) / $dbu }] [expr { double([[$block getCoreArea] yMin]) / $dbu }] \
  [expr { double([[$block getDieArea] xMax]) / $dbu }] [expr { double([$table yMax] + $halo) / $dbu }]]
foreach layer {Metal2 Metal3} {
  set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.15
}
puts "route strip: Metal2 and Metal3 at 0.15 over [join $strip {, }] um"
