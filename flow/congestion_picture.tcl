set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $srams/RM_IHPSG13_1P_*x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(GLOBAL_ROUTE_DEF)

# The heat map takes its data from a global route of this session, since
# guides read from a file carry no usage. Capacity is adjusted as in the flow.
set ::env(MIN_ROUTING_LAYER) Metal1
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 30 -allow_congestion -verbose

# congestion over the macros and cells, without wires or the supply grid
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
lappend options -display_option {"Heat Maps/Routing Congestion" true}
gui::set_heatmap Routing ShowLegend 1

# Without a window the heat map is filled only while the first picture is
# drawn, which then shows none, so the picture is drawn twice.
save_image -width 1000 {*}$options $::env(PICTURE)
save_image -width 1000 {*}$options $::env(PICTURE)
