read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]


proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

# start state
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# Cluster mix in its order along the row: each tie cell stands among the
# inputs that it holds, so that every tie net stays a few microns long.
# Each entry gives the cell, its name in the cluster and the level of each
# input.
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

# Grid: the largest pitch under 200 um that divides the core into whole
# cells, a cluster at the centre of each cell
set core [$block getCoreArea]
set columns [expr { int(ceil(double([$core dx]) / $pitch_limit)) }]
set grid_rows [expr { int(ceil(double([$core dy]) / $pitch_limit)) }]
set pitch_x [expr { double([$core dx]) / $columns }]
set pitch_y [expr { double([$core dy]) / $grid_rows }]
puts [format "spare: grid of %d x %d at %.2f x %.2f um" $columns $grid_rows [microns $pitch_x] [microns $pitch_y]]

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the nearest point on a row, and its distance along x and y
proc nearest_row_point { x y } {
  set best ""
  foreach box $::row_boxes {
    lassign $box x1 y1 x2 y2
    set px [expr { min(max($x, $x1), $x2) }]
    set py [expr { ($y1 + $y2) / 2 }]
    if { $y >= $y1 && $y <= $y2 } {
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

# free runs of filler sites
set filler_masters $::env(FILL_CELLS)
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $filler_masters } {
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
  }
}
set runs {}
dict for { y pieces } $by_row {
  set run_start ""
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x1 x2
    if { $run_start ne "" && $x1 == $run_end } {
      set run_end $x2
      continue
    }
    if { $run_start ne "" } {
      lappend runs [list $y $run_start $run_end]
    }
    set run_start $x1
    set run_end $x2
  }
  lappend runs [list $y $run_start $run_end]
}
puts "spare: [llength $runs] runs of filler sites"

# A spare under an existing Metal1 wire or via makes the detailed router
# move that wire, and a pin under Metal2 has no access, so the router runs
# the tie nets on Metal1 through the cells. Spares therefore take only the
# parts of the runs that no Metal1 shape crosses, and places where every pin
# keeps a free stretch of Metal2 above it, with a margin for spacing. Only
# the wires near the cluster points are read.
set margin [expr { int(0.3 * $dbu) }]
set near_bin [expr { 50 * $dbu }]
set near_reach 4
set near_bins [dict create]
foreach point $points {
  set bx [expr { [lindex $point 0] / $near_bin }]
  set by [expr { [lindex $point 1] / $near_bin }]
  for { set dx -$near_reach } { $dx <= $near_reach } { incr dx } {
    for { set dy -$near_reach } { $dy <= $near_reach } { incr dy } {
      dict set near_bins "[expr { $bx + $dx }] [expr { $by + $dy }]" 1
    }
  }
}
set row_ys [lsort -integer [dict keys $row_orient]]
set row_base [lindex $row_ys 0]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set blocked [dict create]
set pin_blocked [dict create]
set use_bin [expr { 5 * $dbu }]
set track_use [dict create]
set shape_count 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if { $layer ni {Metal1 Metal2 Metal3} || ![dict exists $near_bins "[expr { $x0 / $near_bin }] [expr { $y0 / $near_bin }]"] } {
      continue
    }
    incr shape_count
    if { $layer ne "Metal1" } {
      for { set bx [expr { $x0 / $use_bin }] } { $bx <= $x1 / $use_bin } { incr bx } {
        for { set by [expr { $y0 / $use_bin }] } { $by <= $y1 / $use_bin } { incr by } {
          dict incr track_use "$bx $by"
        }
      }
    }
    if { $layer eq "Metal3" } {
      continue
    }
    set first [expr { max(0, ($y0 - $margin - $row_base) / $row_height) }]
    set last [expr { ($y1 + $margin - 1 - $row_base) / $row_height }]
    for { set row $first } { $row <= $last } { incr row } {
      set row_y [expr { $row_base + $row * $row_height }]
      if { $layer eq "Metal1" } {
        dict lappend blocked $row_y [list [expr { $x0 - $margin }] [expr { $x1 + $margin }]]
      } else {
        dict lappend pin_blocked $row_y [list $x0 $x1]
      }
    }
  }
}
dict for { row_y spans } $pin_blocked {
  dict set pin_blocked $row_y [lsort -integer -index 0 $spans]
}
set clean_runs {}
foreach run $runs {
  lassign $run y x1 x2
  set pieces [list [list $x1 $x2]]
  if { [dict exists $blocked $y] } {
    foreach span [dict get $blocked $y] {
      lassign $span bx0 bx1
      if { $bx1 <= $x1 || $bx0 >= $x2 } {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if { $bx1 <= $px0 || $bx0 >= $px1 } {
          lappend cut $piece
          continue
        }
        if { $bx0 > $px0 } {
          lappend cut [list $px0 [expr { $px0 + (($bx0 - $px0) / $site_width) * $site_width }]]
        }
        if { $bx1 < $px1 } {
          lappend cut [list [expr { $px1 - (($px1 - $bx1) / $site_width) * $site_width }] $px1]
        }
      }
      set pieces $cut
    }
  }
  foreach piece $pieces {
    lassign $piece px0 px1
    if { $px1 > $px0 } {
      lappend clean_runs [list $y $px0 $px1]
    }
  }
}
puts "spare: $shape_count wire and via shapes on Metal1 to Metal3 near the points leave [llength $clean_runs] runs clear of Metal1"
set runs $clean_runs

