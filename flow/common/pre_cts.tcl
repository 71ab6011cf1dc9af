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
