read_db $::env(PLACED_DB)
if {[info exists ::env(BREAK_TCL)] && $::env(BREAK_TCL) ne ""} {
  source $::env(BREAK_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SLICES
# Spine rows cross the die's centre line. The other rows stand in the strips beside the slices.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
    set spine_bottom [expr {min($spine_bottom, [um [$box yMin]] - 2.0)}]
    set spine_top [expr {max($spine_top, [um [$box yMax]] + 2.0)}]
  }
}
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmc_slice"} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  if {[um [$box yMin]] >= $spine_top - 0.01} {
    set row north
    set orient R0
  } elseif {[um [$box yMax]] <= $spine_bottom + 0.01} {
    set row south
    set orient MX
  } else {
    fail "[$inst getName] overlaps the spine"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] in the $row row is [$inst getOrient], not $orient"
  }
  dict lappend rows $row [list [um [$box xMin]] [um [$box xMax]] [$inst getName]]
}
set slice_west [um [$die xMax]]
set slice_east [um [$die xMin]]
dict for {row slices} $rows {
  foreach slice $slices {
    set slice_west [expr {min($slice_west, [lindex $slice 0])}]
    set slice_east [expr {max($slice_east, [lindex $slice 1])}]
  }
  if {[llength $slices] != 4} {
    fail "[llength $slices] slices in the $row row"
    continue
  }
  set slices [lsort -real -index 0 $slices]
  set edges [list [list [um [$die xMin]] [um [$die xMin]] die] {*}$slices [list [um [$die xMax]] [um [$die xMax]] die]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    if {$gap > 12.0} {
      fail "[format %.2f $gap] um channel west of [lindex $edges $i 2] in the $row row"
    }
  }
}
if {$spine_top - $spine_bottom > 80.5} {
  fail "spine of [format %.2f [expr {$spine_top - $spine_bottom}]] um"
}

# KEEP-OUT
set centre_x [expr {[um [$die xMax]] * 2 / 3}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box xMin]] + 20 - $centre_x) < 1 && abs([um [$box yMin]] + 20 - $centre_y) < 1 \
      && abs([um [$box getDX]] - 40) < 0.01 && abs([um [$box getDY]] - 40) < 0.01 && ![$blockage isSoft]} {
    set found 1
    set keepout $box
  }
}
if {!$found} {
  fail "no hard 40 x 40 um placement blockage at ([format %.1f $centre_x], [format %.1f $centre_y]) um"
} else {
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] \
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail "keep-out has no routing blockage on $layer"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
}

# PIN SIDES
# North and south pins stand at a strip, within 2 um of the slice edges, so that their nets run
# down the strip and can be buffered there: the AHB and power-state pins, scan_en and test_mode at
# the west strip, each scan_in and scan_out at the strip on the side of its chain's end (SCAN PIN
# SIDES below).
set sides {
  west  {M4 M6} {clk rst_n host_*}           {}
  east  {M4 M6} {mem_*}                      {}
  north {M5 M7} {hclk hresetn ahb_* pwr_*}   west
  south {M5 M7} {scan_en test_mode}          west
  south {M5 M7} {scan_in* scan_out*}         chain
}
set scan_pin_x [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side layers patterns strip} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        set allowed $layers
        set expected_strip $strip
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" :
                      $y >= [$die yMax] - 1000 ? "north" : "south"}]
      set layer [[$box getTechLayer] getName]
      set strip [expr {[um $x] <= $slice_west + 2.0 ? "west" : [um $x] >= $slice_east - 2.0 ? "east" : ""}]
      if {$side ne $expected || $layer ni $allowed} {
        fail "$name on the $side edge on $layer"
      } elseif {$side in {west east} && ([um $y] < $spine_bottom || [um $y] > $spine_top)} {
        fail "$name on the $side edge outside the spine"
      } elseif {$side in {north south} && $strip eq ""} {
        fail "$name on the $side edge beside the slices, not at a strip"
      } elseif {$side in {north south} && $expected_strip eq "chain"} {
        dict set scan_pin_x $name [um $x]
      } elseif {$side in {north south} && $strip ne $expected_strip} {
        fail "$name on the $side edge at the $strip strip, not the $expected_strip"
      }
    }
  }
}

# UTILIZATION
# The top's cells sit in the spine rows and, for the north and south port nets, in the four strips.
# Each must keep room for the repeaters and hold buffers that clock tree and routing add, so each is
# held to 60% on its own.
proc row_part {box} {
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $::spine_bottom && $y < $::spine_top} {
    return spine
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$y > $::spine_top ? "north" : "south"}]-[expr {$x < $::die_centre ? "west" : "east"}]
}

