# BOUNDARY REGISTERS AT THEIR PINS
#
# A register whose D input is a port's only load, or whose output is a port's only driver, is moved
# after global placement to the row nearest its pin, and detailed placement then legalises it. The
# timing-driven placer left such registers where their other side pulls them: on top_route_15 the
# register of mem_rsp_rdata[69] stood 531 um west of its pin on the east edge, and the port paths
# missed setup by 104.8 ps at SS (run rmc_top_route15). The wire then lies on the register-to-register
# side, which has the whole cycle, and the port's own budget covers only the pin-to-register stretch.
#
# Only pins within BOUNDARY_REACH um of a row are served (the host and memory pins on the west and
# east edges, at the spine's height); the north and south pins reach the spine over the slices, and
# their registers stay where the placer put them. A design with no register to move is an error,
# since then the rule no longer matches the netlist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(BOUNDARY_REACH)] ? $::env(BOUNDARY_REACH) : 20}] * $dbu)}]

proc boundary_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^(S?DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# The register a port's net ties to directly, or "".
proc boundary_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} { return "" }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![boundary_is_register $inst]} { return "" }
  set pin [[$iterm getMTerm] getName]
  if {[$bterm getIoType] eq "INPUT" && $pin eq "D"} { return $inst }
  if {[$bterm getIoType] eq "OUTPUT" && $pin in {Q QN}} { return $inst }
  return ""
}

# Row boxes, as {xMin yMin xMax yMax}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
set far 0
set total_shift 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk hclk}} continue
  set inst [boundary_register $bterm]
  if {$inst eq ""} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  set pin_box [[lindex $pins 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  # The nearest point of any row that the cell fits in
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
    set y $y0
    set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    incr far
    continue
  }
  lassign [$inst getLocation] old_x old_y
  lassign $best distance x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
  set total_shift [expr {$total_shift + abs($x - $old_x) + abs($y - $old_y)}]
}

if {$moved == 0} {
  utl::error FLW 260 "Boundary registers: no register ties directly to a port within reach of a row."
}
utl::info FLW 261 [format "Boundary registers: %d moved to the row nearest their pin (mean shift %.1f um); %d more serve pins beyond %.0f um of a row and stay." \
  $moved [expr {double($total_shift) / $moved / $dbu}] $far [expr {double($reach) / $dbu}]]
