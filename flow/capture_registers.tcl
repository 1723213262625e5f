# the flow sources this file inside a procedure
global rows row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The registers that a macro's outputs feed stand in the two rows beside
# its pin edge, each under or over its own pin and the rows taken in turn,
# since 64 flops are wider than a 512x64 macro's edge. They are fixed there,
# so that legalization moves other cells out of their way. Global placement
# alone left them tens of microns away, where the read data needed buffers,
# and the 512x64 read leaves about half a nanosecond at 8 ns for the wire.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the row segments nearest to an edge on one side, over the macro's width
proc rows_beside { box side count } {
  global rows row_height
  set ys {}
  foreach row $rows {
    lassign $row y x1 x2
    if { $x2 <= [$box xMin] || $x1 >= [$box xMax] } {
      continue
    }
    if { ($side eq "below" && $y + $row_height <= [$box yMin]) || ($side eq "above" && $y >= [$box yMax]) } {
      lappend ys $y
    }
  }
  set ys [lsort -integer -unique $ys]
  if { $side eq "below" } {
    set ys [lreverse $ys]
  }
  return [lrange $ys 0 [expr { $count - 1 }]]
}

set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]

  # each output pin with the register that it feeds
  set pairs {}
  set side ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set side [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y ? "below" : "above" }]
    set pending [list [$iterm getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        if { [string match sg13g2_buf* [[$load_inst getMaster] getName]] } {
          lappend pending [[$load_inst findITerm X] getNet]
        } elseif { [[$load getMTerm] getName] eq "D" } {
          lappend pairs [list $pin_x $load_inst]
        }
      }
    }
  }
  if { [llength $pairs] == 0 } {
    continue
  }
  set row_ys [rows_beside $box $side 2]
  if { [llength $row_ys] < 2 } {
    utl::error FLW 746 "no two rows beside the pins of [$inst getName]"
  }

  # along the edge, each register goes to whichever of the two rows puts it
  # nearer its pin, right of the registers already in that row
  set next_free [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair pin_x register
    set width [[$register getMaster] getWidth]
    set best ""
    foreach y $row_ys {
      set segment ""
      foreach candidate $rows {
        lassign $candidate row_y row_x1 row_x2
        if { $row_y == $y && $row_x1 <= $pin_x && $row_x2 > $pin_x } {
          set segment $candidate
        }
      }
      if { $segment eq "" } {
        continue
      }
      lassign $segment row_y row_x1 row_x2 orient
      set x [expr { $pin_x - $width / 2 }]
      set x [expr { $row_x1 + (($x - $row_x1 + $site_width / 2) / $site_width) * $site_width }]
      set x [expr { max($x, $row_x1) }]
      if { [dict exists $next_free $y] } {
        set x [expr { max($x, [dict get $next_free $y]) }]
      }
      if { $x + $width > $row_x2 } {
        continue
      }
      set distance [expr { abs($x + $width / 2 - $pin_x) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $x $y $orient]
      }
    }
    if { $best eq "" } {
      utl::error FLW 747 "no room beside [$inst getName] for [$register getName]"
    }
    lassign $best distance x y orient
    dict set next_free $y [expr { $x + $width }]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr moved
  }
}
puts "capture registers: $moved fixed in the two rows beside their macro pins"

# A synchronizer whose first stage samples an input port stands beside that
# port's pin, both stages together, and takes the port through a buffer of
# its own ahead of the port's other loads. The fabric reset reaches the
# core's view of it within a bound of 8.0 ns less its 6.3 ns outside and
# the fabric clock's latency, and placement left the stages 640 um from the
# pin, at the end of the reset's buffer tree.
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data eq "NULL" } {
    continue
  }
  set net [$data getNet]
  set bterm ""
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 && $bterm eq "" } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || $net in $seen } {
      continue
    }
    lappend seen $net
    foreach candidate [$net getBTerms] {
      set bterm $candidate
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[$driver getMaster] getName]] } {
        lappend pending [[$driver findITerm A] getNet]
      }
    }
  }
  if { $bterm eq "" } {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - 2 * $row_height) }]
  set row_y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  incr moved
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${prefix}_port_buf"]
  set branch [odb::dbNet_create $block "${prefix}_port"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $branch
  $data disconnect
  $data connect $branch
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] }] $row_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $branch setDoNotTouch 1
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if { [$load isInputSignal] && [[$load getMTerm] getName] eq "D" } {
      set stage [$load getInst]
      $stage setLocation [expr { $x + [[$inst getMaster] getWidth] }] $row_y
      $stage setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "port synchronizers: $moved stages moved beside their pins"

# the new buffers take their supplies
global_connect
