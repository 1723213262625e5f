# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite CoreSite] ne "NULL" } {
    set row_height [expr { double([[$lib findSite CoreSite] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  }
}

# core grid, the topmetal1 straps are the block pins
set strap_pitch 151.2
set strap_width 2.2
set ground_offset 18.0
set power_offset [expr { $ground_offset + 0.5 * $strap_pitch }]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $ground_offset -spacing [expr { 0.5 * $strap_pitch - $strap_width }] -starts_with GROUND \
  -extend_to_boundary

# A rail is fed only where a strap of its net crosses it. Where the first or
# last strap of a net stands more than half a pitch from the core edge, the
# rails beyond it hang from one side, so the net gets one more strap 6 um
# inside that edge.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr { double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
set edge_inset 6.0
foreach {net offset} [list VSS $ground_offset VDD $power_offset] {
  set last [expr { $offset + floor(($core_width - $offset - $strap_width) / $strap_pitch) * $strap_pitch }]
  set extra {}
  if { $offset > 0.5 * $strap_pitch } {
    lappend extra $edge_inset
  }
  if { $core_width - $last - $strap_width > 0.5 * $strap_pitch } {
    lappend extra [expr { $core_width - $edge_inset - $strap_width }]
  }
  foreach x $extra {
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -nets $net -offset $x \
      -pitch $core_width -number_of_straps 1 -extend_to_boundary
  }
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps lie midway between two rails and are 1.2 um wide at most,
# else they block the via stacks from the rails to topmetal1.
set band_width 1.2
add_pdn_stripe -grid core_grid -layer Metal5 -width $band_width -pitch [expr { 28 * $row_height }] \
  -offset [expr { 6.5 * $row_height - 0.5 * $band_width }] -spacing [expr { 13 * $row_height - $band_width }]
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Metal5 across the sram supply pins on metal4. The offset keeps every strap
# clear of the ends of the VDD! and VDDARRAY! pins in both orientations.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 16.8 -offset 7.0 -spacing 6.4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
