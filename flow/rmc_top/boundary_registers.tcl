# BOUNDARY REGISTERS AT THEIR PINS
#
# A register whose D input is a port's only load, or whose output is a port's only driver, is moved
# after global placement to the row nearest its pin, and detailed placement then legalises it. The
# timing-driven placer left such registers where their other side pulls them: on top_route_15 the
# register of mem_rsp_rdata[69] stood 531 um west of its pin on the east edge, and the port paths
# missed setup by 104.8 ps at SS (run rmc_top_route15). The wire then lies on the register-to-register
# side, which has the whole cycle, and the port's own budget covers only the pin-to-register stretch.
# A register that reaches its port through one inverter or buffer moves too, and that cell with it.
# An output's register may reach it through a chain of up to four, each the only load of the one
# before but for a scan link, among them a gate with test_mode: timing-driven placement puts buffers there, and on the first placement
# of the closing top nine outputs stayed 72 to 244 um from their registers (make top-outputs).
#
# Only pins within BOUNDARY_REACH um of a row are served. Host and memory pins stand at the spine's
# height. North and south pins are served only where a strip of rows runs from the pin to the spine,
# and their registers then go to the spine at the strip's end: the clock tree stays in the spine,
# and the strip holds only the port net's buffers. On pwr_sw_en the placer had left the register
# 175 um east along the spine from the strip. A design with no register to move is an error, since
# then the rule no longer matches the netlist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(BOUNDARY_REACH)] ? $::env(BOUNDARY_REACH) : 20}] * $dbu)}]

proc boundary_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^(S?DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc boundary_is_gate {inst} {
  regexp {^(INV|BUF|HB[0-9])} [[$inst getMaster] getName]
}

# The input port that a net comes from, directly or through up to DEPTH inverters and buffers, or "".
proc boundary_input_port {net depth} {
  for {set level 0} {$level < $depth && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![boundary_is_gate [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc boundary_test_net {net} {
  expr {[boundary_input_port $net 8] eq "test_mode"}
}

# The input through which a cell of an output's chain leads back to its register: that of an inverter
# or buffer, or the other input of a two-input AND, OR, NAND or NOR with test_mode (synthesis maps
# pwr_sw_en to a NAND of the register's QN and test_mode inverted), which holds pwr_sw_en at 1
# in test mode. Without it the sequencer's register would stay where the placer puts it (R4-1).
proc boundary_chain_input {inst} {
  if {[boundary_is_gate $inst]} {
    return [$inst findITerm A]
  }
  if {![regexp {^N?(OR2|AND2)x} [[$inst getMaster] getName]]} {
    return ""
  }
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  if {[boundary_test_net [$a getNet]]} {
    return $b
  }
  if {[boundary_test_net [$b getNet]]} {
    return $a
  }
  return ""
}

# The register that a port ties to, directly or through one inverter or buffer, and that cell, or
# "". An output's port net may also feed a few cells inside the top (pwr_sw_en feeds the sequencer
# back). A port net that fans out wider stays where its loads pull it (mem_rsp_ready, 491 loads).
proc boundary_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} { return "" }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} { return "" }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[boundary_is_register $inst]} {
      return [expr {[[$iterm getMTerm] getName] eq "D" ? [list $inst ""] : ""}]
    }
    if {![boundary_is_gate $inst]} { return "" }
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} { return "" }
    set register [[lindex $loads 0] getInst]
    return [expr {[boundary_is_register $register] ? [list $register $inst] : ""}]
  }
  if {[$bterm getIoType] ne "OUTPUT"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[boundary_is_register $inst]} {
    return [expr {[llength $iterms] == 1 && [[$driver getMTerm] getName] in {Q QN} ? [list $inst ""] : ""}]
  }
  if {[boundary_chain_input $inst] eq "" || [llength $iterms] > 4} { return "" }
  set gates {}
  while {[set input [boundary_chain_input $inst]] ne ""} {
    if {[llength $gates] == 4} { return "" }
    lappend gates $inst
    set input_net [$input getNet]
    set source [$input_net getFirstOutput]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    set loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { incr loads }
    }
    if {$loads != 1 && ![boundary_is_register $inst]} { return "" }
  }
  if {[[$source getMTerm] getName] ni {Q QN} || ![boundary_is_register $inst]} { return "" }
  if {[boundary_from_input $inst]} { return "" }
  return [list $inst $gates]
}

# A register between two ports stays where the placer puts it, between its pins: mem_rsp_ready's,
# moved to the east edge, took rst_n from the west edge and missed setup by 6.8 ps on the tree.
proc boundary_from_input {register} {
  expr {[boundary_input_port [[$register findITerm D] getNet] 6] ne ""}
}

# Row boxes, as {xMin yMin xMax yMax}; spine rows cross the die's centre line
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set rows {}
set spine_low [$die yMax]
set spine_high [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
  }
}
set spine_rows {}
foreach row $rows {
  if {[lindex $row 1] >= $spine_low && [lindex $row 3] <= $spine_high} {
    lappend spine_rows $row
  }
}

# The nearest point of ROWS, in which a cell WIDTH by HEIGHT fits, to the point PX PY, as
# {distance x y}
proc boundary_nearest {rows px py width height} {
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
  return $best
}

set moved 0
set through_gate 0
set far 0
set total_shift 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk hclk}} continue
  set found [boundary_register $bterm]
  if {$found eq ""} continue
  lassign $found inst gate
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  set pin_box [[lindex $pins 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  set best [boundary_nearest $rows $px $py $width $height]
  if {$best eq "" || [lindex $best 0] > $reach} {
    incr far
    continue
  }
  if {$py >= [$die yMax] - $dbu || $py <= [$die yMin] + $dbu} {
    set best [boundary_nearest $spine_rows $px $py $width $height]
  }
  lassign [$inst getLocation] old_x old_y
  lassign $best distance x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach cell $gate {
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
  }
  if {$gate ne ""} {
    incr through_gate
  }
  incr moved
  set total_shift [expr {$total_shift + abs($x - $old_x) + abs($y - $old_y)}]
}

if {$moved == 0} {
  utl::error FLW 260 "Boundary registers: no register ties directly to a port within reach of a row."
}
utl::info FLW 261 [format "Boundary registers: %d moved to the row nearest their pin (mean shift %.1f um), %d of them with the gates to their port; %d more serve pins beyond %.0f um of a row and stay." \
  $moved [expr {double($total_shift) / $moved / $dbu}] $through_gate $far [expr {double($reach) / $dbu}]]
