# three clusters of spare flops beside the first register of the core clock,
# every input on a tie-low net and the output open; numbered 91 to 93, apart
# from the clusters of a layout that has spares
set block [ord::get_db_block]
set db [ord::get_db]
foreach sink [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  set first [sta::sta_to_db_inst $sink]
  if { [$first findITerm CLK] ne "NULL" } {
    break
  }
}
lassign [$first getLocation] x y
for { set cluster 91 } { $cluster <= 93 } { incr cluster } {
  foreach number { 1 2 } {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${cluster}_tielo_$number]
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_${cluster}_sdfrbpq_$number]
    set net [odb::dbNet_create $block spare_${cluster}_tie0_$number]
    [$tie findITerm L_LO] connect $net
    foreach pin { CLK D SCD SCE RESET_B } {
      [$flop findITerm $pin] connect $net
    }
    foreach instance [list $tie $flop] {
      $instance setLocation $x $y
      $instance setPlacementStatus PLACED
    }
  }
}
