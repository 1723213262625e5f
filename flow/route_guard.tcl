# The macros' Metal1 reaches their edge as one wide shape, which the kit's
# deck keeps 0.22 um from other wide lines (M1.e), a rule that the router
# does not check. A thin Metal1 obstruction around each macro keeps wires out.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set guard [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]
set guarded 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_create $block $metal1 [expr { $x1 - $guard }] [expr { $y1 - $guard }] $x2 $y1
  odb::dbObstruction_create $block $metal1 $x2 [expr { $y1 - $guard }] [expr { $x2 + $guard }] $y2
  odb::dbObstruction_create $block $metal1 $x1 $y2 [expr { $x2 + $guard }] [expr { $y2 + $guard }]
  odb::dbObstruction_create $block $metal1 [expr { $x1 - $guard }] $y1 $x1 [expr { $y2 + $guard }]
  incr guarded
}
puts "route guard: Metal1 kept 0.3 um clear of $guarded macros"
