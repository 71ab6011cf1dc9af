# CHAIN ENDS
# The slice or scan flop at one end of a chain, from its port's net through buffers, inverters and
# the AND gates of clamps and chain tails. A slice found wins over the flop behind a clamp's enable.
proc chain_end {net direction} {
  set found ""
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "head" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$master isBlock]} {
          return $inst
        }
        if {[string match SDFH* [$master getName]]} {
          if {$found eq "" && ($direction eq "tail" || [[$iterm getMTerm] getName] eq "SI")} {
            set found $inst
          }
          continue
        }
        if {![regexp {^(BUF|HB[0-9]|INV|AND2)} [$master getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
          if {$direction eq "head" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend further [$other getNet]
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

# The strip under which a scan port belongs, the side of its chain's end
proc chain_side {bterm} {
  set name [$bterm getName]
  set inst [chain_end [$bterm getNet] [expr {[string match scan_in* $name] ? "head" : "tail"}]]
  if {$inst eq ""} {
    utl::error FLW 270 "Scan pins: no chain end found from $name."
  }
  set box [$inst getBBox]
  expr {[$box xMin] + [$box xMax] < [[[ord::get_db_block] getDieArea] xMax] ? "west" : "east"}
}

# STRAP INTERVALS
# Supply straps on M7 that reach within 3 um of the north or south edge, as {edge x0 x1} in um, with
# 0.1 um each side for the clearance of a pin's wire
proc strap_intervals {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {3 * $dbu}]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        set x0 [expr {double([$wire xMin]) / $dbu - 0.1}]
        set x1 [expr {double([$wire xMax]) / $dbu + 0.1}]
        if {[$wire yMax] >= [$die yMax] - $reach} {
          lappend intervals [list top $x0 $x1]
        }
        if {[$wire yMin] <= [$die yMin] + $reach} {
          lappend intervals [list bottom $x0 $x1]
        }
      }
    }
  }
  return [lsort -unique $intervals]
}

# SCAN PIN SIDES AFTER GLOBAL PLACEMENT
# pins.tcl takes the chain ends where scan_stitch.tcl cut them, on the placement made without pins,
# which gathers the top's logic about the die's centre. Global placement can carry an end across the
# centre (chain 34's head from x = 293 to 113 um), so such a pin then moves under the other strip, to
# the free M7 track nearest the end, two tracks clear of the other pins and clear of the straps.
proc scan_pins_follow_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set pitch [$layer getPitch]

  # Pin ranges as in pins.tcl, 4 um past the strip rows
  set die_centre [expr {[$die xMax] / 2}]
  set spine_low [$die yMax]
  set spine_high 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
      set spine_low [expr {min($spine_low, [$box yMin])}]
      set spine_high [expr {max($spine_high, [$box yMax])}]
    }
  }
  set strip_west 0
  set strip_east [$die xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $spine_low && [$box yMin] < $spine_high} continue
    if {[$box xMax] < $die_centre} {
      set strip_west [expr {max($strip_west, [$box xMax])}]
    } else {
      set strip_east [expr {min($strip_east, [$box xMin])}]
    }
  }
  set ranges [dict create west [list 0 [expr {$strip_west + 4 * $dbu}]] east [list [expr {$strip_east - 4 * $dbu}] [$die xMax]]]

  # Tracks taken by pins and straps
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= [$die yMin] + $dbu && [[$box getTechLayer] getName] eq "M7"} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set blocked {}
  foreach interval [strap_intervals] {
    lassign $interval edge x0 x1
    if {$edge eq "bottom"} {
      lappend blocked [list [expr {$x0 * $dbu}] [expr {$x1 * $dbu}]]
    }
  }

  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[} $name]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [chain_side $bterm]
    if {($x < $die_centre) == ($side eq "west")} continue
    set end [chain_end [$bterm getNet] [expr {[string match scan_in* $name] ? "head" : "tail"}]]
    set end_x [expr {([[$end getBBox] xMin] + [[$end getBBox] xMax]) / 2}]
    lassign [dict get $ranges $side] low high
    set best ""
    foreach track [[$block findTrackGrid $layer] getGridX] {
      if {$track < $low || $track > $high} continue
      set free 1
      foreach interval $blocked {
        if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
          set free 0
        }
      }
      foreach other $taken {
        if {abs($other - $track) < 2 * $pitch} {
          set free 0
        }
      }
      if {$free && ($best eq "" || abs($track - $end_x) < abs($best - $end_x))} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 274 "Scan pins: no free track for $name under the $side strip."
    }
    place_pin -pin_name $name -layer M7 -location [list [expr {double($best) / $dbu}] 0] \
      -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] -force_to_die_boundary
    lappend taken $best
    incr moved
  }
  return $moved
}