set parts {spine north-west north-east south-west south-east}
set row_area [dict create]
set cell_area [dict create]
foreach part $parts {
  dict set row_area $part 0.0
  dict set cell_area $part 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_area [row_part $box] [expr {[dict get $row_area [row_part $box]] + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set part [row_part [$inst getBBox]]
  dict set cell_area $part [expr {[dict get $cell_area $part] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach part $parts {
  if {[dict get $row_area $part] == 0.0} {
    if {[dict get $cell_area $part] > 0.0} {
      fail [format "%.0f um2 of cells in the %s, which has no rows" [dict get $cell_area $part] $part]
    }
    continue
  }
  set utilization [expr {100.0 * [dict get $cell_area $part] / [dict get $row_area $part]}]
  puts [format "%s utilization %.1f%% (%.0f um2 of cells and taps in %.0f um2 of rows)" $part $utilization \
    [dict get $cell_area $part] [dict get $row_area $part]]
  if {$utilization > 60.0} {
    fail [format "%s rows %.1f%% full" $part $utilization]
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal [$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    fail "signal [$net getName] has special wiring"
    break
  }
}

# SCAN CHAINS
# Chains 0 to 31 run through the slices and leave them through the clamps. The top's own chains
# 32 to 36 are followed from scan_in through SI and QN to scan_out, through any repair buffers,
# and every flop on a chain must be clocked from that chain's clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc next_flops {net} {
  set found {}
  set nets [list $net]
  set ports {}
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach each $nets {
      foreach bterm [$each getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          lappend further [[$inst findITerm Y] getNet]
        } elseif {[string match "AND2*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"
                  && [driving_port [[$inst findITerm B] getNet]] eq "test_mode"} {
          # The chain's tail gate (scan_stitch.tcl): the port is 0 outside test mode.
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list $found $ports]
}

# Input buffers and repair buffers may stand between a port and its slice pin.
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Ports that a slice's scan output reaches through its clamp, the AND with test_mode and buffers
proc driven_ports {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach each $nets {
      foreach bterm [$each getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9]|AND2)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return $ports
}

# Where each chain starts and ends, by port, in um from the west edge
set chain_end_x [dict create]
set slice_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmc_slice"} continue
  set centre [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match "scan_in*" $pin] && [string match "scan_in*" [set port [driving_port [$iterm getNet]]]]} {
      incr slice_chains
      dict set chain_end_x $port $centre
    } elseif {[string match "scan_out*" $pin]} {
      foreach port [driven_ports [$iterm getNet]] {
        dict set chain_end_x $port $centre
      }
    }
  }
}
if {$slice_chains != 32} {
  fail "$slice_chains slice chains reach a scan_in port, not 32"
}

set chain_clocks {32 clk 33 clk 34 clk 35 clk 36 hclk}
set on_chain [dict create]
dict for {chain clock} $chain_clocks {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$head eq "NULL" ? "NULL" : [$head getNet]}]
  set length 0
  set ending ""
  while {$net ne "NULL"} {
    lassign [next_flops $net] flops ports
    if {[llength $flops] != 1} {
      set ending $ports
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "scan chain $chain runs into [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $clock} {
      fail "scan chain $chain ($clock) holds [$flop getName], clocked from '$root'"
    }
    if {$length == 0} {
      dict set chain_end_x "scan_in\[$chain\]" [um [lindex [$flop getLocation] 0]]
    }
    dict set chain_end_x "scan_out\[$chain\]" [um [lindex [$flop getLocation] 0]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ending ne [list "scan_out\[$chain\]"] || $length == 0} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops, ends at '$ending')"
  } else {
    puts "scan chain $chain ($clock): $length flops"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  } elseif {[string match DFF* $master]} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}

# SCAN PIN SIDES
# A scan_in stands under the strip on the side of its chain's head, a scan_out under the side of its
# tail, and a slice's chain takes its slice's side.
dict for {name x} $scan_pin_x {
  if {![dict exists $chain_end_x $name]} {
    fail "$name reaches no chain"
    continue
  }
  set end [dict get $chain_end_x $name]
  set end_side [expr {[um $die_centre] > $end ? "west" : "east"}]
  set pin_side [expr {$x <= $slice_west + 2.0 ? "west" : "east"}]
  if {$pin_side ne $end_side} {
    fail [format "%s at the %s strip, its chain's end at x = %.1f um in the %s" $name $pin_side $end $end_side]
  }
}
foreach chain {32 33 34 35 36} {
  set head "scan_in\[$chain\]"
  set tail "scan_out\[$chain\]"
  if {[dict exists $chain_end_x $head] && [dict exists $chain_end_x $tail]} {
    puts [format "scan chain %d from x = %.1f to %.1f um" $chain [dict get $chain_end_x $head] [dict get $chain_end_x $tail]]
  }
}

# SUPPLIES
foreach net {VDD_AON VDD_SW VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: floorplan, keep-out, pins, layers, scan chains and supplies as planned"
