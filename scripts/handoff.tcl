# hand-off views of one corner: parasitics, timing model, and at the slow corner the abstract and netlist
# one corner a session, since a view written with several loaded takes the slow clock-to-output

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
  read_liberty $srams/lib/${macro}_$sram_corner($corner).lib
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_def $::env(HANDOFF_DEF)
read_sdc $::env(HANDOFF_SDC)

# parasitics from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/csc_$corner.spef

set_propagated_clock [all_clocks]
write_timing_model -library_name csc_$corner $out/csc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/csc.lef
  write_verilog $out/csc.v
}
