foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BASE_LAYOUT)
set block [ord::get_db_block]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc units { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite CoreSite] ne "NULL" } {
    set site [$lib findSite CoreSite]
  }
}

# strip width from the base's free area
set die [$block getDieArea]
set core [$block getCoreArea]
set core_height [microns [$core dy]]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    lappend macros $inst
  }
}
set free_area [expr { [microns [$core dx]] * $core_height - $macro_area }]
set strip [expr { round(100.0 * $::env(CSC_EAST_STRIP_SHARE) * $free_area / $core_height) / 100.0 }]
set die_right [expr { [microns [$die xMax]] - $strip }]
set core_right [expr { [microns [$core xMax]] - $strip }]
puts [format "outline: base free area %.0f um2, strip %.2f um, die %.2f x %.2f um" \
  $free_area $strip $die_right [microns [$die yMax]]]

# Placement buffers the nets anew. The base's scan chains stay, with their
# lockup latches and the kept scan enable tree.
remove_buffers
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus NONE
  }
}

# die, core, rows and tracks
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan -site [$site getName] \
  -die_area [list [microns [$die xMin]] [microns [$die yMin]] $die_right [microns [$die yMax]]] \
  -core_area [list [microns [$core xMin]] [microns [$core yMin]] $core_right [microns [$core yMax]]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)
set halo $::env(CSC_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# macros by role
foreach inst $macros {
  foreach role {u_hit u_map0 u_map1 u_map2 u_map3 u_recip u_chirp0 u_chirp1} {
    if { [regexp "(^|\[./\])${role}\[./\]" [$inst getName]] } {
      set macro($role) $inst
    }
  }
}
if { [array size macro] != 8 } {
  utl::error FLW 751 "found [array size macro] of the eight macros"
}

# Row pieces beside the chirp tables would reach the rest of the block only
# around the tables, and their rails would cross no VSS strap, so they go.
set table [$macro(u_chirp1) getBBox]
set strip_left [microns [$table xMax]]
set strip_top [expr { [microns [$table yMax]] + $halo }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [microns [$box xMin]] >= $strip_left && [microns [$box yMin]] < $strip_top - 1e-3 } {
    odb::dbRow_destroy $row
    incr removed
  }
}

# supply grid, built again by the base's script
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
source $::env(PDN_TCL)
pdngen

# channel blockages on the base's rule
proc channel_blockage { x1 y1 x2 y2 density } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [units $x1] [units $y1] [units $x2] [units $y2]]
  $blockage setMaxDensity $density
}

# The chirp channel is left open: with the strip east of the tables gone,
# the Doppler output stage and the table logic have to fit there and under
# u_chirp0, or they spread above the tables and cross beside them.
foreach {below above} {u_hit u_map0 u_map0 u_map1 u_map2 u_map3} {
  set lower [$macro($below) getBBox]
  set left [microns [$lower xMin]]
  set right [microns [$lower xMax]]
  set bottom [expr { [microns [$lower yMax]] + $halo }]
  set top [expr { [microns [[$macro($above) getBBox] yMin]] - $halo }]
  set mouth [expr { $right - ($top - $bottom) }]
  channel_blockage $left $bottom $mouth $top $::env(CSC_CHANNEL_DENSITY)
  channel_blockage $mouth $bottom $right $top $::env(CSC_MOUTH_DENSITY)
}

# east pins at the base's heights and order on the new edge
set record [open $::env(CSC_PIN_FILE) w]
puts $record "# pin layer y_um offset_from_first_um"
set base_record [open $::env(BASE_PIN_FILE)]
foreach line [split [read $base_record] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name layer y offset
  place_pin -pin_name $name -layer $layer -location [list $die_right $y] -force_to_die_boundary
  puts $record [format "%s %s %.2f %.2f" $name $layer $y $offset]
}
close $base_record
close $record

puts [format "outline: core x to %.2f um, %d row pieces removed east of x %.2f um up to y %.2f um" \
  $core_right $removed $strip_left $strip_top]
write_db $::env(OUTLINE_LAYOUT)
