# the flow sources this file inside a procedure
global block db dbu runs row_orient row_height site_width reach_limit added cells_here spreads halo

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

# cluster mix in its order along the row, each tie cell among the inputs
# that it holds; each entry gives the cell, its name in the cluster and the
# level of each input
set mix {
  {sg13g2_sdfrbpq_1 sdfrbpq_1 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 0}}
  {sg13g2_tielo tielo_1 {}}
  {sg13g2_sdfrbpq_1 sdfrbpq_2 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 0}}
  {sg13g2_inv_1 inv_1 {A 0}}
  {sg13g2_tielo tielo_2 {}}
  {sg13g2_nand2_1 nand2_1 {A 0 B 0}}
  {sg13g2_nand2_1 nand2_2 {A 0 B 0}}
  {sg13g2_a21oi_1 a21oi_1 {A1 0 A2 0 B1 0}}
  {sg13g2_tielo tielo_3 {}}
  {sg13g2_o21ai_1 o21ai_1 {A1 0 A2 0 B1 0}}
  {sg13g2_mux2_1 mux2_1 {A0 0 A1 0 S 0}}
  {sg13g2_inv_1 inv_2 {A 0}}
  {sg13g2_tielo tielo_4 {}}
  {sg13g2_nor2_1 nor2_1 {A 1 B 1}}
  {sg13g2_nor2_1 nor2_2 {A 1 B 1}}
  {sg13g2_tiehi tiehi_1 {}}
  {sg13g2_buf_2 buf2_1 {A 1}}
  {sg13g2_buf_8 buf8_1 {A 1}}
}
set tie_fanout 8
set pitch_limit [expr { 200 * $dbu }]
set merge_reach [expr { 100 * $dbu }]

# grid: the largest pitch under 200 um that divides the core into whole
# cells, a cluster at the centre of each cell
set core [$block getCoreArea]
set columns [expr { int(ceil(double([$core dx]) / $pitch_limit)) }]
set grid_rows [expr { int(ceil(double([$core dy]) / $pitch_limit)) }]
set pitch_x [expr { double([$core dx]) / $columns }]
set pitch_y [expr { double([$core dy]) / $grid_rows }]
puts [format "spare: grid of %d x %d at %.2f x %.2f um" $columns $grid_rows [microns $pitch_x] [microns $pitch_y]]

# free runs of the rows, which stop at the macros' halos
set runs {}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend runs [list [$box yMin] [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc nearest_row_point { x y } {
  set best ""
  foreach run $::runs {
    lassign $run row_y x1 x2
    set px [expr { min(max($x, $x1), $x2) }]
    set py [expr { $row_y + $::row_height / 2 }]
    if { $y >= $row_y && $y <= $row_y + $::row_height } {
      set py $y
    }
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < [lindex $best 2] } {
      set best [list $px $py $distance]
    }
  }
  return $best
}

# points on rows stay, points over a macro move to the nearest row unless a
# cluster already lies within reach of that spot
set points {}
set moved {}
for { set column 0 } { $column < $columns } { incr column } {
  for { set grid_row 0 } { $grid_row < $grid_rows } { incr grid_row } {
    set x [expr { int([$core xMin] + ($column + 0.5) * $pitch_x) }]
    set y [expr { int([$core yMin] + ($grid_row + 0.5) * $pitch_y) }]
    lassign [nearest_row_point $x $y] px py distance
    if { $distance == 0 } {
      lappend points [list $x $y 0]
    } else {
      lappend moved [list $px $py $distance]
    }
  }
}
set on_rows [llength $points]
set dropped 0
foreach point [lsort -integer -index 2 $moved] {
  lassign $point px py distance
  set near 0
  foreach other $points {
    if { abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) < $merge_reach } {
      set near 1
      break
    }
  }
  if { $near } {
    incr dropped
  } else {
    lappend points $point
  }
}
puts "spare: $on_rows points on rows, [expr { [llength $moved] - $dropped }] moved to a row, $dropped dropped,\
  [llength $points] clusters"

