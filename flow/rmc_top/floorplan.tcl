set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The spine is 80 um high, centred, with its edges on the 0.27 um row grid.
set spine_bottom [expr {0.27 * round(($die_height - 80.0) / 2 / 0.27)}]
set spine_top [expr {$spine_bottom + 0.27 * round(80.0 / 0.27)}]

# SLICES
# Two rows of four around the spine. The north row stands R0 and the south row MX, so that every
# slice's pin edge faces the spine. Slice n sits in column n mod 4, north for n < 4.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmc_slice"} {
    regexp {(\d+)[^0-9]*$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  error "floorplan: expected 8 rmc_slice instances, found [llength $slices]"
}
set slices [lsort -integer -index 0 $slices]

set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

set slice_gap 6.0
set column_pitch [expr {$slice_width + $slice_gap}]
set west_edge [expr {($die_width - 4 * $slice_width - 3 * $slice_gap) / 2}]
set north_edge [expr {$die_height - $spine_top - $slice_height}]
if {$west_edge < 1.08 || $north_edge < 1.08 || $west_edge > 12.0} {
  utl::error FLW 131 "Slices of [format %.2f $slice_width] x [format %.2f $slice_height] um do not fill the die with 12 um channels at most."
}

# Slice x on the 0.432 um grid shared by the sites and the M5 tracks of the slice pins.

foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {0.432 * round(($west_edge + $column * $column_pitch) / 0.432)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_bottom - $slice_height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# SENSOR KEEP-OUT
# Process monitor and thermal sensor of the chip, 40 x 40 um on the spine a third of the die width
# from the east edge. Cells are kept out, and routing on M1 to M7; the M8 and M9 grid passes over it.
set keepout_x [expr {$die_width - $die_width / 3}]
set keepout_y [expr {($spine_bottom + $spine_top) / 2}]
set keepout [list \
  [expr {round(($keepout_x - 20) * $dbu)}] [expr {round(($keepout_y - 20) * $dbu)}] \
  [expr {round(($keepout_x + 20) * $dbu)}] [expr {round(($keepout_y + 20) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# SPINE AND STRIP ROWS
# Rows stay in the spine less a 2 um halo along each slice row, and rows that cross the keep-out
# are cut around it, so that neither taps nor rails reach there. North and south of the spine, rows
# stay only in the west and east strips between the die edge and the slices, less the same halo.
# The north and south port nets run along these strips, and their buffers and repeaters stand there.
set halo 2.0
set row_halo [expr {round($halo * $dbu)}]
set rows_low [expr {round($spine_bottom * $dbu) + $row_halo}]
set rows_high [expr {round($spine_top * $dbu) - $row_halo}]
set strip_west [[$block getDieArea] xMax]
set strip_east 0
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  set strip_west [expr {min($strip_west, [$box xMin] - $row_halo)}]
  set strip_east [expr {max($strip_east, [$box xMax] + $row_halo)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  if {[$box yMin] < $rows_low || [$box yMax] > $rows_high} {
    set west_sites [expr {($strip_west - [lindex $origin 0]) / $site_width}]
    set east_x [expr {[lindex $origin 0] + $site_width * int(ceil(double($strip_east - [lindex $origin 0]) / $site_width))}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_strip_west $site {*}$origin $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_strip_east $site $east_x [lindex $origin 1] $orient HORIZONTAL $east_sites $site_width
    continue
  }
  if {[$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3]} {
    continue
  }
  set west_sites [expr {([lindex $keepout 0] - $row_halo - [lindex $origin 0]) / $site_width}]
  set east_x [expr {[lindex $origin 0] + $site_width * int(ceil(double([lindex $keepout 2] + $row_halo - [lindex $origin 0]) / $site_width))}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site {*}$origin $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [lindex $origin 1] $orient HORIZONTAL $east_sites $site_width
}

puts "floorplan: slices [format %.3f $slice_width] x [format %.3f $slice_height] um, spine [format %.3f $spine_bottom] to [format %.3f $spine_top] um"
puts "floorplan: strips west of [format %.3f [expr {double($strip_west) / $dbu}]] um and east of [format %.3f [expr {double($strip_east) / $dbu}]] um"
puts "floorplan: keep-out centre [format %.3f $keepout_x] [format %.3f $keepout_y] um"
