# The peak pass reads both banks of its channel. With the channel capped and
# the west strip free, it settles west of the column, and every read bit then
# leaves the channel on a horizontal layer. A square at the west mouth of each
# column channel, capped like the channel, and a further placement move it
# toward the read data.
set block [ord::get_db_block]
foreach {below above} {u_hit u_map0 u_map0 u_map1 u_map2 u_map3} {
  set lower [[$block findInst u_trackmap.$below.u_macro] getBBox]
  set upper [[$block findInst u_trackmap.$above.u_macro] getBBox]
  set height [expr { [$upper yMin] - [$lower yMax] }]
  set mouth [odb::dbBlockage_create $block [expr { [$lower xMin] - $height }] [$lower yMax] \
    [expr { [$lower xMin] + $height }] [$upper yMin]]
  $mouth setMaxDensity $::env(CSC_CHANNEL_DENSITY)
}
global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven {*}$::env(GLOBAL_PLACEMENT_ARGS)

# The legalizer takes a density-capped blockage for a full one and would push
# the channel logic hundreds of microns away. The blockages have shaped the
# global placement by now, so they are removed.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if { $density > 0.0 && $density < 100.0 } {
    odb::dbBlockage_destroy $blockage
  }
}
