# PROBE: THRESHOLD SWAP OF THE SLICE'S CLOCK LEAVES AND SLEW DRIVER, IN MEMORY
#
# Reads the libraries, layout, extraction and SDC of a sign-off run of the slice (SIGNOFF_RUN, default
# build/signoff/rmc_slice_r13) at one corner (CORNER, SS or TT), times the func mode, prints the worst
# slew on the net of _69409_/B1 and on the clock pins of clkbuf_leaf_225_clk_regs and
# clkbuf_leaf_226_clk_regs, swaps those leaves and that net's driver to SLVT, and prints them again.
# Nothing is written. Run: CORNER=TT openroad -no_init -exit runs/probes/slice_vt_probe.tcl
set run [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : "build/signoff/rmc_slice_r13"}]
set corner $::env(CORNER)
namespace eval ::so {}
# The sign-off run's own timer script names its inputs in its first lines (set ::so::NAME ...).
set channel [open $run/timing/func/$corner/sta.tcl]
while {[gets $channel line] >= 0 && ![string match "if *" $line]} {
  if {[regexp {^set ::so::(libs|odb|spef|helper) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef helper} {
  if {![info exists ::so::$name]} {
    error "probe: $run/timing/func/$corner/sta.tcl names no $name"
  }
}
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
source $::so::helper
set ::clock_tree_built 1
source flow/rmc_slice/rmc_slice.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set driver [[[[$block findInst _69409_] findITerm B1] getNet] getFirstOutput]
set leaves {clkbuf_leaf_225_clk_regs clkbuf_leaf_226_clk_regs}
proc worst {pins} {
  set value 0
  foreach pin $pins {
    set value [expr {max($value, [get_property $pin slew_max])}]
  }
  return $value
}
proc report {label} {
  set signal [get_pins -of_objects [get_nets -of_objects [get_pins _69409_/B1]]]
  set clock {}
  foreach leaf $::leaves {
    lappend clock {*}[get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]]]
  }
  puts [format "%s: slew net worst %.1f, clock leaves worst %.1f (%ss)" $label [worst $signal] [worst $clock] \
    [sta::unit_scale_abbreviation time]]
}
report "as routed"
foreach inst [list [$driver getInst] [$block findInst [lindex $leaves 0]] [$block findInst [lindex $leaves 1]]] {
  set master [[$inst getMaster] getName]
  regsub {_(L|R)$} $master _SL new
  puts "[$inst getName]: $master -> $new"
  $inst swapMaster [[ord::get_db] findMaster $new]
}
report "at SLVT"
