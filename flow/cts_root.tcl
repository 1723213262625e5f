set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driven_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# flops of the core clock, behind its gates and buffers
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
set flop_count 0
set sum_x 0.0
set sum_y 0.0
set unit_gates {}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_buf* $master] \
      || [string match sg13g2_inv* $master] } {
      lappend pending [driven_net $inst]
      if { [regexp {^u_gate_[a-z]+\.u_cell$} [$inst getName]] } {
        lappend unit_gates $inst
      }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      set box [$inst getBBox]
      set sum_x [expr { $sum_x + 0.5 * ([$box xMin] + [$box xMax]) / $dbu }]
      set sum_y [expr { $sum_y + 0.5 * ([$box yMin] + [$box yMax]) / $dbu }]
      incr flop_count
    }
  }
}
# four unit gates and the register file gate
if { [llength $unit_gates] != 5 } {
  utl::error FLW 741 "found [llength $unit_gates] of the five clock gates below the root"
}
set center_x [expr { $sum_x / $flop_count }]
set center_y [expr { $sum_y / $flop_count }]

foreach lib [$db getLibs] {
  if { [$lib findSite CoreSite] ne "NULL" } {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]

proc place_near { inst x y } {
  upvar site_width site_width row_height row_height core_x core_x core_y core_y dbu dbu
  set x [expr { $core_x + round(($x - $core_x) / $site_width) * $site_width }]
  set y [expr { $core_y + round(($y - $core_y) / $row_height) * $row_height }]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# The root buffer stands at the centre of the flop mass. It drives the five
# gates and one trunk buffer for every ungated sink, so that each gate sits
# one level below the root.
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_root_buf]
set trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_trunk_buf]
set root_net [odb::dbNet_create $block clk_root]
set trunk_net [odb::dbNet_create $block clk_trunk]
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
[$trunk findITerm A] connect $root_net
[$trunk findITerm X] connect $trunk_net
place_near $root $center_x $center_y
place_near $trunk $center_x [expr { $center_y + $row_height }]

# unit gates and their enable flops beside the root
set offset 0
foreach gate $unit_gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root_net
  set x [expr { $center_x + (($offset % 2) ? 12.0 : -12.0) }]
  set y [expr { $center_y + ($offset / 2 - 1) * $row_height }]
  place_near $gate $x $y
  set enable_net [[$gate findITerm GATE] getNet]
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isOutputSignal] } {
      place_near [$iterm getInst] [expr { $x + (($offset % 2) ? 8.0 : -8.0) }] $y
    }
  }
  incr offset
}
# Each clock port drives a kept buffer beside its pin, so that the port net
# is short and its load small, and the tree builder buffers the wire from
# there to the root and the sinks inside the block.
source [file join [file dirname [info script]] pin_buffer.tcl]
set pin_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    pin_buffer $bterm sg13g2_buf_8 [$bterm getName]_port CLOCK
    lappend pin_buffers [$bterm getName]
  }
}
puts "clock root: a kept buffer beside the pin of [join $pin_buffers {, }]"

$root setDoNotTouch 1
$trunk setDoNotTouch 1
global_connect
detailed_placement
puts [format "clock root: %d flops, centre of mass (%.1f, %.1f) um" $flop_count $center_x $center_y]
