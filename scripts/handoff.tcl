# one corner a session, since a timing model written with several corners
# loaded takes the slow clock-to-output

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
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
read_spef $out/${name}_$corner.spef
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
  # abstract and netlist
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/$name.v

  # east pin order for the neighbour
  set block [ord::get_db_block]
  set edge [[$block getDieArea] xMax]
  set units [$block getDefUnits]
  set east {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMax] == $edge} {
          lappend east [list [$term getName] [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  set east [lsort -integer -index 2 $east]
  set first [lindex $east 0 2]
  set file [open $out/${name}_east_pins.txt w]
  puts $file "# pin layer edge_x_um y_um offset_from_first_um"
  foreach pin $east {
    lassign $pin term layer y
    puts $file [format "%s %s %.2f %.2f %.2f" $term $layer [expr {double($edge) / $units}] \
      [expr {double($y) / $units}] [expr {double($y - $first) / $units}]]
  }
  close $file
}
