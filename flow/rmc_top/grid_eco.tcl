# BUMP GRID ECO
# Draws M8, M9 and the bump pins of a routed top again from bump_grid.tcl, so that a database built
# with an earlier bump grid gets the current one without a new route. No signal runs on M8 or M9, and
# the vias from M7 land on the M7 supply straps only. Reads GRID_ECO_IN and writes GRID_ECO_OUT
# (odb); BUMP_MAP names the bump map.
#
# Taken off first: every M8 and M9 shape of VDD_AON, VDD_SW and VSS, every via of theirs with M8 or
# M9 as a layer, and the bump pins. The count of each is printed, and the run stops if no shape on M8
# or M9 was found, or if a strap over 2 um wide is drawn.
read_db $::env(GRID_ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] bump_grid.tcl]
# GRID_ECO_CASE: a bad input for make top-grid-cases, sourced before anything is changed.
if {[info exists ::env(GRID_ECO_CASE)]} {
  source $::env(GRID_ECO_CASE)
}

proc upper {layer} {
  expr {$layer ne "NULL" && [$layer getName] in {M8 M9 V7 V8}}
}

proc upper_shapes {block} {
  set shapes {}
  foreach name {VDD_AON VDD_SW VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[upper [$via getTopLayer]]} {
            lappend shapes $sbox
          }
        } elseif {[upper [$sbox getTechLayer]]} {
          lappend shapes $sbox
        }
      }
    }
  }
  return $shapes
}

set old [upper_shapes $block]
set straps 0
foreach sbox $old {
  if {![$sbox isVia]} {
    incr straps
  }
}
if {$straps == 0} {
  utl::error FLW 260 "grid ECO: no M8 or M9 shape of the supplies in $::env(GRID_ECO_IN)."
}
foreach sbox $old {
  odb::dbSBox_destroy $sbox
}
set pins 0
foreach name {VDD_AON VDD_SW VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
}
# Empty special wires go too.
foreach name {VDD_AON VDD_SW VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
}
utl::info FLW 261 "grid ECO: [llength $old] M8 and M9 shapes and vias and $pins bump pins taken off."

lassign [spine_rows $block] row_low row_high
set core [$block getCoreArea]
lassign [strip_ends $block [$core xMin] [$core xMax] $row_low $row_high] west_end east_end
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW
bump_grid $row_low $row_high $west_end $east_end
pdngen -dont_add_pins

set new [upper_shapes $block]
set pins 0
foreach name {VDD_AON VDD_SW VSS} {
  incr pins [llength [[$block findBTerm $name] getBPins]]
}
utl::info FLW 262 "grid ECO: [llength $new] M8 and M9 shapes and vias and $pins bump pins drawn."
set wide 0
foreach sbox $new {
  if {![$sbox isVia] && min([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
    incr wide
  }
}
if {$wide > 0} {
  utl::error FLW 263 "grid ECO: $wide M8 or M9 shapes are over 2 um wide."
}
write_db $::env(GRID_ECO_OUT)
