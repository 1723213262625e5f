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
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 18.0 -spacing 73.4 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps lie midway between two rails and are 1.2 um wide at most,
# else they block the via stacks from the rails to topmetal1.
set strap_width 1.2
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch [expr { 28 * $row_height }] \
  -offset [expr { 6.5 * $row_height - 0.5 * $strap_width }] -spacing [expr { 13 * $row_height - $strap_width }]
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Metal5 across the sram supply pins on metal4. The offset keeps every strap
# clear of the ends of the VDD! and VDDARRAY! pins in both orientations.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 16.8 -offset 7.0 -spacing 6.4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
