set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${name}_nominal.spef

# corner files
# the rules hold one nominal model, so the slow and fast files scale every
# capacitance by 12% through the header's unit, as the sign-off extraction does
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  set nominal [open $out/${name}_nominal.spef]
  set scaled [open $out/${name}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $scaled "*C_UNIT [expr {$value * $factor}] $unit"
      break
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
file delete $out/${name}_nominal.spef
