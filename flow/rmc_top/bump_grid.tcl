# BUMP STRAPS (M8 AND M9)
# Sourced by grid.tcl on the floorplan and by grid_eco.tcl on a routed top. M8 and M9 follow the bump
# map. Under each row and column of pads lie a VSS band and a supply band, so that every pad lands on
# its own net, and pairs of bands run halfway between the pads too. A supply band takes VDD_AON inside
# the spine and VDD_SW outside it, and the M9 supply bands are cut 1 um beyond each spine edge.
#
# The kit's deck allows M8 and M9 at most 2 um wide (M8.W.5, M9.W.5) and wants 1 um between two long
# M8 or M9 edges (M8.S.8, M9.S.8). Single straps 5 um wide broke the first rule at all 103 of them
# (run rmc_top_route23), so each band is drawn as straps of at most 2 um with gaps of at least 1 um.
# A band under a pad spans 7 um, 1 to 8 um from the pad's centre line, in three straps of 1.666 um:
# 5 um of metal, as the single 5 um straps had, and all of it under the 16 um pad.

set bump_band_offset 1.0
set bump_band_span 7.0
set bump_band_straps 3
set strip_band_span 5.0
set strip_band_straps 2

# The spine's rows are those that cross the die's centre line: their lowest and highest edge, in
# database units.
proc spine_rows {block} {
  set die_centre [expr {[[$block getDieArea] xMax] / 2}]
  set low [[$block getDieArea] yMax]
  set high 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  list $low $high
}

# The strips' inner ends: the east end of the west strip's rows and the west end of the east strip's,
# in database units. Without strips they are the core's edges.
proc strip_ends {block core_x1 core_x2 row_low row_high} {
  set die_centre [expr {[[$block getDieArea] xMax] / 2}]
  set west_end $core_x1
  set east_end $core_x2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_low && [$box yMin] < $row_high} continue
    if {[$box xMax] < $die_centre} {
      set west_end [expr {max($west_end, [$box xMax])}]
    } else {
      set east_end [expr {min($east_end, [$box xMin])}]
    }
  }
  list $west_end $east_end
}

# The straps of one band from lo to hi (um) across its length: n straps of equal width, the gaps
# taking what the database grid leaves over, so that no gap is under 1 um. Returns lo and hi of each
# strap in database units.
proc band_straps {lo hi n} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lo [expr {round($lo * $dbu)}]
  set hi [expr {round($hi * $dbu)}]
  set gap $dbu
  set width [expr {($hi - $lo - ($n - 1) * $gap) / $n}]
  if {$width > 2 * $dbu} {
    error "bump grid: a strap of [expr {double($width) / $dbu}] um is over the kit's 2 um"
  }
  set spare [expr {$hi - $lo - $n * $width}]
  set straps {}
  for {set i 0} {$i < $n} {incr i} {
    set x1 [expr {$lo + $i * $width + ($n > 1 ? ($i * $spare) / ($n - 1) : 0)}]
    lappend straps [list $x1 [expr {$x1 + $width}]]
  }
  return $straps
}

proc bump_strap {net layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbSBox_create $::bump_wire($net) $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

# A band of horizontal (M8) straps from y lo to hi, x1 to x2 um.
proc band_h {net lo hi x1 x2 n} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach strap [band_straps $lo $hi $n] {
    lassign $strap y1 y2
    bump_strap $net M8 $x1 [expr {double($y1) / $dbu}] $x2 [expr {double($y2) / $dbu}]
  }
}

# The straps of a vertical band that cross the M8 bands of their net: a VDD_SW strap only between
# the strips (::sw_x1 to ::sw_x2, um), where the M8 VDD_SW bands run. On the last pad column the third
# strap of the supply band lay east of them, and sign-off's grid check found it cut off (run
# rmc_top_route24, stopped).
proc kept_straps {net lo hi n} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kept {}
  foreach strap [band_straps $lo $hi $n] {
    lassign $strap x1 x2
    if {$net eq "VDD_SW" && ($x1 < round($::sw_x1 * $dbu) || $x2 > round($::sw_x2 * $dbu))} {
      continue
    }
    lappend kept $strap
  }
  return $kept
}

# A band of vertical (M9) straps from x lo to hi, y1 to y2 um.
proc band_v {net lo hi y1 y2 n} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach strap [kept_straps $net $lo $hi $n] {
    lassign $strap x1 x2
    bump_strap $net M9 [expr {double($x1) / $dbu}] $y1 [expr {double($x2) / $dbu}] $y2
  }
}

