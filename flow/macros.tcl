set block [ord::get_db_block]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# macros by role
set macros [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set macro_area [expr { $macro_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  foreach role {u_hit u_map0 u_map1 u_map2 u_map3 u_recip u_chirp0 u_chirp1} {
    if { [regexp "(^|\[./\])${role}\[./\]" [$inst getName]] } {
      dict set macros $role $inst
    }
  }
}
if { [dict size $macros] != 8 } {
  utl::error FLW 711 "found [dict size $macros] of the eight macros: [dict keys $macros]"
}

# core and east strip
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [expr { $core_top - $core_bottom }]
set free_area [expr { ($core_right - $core_left) * $core_height - $macro_area }]
set strip_width [expr { $::env(CSC_EAST_STRIP_SHARE) * $free_area / $core_height }]
set east_limit [expr { $core_right - $strip_width - $::env(CSC_EAST_CLEARANCE) }]
set halo $::env(CSC_MACRO_HALO)
set min_channel $::env(CSC_MIN_CHANNEL)

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite CoreSite] ne "NULL" } {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# macro column from the south edge: hit, channel, map0, channel, map1, gap, map2, channel, map3
lassign [size_of [dict get $macros u_hit]] column_width bank_height
set west_strip [expr { $::env(CSC_WEST_SHARE) * $free_area / $core_height }]
set column_left [snap [expr { $core_left + $west_strip }] $core_left $site_width]
set column_right [expr { $column_left + $column_width }]

# Abutted, map1 and map2 put their Metal2 0.05 um apart and their nwells
# together, against the kit's rules M2.b and NW.b1, so one row lies between.
set bank_gap [expr { ceil($::env(CSC_BANK_SPACING) / $row_height - 1e-6) * $row_height }]
set channel [expr { ($core_height - 5.0 * $bank_height - $bank_gap) / 3.0 }]
if { $channel < $min_channel } {
  utl::error FLW 712 [format "macro channels of %.1f um are under %s um" $channel $min_channel]
}

set stack {
  u_hit  0 0 0 MX
  u_map0 1 1 0 MX
  u_map1 2 2 0 R0
  u_map2 3 2 1 MX
  u_map3 4 3 1 R0
}
foreach {role banks_below channels_below gaps_below orientation} $stack {
  set y [expr { $core_bottom + $banks_below * $bank_height + $channels_below * $channel + $gaps_below * $bank_gap }]
  place_at [dict get $macros $role] $column_left $y $orientation
}

# chirp tables in the south-east, east edge on the limit
lassign [size_of [dict get $macros u_chirp0]] table_width table_height
set table_left [snap [expr { $east_limit - $table_width }] $core_left $site_width]
set table_bottom [snap [expr { $core_bottom + $min_channel }] $core_bottom $row_height]
if { $table_left < $column_right + $min_channel } {
  utl::error FLW 713 [format "chirp tables at x %.1f um leave under %s um beside the macro column" \
    $table_left $min_channel]
}
place_at [dict get $macros u_chirp0] $table_left $table_bottom MX
place_at [dict get $macros u_chirp1] $table_left [expr { $table_bottom + $table_height + $min_channel }] R0
set table_top [expr { $table_bottom + 2.0 * $table_height + $min_channel }]

# reciprocal table on the west side of the lane field
lassign [size_of [dict get $macros u_recip]] recip_width recip_height
set recip_left [snap [expr { $column_right + $min_channel }] $core_left $site_width]
set recip_bottom [snap [expr { ($table_top + $core_top - $recip_height) / 2.0 }] $core_bottom $row_height]
place_at [dict get $macros u_recip] $recip_left $recip_bottom R0

foreach role [dict keys $macros] {
  set box [[dict get $macros $role] getBBox]
  if { [microns [$box xMax]] > $east_limit + 1e-3 } {
    utl::error FLW 714 [format "%s ends at x %.1f um, east of %.1f um" $role [microns [$box xMax]] $east_limit]
  }
}

# halos: no rows near a macro, so no cell blocks its pins
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels take their own logic only, at a capped density
proc channel_blockage { x1 y1 x2 y2 density } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { round($x1 * $dbu) }] \
    [expr { round($y1 * $dbu) }] [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setMaxDensity $density
}

# The east mouths of the column channels face the lane field, whose logic
# would spill into them, so a square at each mouth takes a lower density.
set density $::env(CSC_CHANNEL_DENSITY)
foreach {below above} {u_hit u_map0 u_map0 u_map1 u_map2 u_map3 u_chirp0 u_chirp1} {
  set lower [[dict get $macros $below] getBBox]
  set upper [[dict get $macros $above] getBBox]
  set left [microns [$lower xMin]]
  set right [microns [$lower xMax]]
  set bottom [expr { [microns [$lower yMax]] + $halo }]
  set top [expr { [microns [$upper yMin]] - $halo }]
  if { $below eq "u_chirp0" } {
    channel_blockage $left $bottom $right $top $density
    continue
  }
  set mouth [expr { $right - ($top - $bottom) }]
  channel_blockage $left $bottom $mouth $top $density
  channel_blockage $mouth $bottom $right $top $::env(CSC_MOUTH_DENSITY)
}

puts [format "macros: column x %.2f to %.2f um, channels %.2f um, east strip %.2f um, east limit x %.2f um" \
  $column_left $column_right $channel $strip_width $east_limit]