# Placement: a cluster takes one clean run within 120 um of its point that
# holds all its cells side by side. Its tie nets need free tracks on Metal2
# and Metal3 over it, so each place is scored by its distance plus 2 um for
# each wire shape on those layers in 5 um squares over it and the rows above
# and below. Where no run holds the cluster, the row order is split in two
# and each part is placed the same way.
set reach_limit [expr { 120 * $dbu }]
proc segment_width { cells } {
  set width 0
  foreach entry $cells {
    incr width [[$::db findMaster [lindex $entry 0]] getWidth]
  }
  return $width
}
proc track_cost { x0 y0 x1 y1 } {
  set count 0
  for { set bx [expr { $x0 / $::use_bin }] } { $bx <= $x1 / $::use_bin } { incr bx } {
    for { set by [expr { $y0 / $::use_bin }] } { $by <= $y1 / $::use_bin } { incr by } {
      if { [dict exists $::track_use "$bx $by"] } {
        incr count [dict get $::track_use "$bx $by"]
      }
    }
  }
  return $count
}
# x extents of the signal and clock pins of each master (a flop's clock
# pin is a pin like any other to the router)
set pin_spans [dict create]
foreach entry $mix {
  set master [$db findMaster [lindex $entry 0]]
  set spans {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set x0 ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { $x0 eq "" } {
          set x0 [$box xMin]
          set x1 [$box xMax]
        }
        set x0 [expr { min($x0, [$box xMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
      }
    }
    lappend spans [list $x0 $x1]
  }
  dict set pin_spans [lindex $entry 0] $spans
}
# The router chooses its way into a pin without regard to held wires, and
# a held Metal2 wire anywhere over the pin left it no way in. So no Metal2
# shape may lie over a signal or clock pin or within a spacing (0.21 um) of
# it.
set access_margin [expr { int(0.21 * $dbu) }]
proc pin_free { row_y a b } {
  if { ![dict exists $::pin_blocked $row_y] } {
    return 1
  }
  set spans [dict get $::pin_blocked $row_y]
  for { set index [lsearch -bisect -integer -index 0 $spans $b] } { $index >= 0 } { incr index -1 } {
    lassign [lindex $spans $index] s0 s1
    if { $s0 < $a - 20 * $::dbu } {
      break
    }
    if { $s1 > $a && $s0 < $b } {
      return 0
    }
  }
  return 1
}
proc pins_free { cells x row_y } {
  foreach entry $cells {
    set master_name [lindex $entry 0]
    foreach span [dict get $::pin_spans $master_name] {
      if { ![pin_free $row_y [expr { $x + [lindex $span 0] - $::access_margin }] [expr { $x + [lindex $span 1] + $::access_margin }]] } {
        return 0
      }
    }
    incr x [[$::db findMaster $master_name] getWidth]
  }
  return 1
}
proc nearest_run { cells target_x target_y reach_limit } {
  set width [segment_width $cells]
  set candidates {}
  set index 0
  set step [expr { 2 * $::site_width }]
  foreach run $::runs {
    lassign $run y x1 x2
    if { $x2 - $x1 >= $width && abs($y - $target_y) <= $reach_limit && $x2 >= $target_x - $reach_limit
      && $x1 <= $target_x + $reach_limit } {
      for { set x $x1 } { $x <= $x2 - $width } { incr x $step } {
        set distance [expr { abs($x + $width / 2 - $target_x) + abs($y - $target_y) }]
        if { $distance > $reach_limit } {
          continue
        }
        set cost [expr { $distance + 2 * $::dbu * [track_cost $x [expr { $y - $::row_height }] [expr { $x + $width }] [expr { $y + 2 * $::row_height }]] }]
        lappend candidates [list $index $distance $x $cost]
      }
    }
    incr index
  }
  foreach candidate [lsort -real -index 3 $candidates] {
    lassign $candidate index distance x
    if { [pins_free $cells $x [lindex $::runs $index 0]] } {
      return [list $index $distance $x]
    }
  }
  return ""
}
proc place_segment { cluster cells target_x target_y } {
  set width [segment_width $cells]
  set best [nearest_run $cells $target_x $target_y $::reach_limit]
  if { $best eq "" && [llength $cells] == 1 } {
    set best [nearest_run $cells $target_x $target_y [expr { 3 * $::reach_limit }]]
  }
  if { $best eq "" } {
    if { [llength $cells] == 1 } {
      utl::error ECO 20 "no free run for [lindex $cells 0 0] of cluster $cluster"
    }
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
  lappend ::taken [list $y $x [expr { $x + $width }]]
  foreach entry $cells {
    lassign $entry master_name name levels
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master "spare_${cluster}_$name"]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    lappend ::cells_here [list $inst [lindex [split $name _] 0] [dict create {*}$levels]]
    set center_x [expr { $x + [$master getWidth] / 2 }]
    lappend ::spreads [list $cluster [microns [expr { abs($center_x - $target_x) + abs($y - $target_y) }]]]
    incr x [$master getWidth]
  }
}

set taken {}
set spreads {}
set added {}
set cluster 0
foreach point $points {
  incr cluster
  lassign $point target_x target_y
  set cells_here {}
  place_segment $cluster $mix $target_x $target_y

  # Ties: the inputs at 0 share the tielo cells and those at 1 the tiehi
  # cell, in order along x, so that each tie net stays within the cluster.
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
      utl::error ECO 21 "cluster $cluster has [llength $loads] inputs at $level for [llength $tie_cells] tie cells"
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
set record [open $::env(ECO_OUT)/spare_clusters.txt w]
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
global_connect

# fillers under the spares give way, the gaps beside them are filled again
set taken_by_row [dict create]
foreach span $taken {
  dict lappend taken_by_row [lindex $span 0] [lrange $span 1 2]
}
set given_way 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $filler_masters } {
    continue
  }
  lassign [$inst getLocation] x y
  if { ![dict exists $taken_by_row $y] } {
    continue
  }
  set right [expr { $x + [[$inst getMaster] getWidth] }]
  foreach span [dict get $taken_by_row $y] {
    lassign $span span_x1 span_x2
    if { $right > $span_x1 && $x < $span_x2 } {
      odb::dbInst_destroy $inst
      incr given_way
      break
    }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
filler_placement -prefix SPARE_FILL_ {sg13g2_fill_[12]}
global_connect
check_placement
puts "spare: $given_way fillers gave way"

# Routes: only the tie nets are new, and every other wire of the block is
# held (eco/hold.tcl). Held only within 60 um of the tie nets' pins, the
# wires farther out were crossed by tie nets whose routes went round the
# held area (some 300 to 400 um of wire for pins 50 um apart).
set tie_nets {}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    lappend tie_nets [$net getName]
  }
}
set hold_reach -1
lassign [hold_wiring $tie_nets $hold_reach] held_count obstruction_count
puts "spare: round 1 routes [llength $tie_nets] tie nets, $held_count nets held, $obstruction_count obstructions"
route_held Metal5 $::env(ECO_OUT)/spare_route_drc_1.rpt
release_wiring
set shorts [held_shorts $tie_nets]
puts "spare: round 1 leaves [llength $shorts] tie net shapes on other nets"
foreach short $shorts {
  puts "spare: crossing $short"
}

# the crossings are mended by eco/spare_mend.tcl on this database
dict for { name status } $start_insts {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
global_connect
check_placement
write_db $::env(ECO_OUT)/spare_round1.odb