# The bands, the bump pins and the vias between M7, M8 and M9; the caller runs pdngen. Arguments in
# database units as spine_rows and strip_ends give them.
proc bump_grid {row_low row_high west_end east_end} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set off $::bump_band_offset
  set span $::bump_band_span
  set n $::bump_band_straps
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
    set ::bump_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]

  # M8, horizontal, under the pads and halfway between them. Over the strips the supply bands carry
  # VDD_AON, and they join the strips' M9 straps to their M7 straps.
  set strip_west [expr {double($west_end) / $dbu + 1.0}]
  set strip_east [expr {double($east_end) / $dbu - 1.0}]
  set ::sw_x1 [expr {$strip_west + 1.0}]
  set ::sw_x2 [expr {$strip_east - 1.0}]
  foreach y $bump_y {
    foreach centre [list $y [expr {$y + $pitch / 2}]] {
      if {$centre + $off + $span > $die_height} continue
      set y1 [expr {$centre + $off}]
      set y2 [expr {$centre + $off + $span}]
      band_h VSS [expr {$centre - $off - $span}] [expr {$centre - $off}] 0 $die_width $n
      if {$centre > $spine_bottom && $centre < $spine_top} {
        band_h VDD_AON $y1 $y2 0 $die_width $n
      } else {
        band_h VDD_AON $y1 $y2 0 $strip_west $n
        band_h VDD_SW $y1 $y2 [expr {$strip_west + 1.0}] [expr {$strip_east - 1.0}] $n
        band_h VDD_AON $y1 $y2 $strip_east $die_width $n
      }
    }
  }

  # M9, vertical. The halfway supply bands stay on VDD_SW across the spine and join the two slice rows.
  set split_low [expr {$spine_bottom - 1.0}]
  set split_high [expr {$spine_top + 1.0}]
  foreach x $bump_x {
    set x1 [expr {$x + $off}]
    set x2 [expr {$x + $off + $span}]
    band_v VSS [expr {$x - $off - $span}] [expr {$x - $off}] 0 $die_height $n
    band_v VDD_SW $x1 $x2 0 [expr {$split_low - 0.5}] $n
    band_v VDD_AON $x1 $x2 [expr {$split_low + 0.5}] [expr {$split_high - 0.5}] $n
    band_v VDD_SW $x1 $x2 [expr {$split_high + 0.5}] $die_height $n

    set centre [expr {$x + $pitch / 2}]
    if {$centre + $off + $span > $die_width} continue
    band_v VSS [expr {$centre - $off - $span}] [expr {$centre - $off}] 0 $die_height $n
    band_v VDD_SW [expr {$centre + $off}] [expr {$centre + $off + $span}] 0 $die_height $n
  }

  # M9 over the strips. A 5 um VDD_AON band down the middle of each strip takes the spine's M8 supply
  # bands to the strips' ends. For 0.27 mW in the strip cells (the timer's power at default activity),
  # the north end of the west strip read 21.57 mV (3.08%) of VDD_AON drop with the strips' M7 straps
  # alone and 11.01 mV (1.57%) with a single 5 um strap, of which 6 to 8 mV is already at the strip's
  # spine end. Without strips there is no room for them, and none is drawn.
  set half [expr {$::strip_band_span / 2}]
  foreach middle [list [expr {double($west_end) / $dbu / 2}] [expr {(double($east_end) / $dbu + $die_width) / 2}]] {
    if {$middle - $half < 0 || $middle + $half > $die_width} continue
    band_v VDD_AON [expr {$middle - $half}] [expr {$middle + $half}] 0 $die_height $::strip_band_straps
  }

  # SUPPLY PINS
  # Each bump is a pin of its net on each strap of the band under its pad: VSS west of the pad's
  # centre, the supply east of it.
  set layer [$tech findLayer M9]
  foreach name {VDD_AON VDD_SW VSS} {
    set net [$block findNet $name]
    set pin($name) [$block findBTerm $name]
    if {$pin($name) eq "NULL"} {
      set pin($name) [odb::dbBTerm_create $net $name]
    }
    $pin($name) setIoType INOUT
    $pin($name) setSigType [$net getSigType]
  }
  foreach bump $bumps {
    lassign $bump name net x y pad
    if {$net eq "VSS"} {
      set lo [expr {$x - $off - $span}]
    } else {
      set lo [expr {$x + $off}]
    }
    foreach strap [kept_straps $net $lo [expr {$lo + $span}] $n] {
      lassign $strap x1 x2
      set bpin [odb::dbBPin_create $pin($net)]
      odb::dbBox_create $bpin $layer $x1 [expr {round(($y - $pad / 2) * $dbu)}] $x2 [expr {round(($y + $pad / 2) * $dbu)}]
      $bpin setPlacementStatus FIRM
    }
  }

  define_pdn_grid -name bumps -existing
  add_pdn_connect -grid bumps -layers {M7 M8}
  add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch {0.114 0.114}
}
