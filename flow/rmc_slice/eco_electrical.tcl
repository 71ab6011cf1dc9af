# ELECTRICAL ECO OF THE ROUTED SLICE
#
# An ECO_TIMING_TCL of flow/common/eco.tcl (make slice-eco-electrical), run with sign-off's extraction
# loaded (ECO_SPEF_DIR) and ECO_REPAIR=0, so that only these edits are made:
#   1. Clock leaves. A leaf buffer whose sinks read a slew over ECO_CLOCK_SLEW (ns, slow corner) gets
#      the next larger clock buffer of its own threshold voltage (BUFx12 -> BUFx16f -> BUFx24).
#      Sign-off judges clock slew at TT against 60 ps; on the slice routed in slice_route_13 the two
#      pins over it read 66.5 ps at TT and 87.9 ps at SS, a ratio of 1.32, so 60 ps at TT is about
#      79 ps at SS, and the default of 0.078 ns takes that with a small margin.
#   2. Slew and capacitance of the signal nets, by repair_design with a margin of ECO_SLEW_MARGIN
#      percent against the extracted wires.
#   3. Hold, by repair_timing -hold to HOLD_SLACK_MARGIN, for the paths whose clock the first edit
#      made earlier; setup is reported, not repaired.
# Each edit prints what it changed. The cells and nets that it touches are legalised and routed again
# by eco.tcl.

set eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.078}]
set eco_next_buffer {BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

# 1. CLOCK LEAVES
# Slews come in the session's time unit (ps with this kit's Liberty); the limit is given in ns.
set limit [sta::time_sta_ui [expr {$eco_clock_slew * 1e-9}]]
utl::info FLW 249 "ECO: clock sinks over $limit ([sta::unit_scale_abbreviation time]s) at the slow corner size up their driver."
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # Only the clock pins of registers, clock gates and memories count, as in sign-off's clock
    # slew; a clock net's other sinks are judged as signal pins.
    if {[[$iterm getMTerm] getName] ni {CLK clk}} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || $worst <= $limit} {
    continue
  }
  set clock_net [$net getName]
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} $master -> size flavor]} {
    utl::warn FLW 250 "ECO: clock net $clock_net reads [format %.1f $worst] at a sink, but its driver [$driver getName] is a $master, which this edit does not size."
    continue
  }
  if {![dict exists $eco_next_buffer $size]} {
    utl::warn FLW 251 "ECO: clock net $clock_net reads [format %.1f $worst] at a sink, and its driver [$driver getName] ($master) has no larger size here."
    continue
  }
  set new [dict get $eco_next_buffer $size]_ASAP7_75t_$flavor
  # An odb swap, as in the threshold-voltage swap: the pins keep their names and the extracted
  # parasitics stay on the nets (replace_cell stops here with EST-0104 on the mixed parasitics).
  $driver swapMaster [[ord::get_db] findMaster $new]
  incr upsized
  utl::info FLW 252 "ECO: clock driver [$driver getName] $master -> $new (worst sink slew [format %.1f $worst] at $worst_pin, slow corner)."
}
utl::info FLW 253 "ECO: $upsized clock drivers sized up."
# The swaps leave their nets marked for new estimates, which stops the next repair (EST-0104). The
# session's state is made again as eco.tcl made it: estimates, then the extraction over them. The
# swapped drivers' nets keep their extracted wires, which the swap does not change.
if {$upsized > 0} {
  estimate_parasitics -placement
  foreach {corner file} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
  }
  report_worst_slack -max
  report_worst_slack -min
}

# 2. SIGNAL SLEW AND CAPACITANCE
set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
repair_design -slew_margin $margin -cap_margin $margin -verbose
report_worst_slack -max
report_worst_slack -min

# 3. HOLD
repair_timing_helper -hold
report_worst_slack -max
report_worst_slack -min
report_tns
