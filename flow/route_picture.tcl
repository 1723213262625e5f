set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $srams/RM_IHPSG13_1P_*x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# signal wiring over the macros; the supply grid would hide it
set options {}
foreach layer {TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 800 {*}$options $::env(PICTURE)
