# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and M6, at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the flops around
# them. They are taken off the clock here and joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 201 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock before the tree."

# BLOCK CLOCK PINS
# A level can take its hardened blocks off the clock too, so that their insertion does not set the
# tree's, and give them a tree of their own after it (SLICE_CLOCK_TCL at the top).
set ::block_clock_pins {}
if {[info exists ::env(CTS_DETACH_MASTERS)] && $::env(CTS_DETACH_MASTERS) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(CTS_DETACH_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend ::block_clock_pins $iterm
    $iterm disconnect
  }
  utl::info FLW 205 "Took [llength $::block_clock_pins] block clock pins off the clock before the tree."
}

# WIDE CLOCK GATES
if {[info exists ::env(CLOCK_GATE_SPLIT_TCL)] && $::env(CLOCK_GATE_SPLIT_TCL) ne ""} {
  source $::env(CLOCK_GATE_SPLIT_TCL)
}
