set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# regions from the macro sizes
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  if { [$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    set column_width [expr { double([$master getWidth]) / $dbu }]
  }
}
set core_height [expr { $core_top - $core_bottom }]
set free_area [expr { ($core_right - $core_left) * $core_height - $macro_area }]
set strip_width [expr { $::env(CSC_EAST_STRIP_SHARE) * $free_area / $core_height }]
set east_limit [expr { $core_right - $strip_width - $::env(CSC_EAST_CLEARANCE) }]
set west_strip [expr { $::env(CSC_WEST_SHARE) * $free_area / $core_height }]
set column_right [expr { $core_left + $west_strip + $column_width }]
set east_middle [expr { ($column_right + $east_limit) / 2.0 }]

proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# a row of pins on one edge, centred on a point, pitch in tracks
proc pin_row { names edge center tracks } {
  upvar die_width die_width die_height die_height
  if { $edge eq "west" || $edge eq "east" } {
    set layer Metal3
    set pitch 0.42
  } else {
    set layer Metal4
    set pitch 0.48
  }
  set step [expr { $tracks * $pitch }]
  set first [expr { round(($center - 0.5 * $step * ([llength $names] - 1)) / $pitch) * $pitch }]
  set positions {}
  foreach name $names {
    switch $edge {
      west { set location [list 0 $first] }
      east { set location [list $die_width $first] }
      south { set location [list $first 0] }
      north { set location [list $first $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend positions $name $first
    set first [expr { $first + $step }]
  }
  return $positions
}

# west: samples in the middle, scan ports by chain band
set core_middle [expr { ($core_bottom + $core_top) / 2.0 }]
pin_row [concat [bits rx_tdata 32] rx_tvalid rx_tready] west $core_middle 8
pin_row {scan_en test_mode} west [expr { $core_middle - 80.0 }] 8
set chains $::env(CSC_SCAN_CHAINS)
for { set i 0 } { $i < $chains } { incr i } {
  set band_middle [expr { $core_bottom + ($i + 0.5) * $core_height / $chains }]
  if { abs($band_middle - $core_middle) < 70.0 } {
    set band_middle [expr { $band_middle + ($band_middle < $core_middle ? -40.0 : 40.0) }]
  }
  pin_row [list "scan_in\[$i\]" "scan_out\[$i\]"] west $band_middle 8
}

# south: synthesizer under the chirp tables
pin_row [concat syn_strobe syn_ready syn_valid [bits syn_word 64]] south $east_middle 8

# east: doppler record, order and pitch kept for the neighbour
set dop_pins [concat [bits dop_tdata 64] dop_tvalid dop_tready]
set dop_pitch 8
set dop_middle [expr { $core_bottom + $::env(CSC_MIN_CHANNEL) + 0.5 * $dop_pitch * 0.42 * [llength $dop_pins] }]
set dop_positions [pin_row $dop_pins east $dop_middle $dop_pitch]

# north: bus, interrupt, clocks and resets
set bus_pins [concat hclk hresetn ahb_hsel [bits ahb_haddr 16] [bits ahb_htrans 2] ahb_hwrite \
  [bits ahb_hsize 3] [bits ahb_hburst 3] [bits ahb_hprot 4] [bits ahb_hwdata 32] ahb_hready \
  ahb_hreadyout ahb_hresp [bits ahb_hrdata 32] irq]
pin_row $bus_pins north $east_middle 6
pin_row {clk rst_n} north [expr { $column_right + 0.5 * $::env(CSC_MIN_CHANNEL) }] 8

# east pin record
file mkdir [file dirname $::env(CSC_PIN_FILE)]
set record [open $::env(CSC_PIN_FILE) w]
puts $record "# pin layer y_um offset_from_first_um"
set first_y [lindex $dop_positions 1]
foreach {name y} $dop_positions {
  puts $record [format "%s Metal3 %.2f %.2f" $name $y [expr { $y - $first_y }]]
}
close $record
