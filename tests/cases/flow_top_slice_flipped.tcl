# SOUTH SLICE TURNED TO R0
# The floorplan leaves the slices FIRM, which bars a change of orientation, so the copy is unfixed first.
# A south slice is one below the die's middle; the case stops with an error if it finds none.
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmc_slice" && [[$inst getBBox] yMax] < $middle} {
    $inst setPlacementStatus PLACED
    set before [[$inst getBBox] yMin]
    $inst setOrient R0
    # Keep the outline where it was, so that only the orientation is wrong.
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - ([[$inst getBBox] yMin] - $before)}]
    $inst setPlacementStatus FIRM
    set turned 1
    break
  }
}
if {!$turned} {
  error "no south slice found to turn"
}
