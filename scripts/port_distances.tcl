# Distance from each signal and clock port's pin to the farthest cell on its
# port net, centre to centre along x plus y, in a layout database: one line
# a port, farthest first. PORT_DB names the database, PORT_LIMIT_UM the
# distance above which a port is listed (every port when 0).
read_db $::env(PORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { $::env(PORT_LIMIT_UM) * $dbu }]
set rows {}
set unread {}
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set farthest 0
  set cell ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
    if { $distance >= $farthest } {
      set farthest $distance
      set cell [[$iterm getInst] getName]
    }
  }
  # an input that the design does not read has no cell
  if { $cell eq "" } {
    lappend unread [$bterm getName]
    continue
  }
  lappend rows [list $farthest [$bterm getName] $cell [llength [$net getITerms]]]
}
if { $ports == 0 } {
  utl::error FLW 762 "no port in $::env(PORT_DB)"
}
set listed 0
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row distance name cell count
  if { $distance > $limit } {
    puts [format "port %-16s %7.1f um to %s (%d cells on the net)" $name [expr { double($distance) / $dbu }] $cell $count]
    incr listed
  }
}
puts "unread: [llength $unread] ports, [join $unread {, }]"
puts [format "ports: %d, farthest %.1f um (%s), %d beyond %s um" $ports \
  [expr { double([lindex [lsort -integer -decreasing -index 0 $rows] 0 0]) / $dbu }] \
  [lindex [lsort -integer -decreasing -index 0 $rows] 0 1] $listed $::env(PORT_LIMIT_UM)]