# The two rows beside each macro's long edges belong to the registers that
# capture its read data, so no cluster stands there. The points are chosen
# and dropped as in the spare plan first, and a point that lies in those rows
# then moves to the nearest row outside them.
set halo [expr { round($::env(CSC_MACRO_HALO) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set bands [list \
    [list [expr { [$box yMin] - $halo - 2 * $row_height }] [$box yMin]] \
    [list [$box yMax] [expr { [$box yMax] + $halo + 2 * $row_height }]]]
  set kept {}
  foreach run $runs {
    lassign $run row_y x1 x2
    set beside 0
    foreach band $bands {
      if { $row_y < [lindex $band 1] && $row_y + $row_height > [lindex $band 0] } {
        set beside 1
      }
    }
    if { !$beside || $x2 <= [$box xMin] || $x1 >= [$box xMax] } {
      lappend kept $run
      continue
    }
    if { $x1 < [$box xMin] } {
      lappend kept [list $row_y $x1 [$box xMin]]
    }
    if { $x2 > [$box xMax] } {
      lappend kept [list $row_y [$box xMax] $x2]
    }
  }
  set runs $kept
}

set settled {}
foreach point $points {
  lassign $point x y moved_by
  lassign [nearest_row_point $x $y] px py distance
  if { $distance > 0 } {
    set point [list $px $py [expr { $moved_by + $distance }]]
  }
  lappend settled $point
}
set points $settled

proc segment_width { cells } {
  set width 0
  foreach entry $cells {
    incr width [[$::db findMaster [lindex $entry 0]] getWidth]
  }
  return $width
}

# the free place nearest to the point that holds the cells side by side, on
# the site grid
proc nearest_run { width target_x target_y } {
  set best ""
  set index 0
  foreach run $::runs {
    lassign $run row_y x1 x2
    if { $x2 - $x1 >= $width } {
      set x [expr { $target_x - $width / 2 }]
      set x [expr { min(max($x, $x1), $x2 - $width) }]
      set x [expr { $x1 + (($x - $x1) / $::site_width) * $::site_width }]
      set distance [expr { abs($x + $width / 2 - $target_x) + abs($row_y + $::row_height / 2 - $target_y) }]
      if { $best eq "" || $distance < [lindex $best 1] } {
        set best [list $index $distance $x]
      }
    }
    incr index
  }
  return $best
}

# a cluster stands in one row where it fits near its point, and in two
# parts where it does not
proc place_segment { cluster cells target_x target_y } {
  set width [segment_width $cells]
  set best [nearest_run $width $target_x $target_y]
  if { $best eq "" || ([lindex $best 1] > $::reach_limit && [llength $cells] > 1) } {
    set half [expr { [llength $cells] / 2 }]
    place_segment $cluster [lrange $cells 0 [expr { $half - 1 }]] $target_x $target_y
    place_segment $cluster [lrange $cells $half end] $target_x $target_y
    return
  }
  lassign $best index distance x
  lassign [lindex $::runs $index] y x1 x2
  set remaining {}
  if { $x - $x1 > 0 } {
    lappend remaining [list $y $x1 $x]
  }
  if { $x2 - $x - $width > 0 } {
    lappend remaining [list $y [expr { $x + $width }] $x2]
  }
  set ::runs [lreplace $::runs $index $index {*}$remaining]
  foreach entry $cells {
    lassign $entry master_name name levels
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master "spare_${cluster}_$name"]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::added $inst
    lappend ::cells_here [list $inst [lindex [split $name _] 0] [dict create {*}$levels]]
    set center_x [expr { $x + [$master getWidth] / 2 }]
    lappend ::spreads [list $cluster [microns [expr { abs($center_x - $target_x) + abs($y - $target_y) }]]]
    incr x [$master getWidth]
  }
}

# The clusters go in before global placement, so the rows are free and a
# cluster stands within a few rows of its point. A cluster splits only where
# the whole run would lie farther than this.
set reach_limit [expr { 20 * $dbu }]
set spreads {}
set added {}
set cluster 0
foreach point $points {
  incr cluster
  lassign $point target_x target_y
  set cells_here {}
  place_segment $cluster $mix $target_x $target_y

  # ties: the inputs at 0 share the tielo cells and those at 1 the tiehi
  # cell, in order along x, so that each tie net stays within the cluster
  set pins(0) {}
  set pins(1) {}
  set ties(0) {}
  set ties(1) {}
  foreach cell $cells_here {
    lassign $cell inst kind levels
    if { $kind eq "tielo" } {
      lappend ties(0) $inst
      continue
    }
    if { $kind eq "tiehi" } {
      lappend ties(1) $inst
      continue
    }
    dict for { pin level } $levels {
      lappend pins($level) [list [$inst findITerm $pin] [lindex [$inst getLocation] 0]]
    }
  }
  foreach level {0 1} output {L_LO L_HI} {
    set loads [lsort -integer -index 1 $pins($level)]
    set tie_cells [lsort -command { apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}} } $ties($level)]
    if { [llength $loads] > $tie_fanout * [llength $tie_cells] } {
      utl::error FLW 742 "cluster $cluster has [llength $loads] inputs at $level for [llength $tie_cells] tie cells"
    }
    set number 0
    foreach tie $tie_cells {
      incr number
      set net [odb::dbNet_create $block "spare_${cluster}_tie${level}_$number"]
      $net setSigType SIGNAL
      [$tie findITerm $output] connect $net
      foreach load [lrange $loads 0 [expr { $tie_fanout - 1 }]] {
        [lindex $load 0] connect $net
      }
      set loads [lrange $loads $tie_fanout end]
      $net setDoNotTouch 1
    }
  }
  foreach cell $cells_here {
    [lindex $cell 0] setDoNotTouch 1
  }
}
global_connect

set spread_max 0
set spread_sum 0
set worst_cluster 0
foreach entry $spreads {
  lassign $entry number distance
  set spread_sum [expr { $spread_sum + $distance }]
  if { $distance > $spread_max } {
    set spread_max $distance
    set worst_cluster $number
  }
}
puts [format "spare: %d cells placed %.1f um from their cluster's point on average, at most %.1f um (cluster %d)" \
  [llength $added] [expr { $spread_sum / [llength $spreads] }] $spread_max $worst_cluster]

set record [open $::env(CSC_BUILD)/spare_clusters.txt w]
set cluster 0
foreach point $points {
  incr cluster
  lassign $point x y moved_by
  set farthest 0
  foreach entry $spreads {
    if { [lindex $entry 0] == $cluster } {
      set farthest [expr { max($farthest, [lindex $entry 1]) }]
    }
  }
  puts $record [format "%d %.2f %.2f %.1f %.1f" $cluster [microns $x] [microns $y] [microns $moved_by] $farthest]
}
close $record
