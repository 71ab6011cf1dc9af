# TAG SRAM VIAS
# The tag SRAMs' supply pins are M4 bars 96 nm tall, and the grid builder gives each via from the tag
# grid's M5 straps an M4 pad of the pin's full height. The kit's deck counts 96 nm, an even multiple
# of M4's 24 nm width, against rule M4.W.3: the pads of 1,376 such vias made 1,274 markers in the top's
# deck run (rmc_top_route23). Each of them is swapped here for a via of one cut row whose M4 pad is
# 72 nm tall (three widths), centred on the pin; the M5 side keeps its enclosure. The SRAMs' cell
# obstructs M1 to M4 over its whole area, so no signal runs beside the pads.
#
# Runs on the current block: from POST_PDN_TCL in the flow, and on a routed slice through
# flow/common/db_edit.tcl. Prints the count it swapped; a block with tag SRAMs and none to swap on
# a first run stops.
set block [ord::get_db_block]
set pad_height 72
set tag_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend tag_boxes [$inst getBBox]
  }
}

proc inside_tag {sbox boxes} {
  foreach box $boxes {
    if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
        [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
set made [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![inside_tag $sbox $tag_boxes]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      if {[$sbox getDY] == $pad_height} {
        incr kept
        continue
      }
      set old [$via getName]
      if {![dict exists $made $old]} {
        set params [$via getViaParams]
        set cut [$params getYCutSize]
        $params setNumCutRows 1
        $params setYBottomEnclosure [expr {($pad_height - $cut) / 2}]
        set new [odb::dbVia_create $block "${old}_pad$pad_height"]
        $new setViaParams $params
        dict set made $old $new
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $made $old] $x $y $type
      incr swapped
    }
  }
}
utl::info FLW 270 "tag SRAM vias: $swapped swapped for a ${pad_height} nm M4 pad, $kept already so."
if {[llength $tag_boxes] > 0 && $swapped + $kept == 0} {
  utl::error FLW 271 "tag SRAM vias: no via on the tag SRAMs' M4 pins was found."
}
