# the port delays refer to one register for every corner, so it is chosen with
# the slow and fast corners loaded, nearest the mean arrival at both

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set spef $::env(HANDOFF_SPEF)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

define_corners slow fast
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
}
foreach corner {slow fast} {
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $srams/lib/${macro}_$sram_corner($corner).lib
  }
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
}
read_def $::env(HANDOFF_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list @CORNER@ $corner] $spef]
}

# the port budgets refer to the routed clock tree, so the mode's constraints
# are read as after the tree and written back with each reference resolved
set ::clock_tree_built 1
foreach sdc_file $::env(HANDOFF_CONSTRAINTS) {
  source $sdc_file
}
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(HANDOFF_OUT)
