set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area as scanned, and macro area. Synthesis buffers are removed in
# this step and placement buffers anew, so they are left out.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  # the floorplan step gives every tied pin a tie cell of its own
  if { [string match sg13g2_tie* [$master getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
        set area [expr { $area * max(1, $loads) }]
      }
    }
  }
  set twin [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf}]
  if { $twin ne [$master getName] } {
    set twin_master [$db findMaster $twin]
    if { $twin_master ne "NULL" } {
      set area [expr { double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu }]
      incr flop_count
    }
  }
  set cell_area [expr { $cell_area + $area }]
}

# outline
set ratio $::env(CSC_FREE_AREA_RATIO)
set aspect $::env(CSC_ASPECT_RATIO)
set core_area [expr { $ratio * $cell_area + $macro_area }]

foreach lib [$db getLibs] {
  if { [$lib findSite CoreSite] ne "NULL" } {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# margins on the row and site grid
set margin_x [expr { ceil($::env(CSC_CORE_MARGIN) / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($::env(CSC_CORE_MARGIN) / $row_height - 1e-6) * $row_height }]

# die height h solves (aspect h - 2 margin_x) (h - 2 margin_y) = core area
set b [expr { -2.0 * ($margin_x + $aspect * $margin_y) }]
set c [expr { 4.0 * $margin_x * $margin_y - $core_area }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]

set core_height [expr { round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height }]
set core_width [expr { round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width }]

# The outline of the RTL freeze stands in place of the one that the cell area
# gives, because the specification's die area limit is that outline's.
if { $::env(CSC_DIE_SIZE) ne "" } {
  set core_width [expr { [lindex $::env(CSC_DIE_SIZE) 0] - 2.0 * $margin_x }]
  set core_height [expr { [lindex $::env(CSC_DIE_SIZE) 1] - 2.0 * $margin_y }]
}

# A speed grade takes the base's outline from the base's floorplan, so that
# the top can hold either grade in the same place.
if { $::env(CSC_OUTLINE_DEF) ne "" } {
  set def [open $::env(CSC_OUTLINE_DEF)]
  set units ""
  set outline ""
  while { [gets $def line] >= 0 } {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if { [regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> width height] } {
      set outline [list $width $height]
      break
    }
  }
  close $def
  if { $units eq "" || $outline eq "" } {
    utl::error FLW 702 "no outline in $::env(CSC_OUTLINE_DEF)"
  }
  set core_width [expr { double([lindex $outline 0]) / $units - 2.0 * $margin_x }]
  set core_height [expr { double([lindex $outline 1]) / $units - 2.0 * $margin_y }]
}

set die_width [expr { $core_width + 2.0 * $margin_x }]
set die_height [expr { $core_height + 2.0 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set free_area [expr { $core_width * $core_height - $macro_area }]
puts [format "floorplan: %d flops counted as scan flops, cell area %.0f um2, macro area %.0f um2" \
  $flop_count $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, free area %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $free_area [expr { 100.0 * $cell_area / $free_area }]]

# the macro column needs three channels of the least height
set column_height 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    set column_height [expr { $column_height + double([[$inst getMaster] getHeight]) / $dbu }]
  }
}
set channel [expr { ($core_height - $column_height) / 3.0 }]
if { $channel < $::env(CSC_MIN_CHANNEL) } {
  utl::error FLW 701 [format "core height %.1f um leaves %.1f um channels beside the macro column, under %s um" \
    $core_height $channel $::env(CSC_MIN_CHANNEL)]
}
