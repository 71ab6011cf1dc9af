set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The top's cells are on VDD_AON. The slices are a hardened partition whose VDD pin joins VDD_SW.
add_global_connection -net VDD_SW -inst_pattern {.*u_slice.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW

# SPINE GRID
# The core grid follows the core, so the core is narrowed to the spine rows while the grid is built
# and widened again in post_grid.tcl; the placer needs a core that holds the slices. Spine rows are
# those that cross the die's centre line. The M1 and M2 rails follow every row, the strips' rows too.
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
set row_low [[$block getDieArea] yMax]
set row_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
  }
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] $row_low [$core xMax] $row_high]

# M5 and M6 are kept sparse because the spine's buses run on M4 and M6.
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300 -nets {VDD_AON VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -nets {VDD_AON VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICE STRAPS
# M7 straps over every slice pick up its M6 supply pins for the M8 grid above. With a pair every
# 10.8 um, and 2 um halfway straps on M8 and M9, VDD_SW dropped 17.31 mV (2.47%) at g_slice[7] and
# VSS 2.16% against the specification's 2% (run rmc_top_route10c). A pair every 2.7 um (the widest
# M7 the kit allows is 0.544 um), with 5 um halfway straps, reads 11.83 mV (1.69%) at g_slice[7] in
# the grid probe against 17.30 mV for the grid before (runs top_grid_probe_m7 and
# top_grid_probe_before, make top-grid-probe). The straps cover 55% of M7 over the slices, where
# M7 carries only the port nets that cross them.
define_pdn_grid -name slices -macro -cells rmc_slice -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.4 -pitch 2.7 -offset 2.0 -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen -dont_add_pins
pdngen -reset

# STRIP STRAPS
# The strips' rails take VDD_AON from the spine's M6 straps through M7 straps that run the strips'
# full height, a pair every 2.7 um, since the M8 and M9 supply straps over the slice rows carry
# VDD_SW. The grid builder connects these straps to the rails and M6 straps already built, so each
# strip is built after the spine, one at a time on a core narrowed to it. That core reaches 0.2 um
# past the core's north and south edges, or the grid builder drops the vias of the outermost rows'
# ground rails (PDN-0195).
set reach [expr {round(0.2 * $dbu)}]
set west_end [$core xMin]
set east_end [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_low && [$box yMin] < $row_high} continue
  if {[$box xMax] < $die_centre} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_end [expr {min($east_end, [$box xMin])}]
  }
}
set strips [list west [list [$core xMin] $west_end] east [list $east_end [$core xMax]]]
foreach {side span} $strips {
  set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW
  $block setCoreArea [odb::new_Rect [lindex $span 0] [expr {[$core yMin] - $reach}] [lindex $span 1] [expr {[$core yMax] + $reach}]]
  define_pdn_grid -name strip_$side -voltage_domains CORE
  add_pdn_stripe -grid strip_$side -layer M7 -width 0.544 -spacing 0.4 -pitch 2.7 -offset 0.5 -nets {VDD_AON VSS}
  add_pdn_connect -grid strip_$side -layers {M2 M7}
  add_pdn_connect -grid strip_$side -layers {M6 M7} -cut_pitch {0.34 0.08}
  pdngen -dont_add_pins
  pdngen -reset
}
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW
$block setCoreArea [odb::new_Rect [$core xMin] $row_low [$core xMax] $row_high]

# BUMP STRAPS
# M8 and M9 follow the bump map. Under each row and column of pads lie a wide VSS strap and a wide
# supply strap, so that every pad lands on its own net, and pairs as wide run halfway between.
# A supply strap takes VDD_AON inside the spine and VDD_SW outside it, and the wide M9 supply
# straps are cut 1 um beyond each spine edge.
set spine_bottom [expr {double($row_low) / $dbu - 2.0}]
set spine_top [expr {double($row_high) / $dbu + 2.0}]

set bumps {}
set bump_x {}
set bump_y {}
set map [open $::env(BUMP_MAP)]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [string match "bump,*" $line]} continue
  lappend bumps [split $line ,]
  lappend bump_x [lindex $bumps end 2]
  lappend bump_y [lindex $bumps end 3]
}
close $map
set bump_x [lsort -real -unique $bump_x]
set bump_y [lsort -real -unique $bump_y]
set pitch [expr {[lindex $bump_x 1] - [lindex $bump_x 0]}]

