# ECO TIMING EDIT OF THE TOP: CLOCK LEAVES ON A NEARER TREE NET
#
# Sourced by flow/common/eco.tcl (ECO_TIMING_TCL), with sign-off's extraction loaded (ECO_SPEF_DIR).
# The tree builder hung some leaf buffers on a tree net whose driver stands far away. On
# top_route_r6 the leaf clkbuf_leaf_19_clk_regs, at x = 231 um, hangs on clknet_4_15__leaf_clk_regs,
# whose driver stands at x = 351 um; its registers, u_power_seq.in_flight[2] among them, read their
# clock 116 ps after the driver's output, 91.2 ps after the mean of the port registers at SS against
# the port skew limit of 58.8 ps (run rmc_top_r6, check clocks). The driver of
# clknet_4_2__leaf_clk_regs stands 36 um from that leaf and its output switches 39 ps earlier.
#
# ECO_CLOCK_LEAF_MOVES lists pairs of a leaf buffer and the tree buffer whose output net it is to hang
# on. Each leaf's input moves to that net; the arrivals at the leaf's clock pins at both corners and
# the mean arrival of all the clock's registers are reported before and after. Both nets are routed
# again by eco.tcl (::eco_nets). Their extraction no longer fits them, so after the moves the session
# estimates every net from its placement and reads sign-off's extraction again without those nets
# (flow/common/spef_drop_nets.py), as eco.tcl reads it at its start.

namespace eval eco_clock_leaf {
  variable clock clk
}

# {corner ps ...}: the clock's rising arrival at a pin.
proc eco_clock_leaf::arrival {name} {
  variable clock
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 270 "ECO clock leaf: no pin $name."
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    utl::error FLW 271 "ECO clock leaf: no arrival of $clock at $name."
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

proc eco_clock_leaf::report {label leaf} {
  variable clock
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  set text "ECO clock leaf: $label [$leaf getName]"
  dict for {corner seconds} $means {
    append text [format "; %s mean %.1f ps" $corner [expr {$seconds * 1e12}]]
  }
  utl::info FLW 272 $text
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set line "    $name"
    dict for {corner ps} [arrival $name] {
      append line [format " %s %.1f" $corner $ps]
    }
    utl::info FLW 273 $line
  }
}

proc eco_clock_leaf::run {} {
  set block [ord::get_db_block]
  set moves [expr {[info exists ::env(ECO_CLOCK_LEAF_MOVES)] ? $::env(ECO_CLOCK_LEAF_MOVES) : ""}]
  if {[llength $moves] == 0 || [llength $moves] % 2} {
    utl::error FLW 274 "ECO clock leaf: ECO_CLOCK_LEAF_MOVES needs pairs of a leaf and a tree buffer, not '$moves'."
  }
  set changed {}
  foreach {leaf_name parent_name} $moves {
    set leaf [$block findInst $leaf_name]
    set parent [$block findInst $parent_name]
    if {$leaf eq "NULL" || $parent eq "NULL"} {
      utl::error FLW 275 "ECO clock leaf: no instance $leaf_name or $parent_name."
    }
    set input [$leaf findITerm A]
    set old [$input getNet]
    set new [[$parent findITerm Y] getNet]
    if {$old eq "NULL" || $new eq "NULL" || [$old getSigType] ne "CLOCK" || [$new getSigType] ne "CLOCK"} {
      utl::error FLW 276 "ECO clock leaf: $leaf_name/A and $parent_name/Y must both be on clock nets."
    }
    report "before the move," $leaf
    $input disconnect
    $input connect $new
    lappend changed [$old getName] [$new getName]
    utl::info FLW 277 "ECO clock leaf: $leaf_name/A moved from [$old getName] to [$new getName]."
  }
  set changed [lsort -unique $changed]
  set ::eco_nets [lsort -unique [concat $::eco_nets $changed]]

  # Estimates for every net, then the extraction for all but the changed nets.
  estimate_parasitics -placement
  set folder [file join $::env(RESULTS_DIR) eco_clock_leaf_spef]
  file mkdir $folder
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set copy [file join $folder $file]
    exec python3 [file join [file dirname [info script]] .. common spef_drop_nets.py] \
      [file join $::env(ECO_SPEF_DIR) $file] $copy {*}$changed
    read_spef -corner $corner $copy
  }
  foreach {leaf_name parent_name} $moves {
    report "after the move," [$block findInst $leaf_name]
  }
}

eco_clock_leaf::run
