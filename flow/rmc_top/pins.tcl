set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Spine rows cross the die's centre line, and strip rows lie north and south of them beside the
# slices.
set spine_low 1e9
set spine_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $die_width * $dbu / 2 && [$box xMax] >= $die_width * $dbu / 2} {
    set spine_low [expr {min($spine_low, double([$box yMin]) / $dbu)}]
    set spine_high [expr {max($spine_high, double([$box yMax]) / $dbu)}]
  }
}
set strip_west 0
set strip_east $die_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $spine_low * $dbu && [$box yMin] < $spine_high * $dbu} continue
  if {[$box xMax] < $die_width * $dbu / 2} {
    set strip_west [expr {max($strip_west, double([$box xMax]) / $dbu)}]
  } else {
    set strip_east [expr {min($strip_east, double([$box xMin]) / $dbu)}]
  }
}

# The north and south pin ranges reach 4 um past the strip rows, 2 um past the slice edges. Pins
# past the slice edge jog to the strip in the 5 um between the slice row and the die edge, so no
# port net crosses a slice.
set pins_west [expr {$strip_west + 4.0}]
set pins_east [expr {$strip_east - 4.0}]

# HOST (west, M4 and M6)
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [concat \
  clk rst_n host_req_valid host_req_ready host_req_write host_req_addr* host_req_be* host_req_wdata* host_req_id* \
  host_rsp_valid host_rsp_ready host_rsp_id* host_rsp_rdata* host_rsp_write host_rsp_err]

# MEMORY (east, M4 and M6)
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [concat \
  mem_req_valid mem_req_ready mem_req_write mem_req_addr* mem_req_id* mem_req_beat* mem_req_wdata* \
  mem_rsp_valid mem_rsp_ready mem_rsp_id* mem_rsp_beat* mem_rsp_write_ack mem_rsp_err mem_rsp_rdata*]

# AHB AND POWER STATE (north, over the west strip, M5 and M7)
# They run down the west strip to the AHB slave and the sequencer at the west end of the spine.
set_io_pin_constraint -region top:0-$pins_west -pin_names [concat \
  hclk hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready \
  ahb_hreadyout ahb_hresp ahb_hrdata* pwr_sw_en pwr_sw_good]

# TEST (south, M5 and M7)
# The chains are cut after the first global placement (scan_stitch.tcl), and this script runs after
# that, before the pin placer. Each scan_in stands under the strip on the side of its chain's head and
# each scan_out under the side of its tail, a slice's chain by its slice's column. A top chain's end
# that global placement then carries across the die's centre takes its pin along (post_global_place.tcl).
source [file join [file dirname [info script]] scan_pins.tcl]

set scan_pins [dict create west {scan_en test_mode} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[} $name match kind]} continue
  dict lappend scan_pins [chain_side $bterm] $name
}
set_io_pin_constraint -region bottom:0-$pins_west -pin_names [dict get $scan_pins west]
set_io_pin_constraint -region bottom:$pins_east-$die_width -pin_names [dict get $scan_pins east]
utl::info FLW 271 "Pins: [llength [dict get $scan_pins west]] test pins west, [llength [dict get $scan_pins east]] east."

# STRAP CLEARANCE
# The strips' M7 supply straps end 1.2 to 1.5 um short of the north and south edges, so a pin on
# their tracks would have to leave M7 at once and jog. The pin placer keeps off the straps and their
# via stacks, with a track's clearance each side. Two tracks apiece, 90 north pins then no longer fit
# M7 alone over the west strip (about 64 slots), so north and south pins may use M5 as well.
set excluded {}
foreach interval [strap_intervals] {
  lassign $interval edge x0 x1
  if {$x0 < $pins_west || $x1 > $pins_east} {
    lappend excluded -exclude $edge:[format %.3f $x0]-[format %.3f $x1]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excluded]
utl::info FLW 272 "Pins: [expr {[llength $excluded] / 2}] strap intervals kept free of pins."
