set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $srams/RM_IHPSG13_1P_*x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# the cells that the ECO added, with a margin around them
set start [dict create]
set names [open $::env(START_CELLS)]
while { [gets $names name] >= 0 } {
  dict set start $name 1
}
close $names
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] && ![string match *FILL* [$inst getName]] } {
    lappend added $inst
  }
}
set x1 [expr { min({*}[lmap inst $added { [$inst getBBox] xMin }]) }]
set y1 [expr { min({*}[lmap inst $added { [$inst getBBox] yMin }]) }]
set x2 [expr { max({*}[lmap inst $added { [$inst getBBox] xMax }]) }]
set y2 [expr { max({*}[lmap inst $added { [$inst getBBox] yMax }]) }]
set margin [expr { 20 * [$block getDbUnitsPerMicron] }]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] [expr { $y2 + $margin }]] {
  expr { double($value) / $units }
}]
puts "picture: [llength $added] added cells in [join $area { }] um"

select -type Inst -name [join [lmap inst $added { $inst getName }] |] -highlight 0
set options {}
foreach layer {TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -area $area -width 900 {*}$options $::env(PICTURE)
