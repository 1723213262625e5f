set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set margin $::env(READBACK_MARGIN)

read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIBERTY)
read_verilog $::env(READBACK_WRAPPER)
link_design $::env(READBACK_TOP)

# outline
# the block sits in the middle of a die that leaves a ring of the given width
# around it, so that every pin is reached from outside the block
set instance [[ord::get_db_block] findInst u_block]
set master [$instance getMaster]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
make_tracks
place_inst -name u_block -origin [list $margin $margin] -status FIRM

# pins and routes
set_routing_layers -signal Metal2-Metal5
place_pins -hor_layers Metal3 -ver_layers Metal4
global_route
detailed_route -output_drc $::env(READBACK_OUT)/route_drc.rpt

# every signal of the block routed, and no violation
set pins 0
set unrouted {}
foreach term [$instance getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set net [$term getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted [[$term getMTerm] getName]
  }
}
set violations 0
if {[file exists $::env(READBACK_OUT)/route_drc.rpt]} {
  set file [open $::env(READBACK_OUT)/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "floorplan: $pins pins, [llength $unrouted] unrouted, $violations violations"
if {[llength $unrouted] || $violations} {
  puts "FAIL unrouted: [lrange $unrouted 0 9]"
  exit 1
}
puts PASS
