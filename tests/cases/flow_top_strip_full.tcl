# NORTH-WEST STRIP FILLED
# Copies of a BUFx4 stand on every free site of the strip's rows above the spine.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > 100000 || [$box yMin] < 300000} continue
  for {set x [$box xMin]} {$x + [$master getWidth] <= [$box xMax]} {set x [expr {$x + [$master getWidth]}]} {
    set inst [odb::dbInst_create $block $master fill_[incr count]]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
  }
}
