# one register of the core clock behind four delay cells, about 2 ns late;
# their new nets have no parasitics, so the cells alone make the delay
set block [ord::get_db_block]
foreach sink [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  set flop [sta::sta_to_db_inst $sink]
  set clock_pin [$flop findITerm CLK]
  if { $clock_pin ne "NULL" } {
    break
  }
}
set net [$clock_pin getNet]
set location [$flop getLocation]
$clock_pin disconnect
for { set index 0 } { $index < 4 } { incr index } {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] slow_leaf_$index]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block slow_leaf_net_$index]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