foreach name {VDD_AON VDD_SW VSS} {
  set net [$block findNet $name]
  set ::strap_wire($name) [odb::dbSWire_create $net ROUTED]
}

proc strap {net layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbSBox_create $::strap_wire($net) $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

proc supply_net {y} {
  if {$y > $::spine_bottom && $y < $::spine_top} { return VDD_AON }
  return VDD_SW
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# M8, horizontal: 5 um under the pads and halfway between them. Over the strips the supply straps
# carry VDD_AON, and they join the strips' M9 straps to their M7 straps.
set strip_west [expr {double($west_end) / $dbu + 1.0}]
set strip_east [expr {double($east_end) / $dbu - 1.0}]
foreach y $bump_y {
  foreach {centre width} [list $y 5.0 [expr {$y + $pitch / 2}] 5.0] {
    if {$centre + 5 > $die_height} continue
    set y1 [expr {$centre + 1.0}]
    set y2 [expr {$centre + 1.0 + $width}]
    strap VSS M8 0 [expr {$centre - 1.0 - $width}] $die_width [expr {$centre - 1.0}]
    if {[supply_net $centre] eq "VDD_AON"} {
      strap VDD_AON M8 0 $y1 $die_width $y2
    } else {
      strap VDD_AON M8 0 $y1 $strip_west $y2
      strap VDD_SW M8 [expr {$strip_west + 1.0}] $y1 [expr {$strip_east - 1.0}] $y2
      strap VDD_AON M8 $strip_east $y1 $die_width $y2
    }
  }
}

# M9, vertical. The halfway supply straps stay on VDD_SW across the spine and join the two slice rows.
set split_low [expr {$spine_bottom - 1.0}]
set split_high [expr {$spine_top + 1.0}]
foreach x $bump_x {
  set x1 [expr {$x + 1.0}]
  set x2 [expr {$x + 6.0}]
  strap VSS M9 [expr {$x - 6.0}] 0 [expr {$x - 1.0}] $die_height
  strap VDD_SW M9 $x1 0 $x2 [expr {$split_low - 0.5}]
  strap VDD_AON M9 $x1 [expr {$split_low + 0.5}] $x2 [expr {$split_high - 0.5}]
  strap VDD_SW M9 $x1 [expr {$split_high + 0.5}] $x2 $die_height

  set centre [expr {$x + $pitch / 2}]
  if {$centre + 5 > $die_width} continue
  strap VSS M9 [expr {$centre - 6.0}] 0 [expr {$centre - 1.0}] $die_height
  strap VDD_SW M9 [expr {$centre + 1.0}] 0 [expr {$centre + 6.0}] $die_height
}

# M9 over the strips. A 5 um VDD_AON strap down the middle of each strip takes the spine's M8 supply
# straps to the strips' ends. For 0.27 mW in the strip cells (the timer's power at default activity),
# the north end of the west strip read 21.57 mV (3.08%) of VDD_AON drop with the strips' M7 straps
# alone and 11.01 mV (1.57%) with these straps, of which 6 to 8 mV is already at the strip's spine end.
foreach middle [list [expr {double($west_end) / $dbu / 2}] [expr {(double($east_end) / $dbu + $die_width) / 2}]] {
  strap VDD_AON M9 [expr {$middle - 2.5}] 0 [expr {$middle + 2.5}] $die_height
}

# SUPPLY PINS
# Each bump is a pin of its net on the wide M9 strap under its pad: VSS west of the pad centre,
# the supply east of it.
set layer [$tech findLayer M9]
foreach name {VDD_AON VDD_SW VSS} {
  set net [$block findNet $name]
  set pin($name) [odb::dbBTerm_create $net $name]
  $pin($name) setIoType INOUT
  $pin($name) setSigType [$net getSigType]
}
foreach bump $bumps {
  lassign $bump name net x y pad
  if {$net eq "VSS"} {
    set x1 [expr {$x - 6.0}]
  } else {
    set x1 [expr {$x + 1.0}]
  }
  set bpin [odb::dbBPin_create $pin($net)]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
    [expr {round(($x1 + 5.0) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
  $bpin setPlacementStatus FIRM
}

define_pdn_grid -name bumps -existing
add_pdn_connect -grid bumps -layers {M7 M8}
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch {0.114 0.114}
