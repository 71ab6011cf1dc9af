# ELECTRICAL REPAIR OF THE SLICE AT THE GLOBAL ROUTE
#
# The slice's POST_GLOBAL_ROUTE_TCL. The stock global-route step repairs slew to SLEW_MARGIN on the
# global route's estimates. On slice_route_13 sign-off's extraction still found one net over the slew
# limit (23 pins over 0.32 ns at SS, on the net of _69409_/B1) and two register clock pins over 60 ps
# at TT (u_memif.beat_data[27]'s leaf, 66.5 ps), run rmc_slice_r13. The electrical ECO on the routed
# database mended both, but the wires that it laid next to held ones broke routing rules. On the same
# slice's global route (this flow, run slice_grt_probe37) the net already read 0.363 ns and the leaf
# 90.9 ps at the slow corner: the stock step's timing repair, which runs after its slew repair, can
# remove a slew buffer, and each of the two leaves carries two tag SRAMs' clock pins beside its flops.
# Here the edits are made before detailed routing, on the global route's estimates, so that the
# router lays every wire:
#   1. A clock leaf whose register or memory clock pins read over GRT_CLOCK_SLEW (ns, the worst
#      corner loaded) gets the next larger clock buffer of its own threshold voltage (BUFx12 ->
#      BUFx16f -> BUFx24), and is timed and sized again, GRT_CLOCK_STEPS times at most. The slice
#      takes one step: with two, clkbuf_leaf_225 went on to BUFx24 (0.0760 to 0.0672 ns here), and
#      sign-off's VSS drop at that buffer read 0.405% against the slice's 0.4% (run rmc_slice_37).
#   2. repair_design again, with GRT_SLEW_MARGIN percent of margin on slew and capacitance.
#   3. If either changed a cell: legalisation and the incremental global route, setup and hold repair
#      with the flow's margins and without buffer removal (the sized leaves clock their registers
#      earlier), legalisation and the incremental route, repair_design once more (legalised if it added
#      cells), and the guides written again for the detailed router.
# Each step prints what it changed, and the worst clock pins and signal pins before and after.
# Sign-off judges clock slew at TT against 60 ps; the leaf of slice_route_13 read 66.5 ps at TT and
# 87.9 ps at SS in sign-off's extraction (rmc_slice_r13), and 90.9 ps at the slow corner here, so the
# global route's estimate of that leaf is within 4% of the extraction, and 0.070 ns at the slow
# corner is about 53 ps at TT.
#
# With GRT_ELECTRICAL_REPORT=1 nothing is changed: it only reports (make slice-grt-again
# GRT_ELECTRICAL_REPORT=1 runs the global route alone with it). It runs only inside the global-route
# step, whose routes the estimates read: the guides file alone gives none (GRT-0008).

proc grt_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[[ord::get_db] getChip] eq "NULL"} {
  error "grt_electrical: no design is loaded; this is the global-route step's POST_GLOBAL_ROUTE_TCL"
}

set ::grt_clock_slew [grt_env GRT_CLOCK_SLEW 0.0]
set ::grt_slew_margin [grt_env GRT_SLEW_MARGIN 0]
set ::grt_clock_steps [grt_env GRT_CLOCK_STEPS 1]
set ::grt_report_only [grt_env GRT_ELECTRICAL_REPORT 0]
set ::grt_report_count [grt_env GRT_REPORT_COUNT 12]
set ::grt_next_buffer {BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

# The worst slew at a pin over the corners loaded, in ns.
proc grt_pin_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "grt_electrical: no timing pin for $name"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    return 0.0
  }
  return [expr {[sta::time_ui_sta $slew] * 1e9}]
}

# Clock leaves: {slew net driver master pin} for each clock net that drives register, clock gate or
# memory clock pins, as sign-off's clock slew counts them.
proc grt_clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[$iterm getMTerm] getName] ni {CLK clk}} {
        continue
      }
      set slew [grt_pin_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver ne "NULL" && $worst_pin ne ""} {
      lappend leaves [list $worst [$net getName] [$driver getName] [[$driver getMaster] getName] $worst_pin]
    }
  }
  return [lsort -real -decreasing -index 0 $leaves]
}

# Signal pins: {slew pin net} for every input pin of a signal net, worst first.
proc grt_signal_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list [grt_pin_slew $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $pins]
}

proc grt_report {label} {
  set leaves [grt_clock_leaves]
  set pins [grt_signal_pins]
  utl::info FLW 270 "GRT electrical ($label): [llength $leaves] clock leaves, [llength $pins] signal input pins."
  foreach leaf [lrange $leaves 0 [expr {$::grt_report_count - 1}]] {
    lassign $leaf slew net driver master pin
    utl::info FLW 271 "  clock leaf $net ($driver, $master): [format %.4f $slew] ns at $pin"
  }
  foreach bar {0.060 0.050 0.045 0.040} {
    set count 0
    foreach leaf $leaves {
      if {[lindex $leaf 0] > $bar} { incr count }
    }
    utl::info FLW 272 "  clock leaves over $bar ns: $count"
  }
  foreach entry [lrange $pins 0 [expr {$::grt_report_count - 1}]] {
    lassign $entry slew pin net
    utl::info FLW 273 "  signal pin $pin (net $net): [format %.4f $slew] ns"
  }
  foreach bar {0.320 0.256 0.224 0.192 0.160} {
    set count 0
    set nets {}
    foreach entry $pins {
      if {[lindex $entry 0] > $bar} {
        incr count
        dict set nets [lindex $entry 2] 1
      }
    }
    utl::info FLW 274 "  signal pins over $bar ns: $count, on [dict size $nets] nets"
  }
  if {[info exists ::env(GRT_REPORT_PINS)]} {
    foreach name $::env(GRT_REPORT_PINS) {
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
        utl::info FLW 275 "  pin $name: not in this database"
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set drive ""
      if {$driver ne "NULL"} {
        set drive " driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [llength [$net getITerms]] pins"
      }
      utl::info FLW 276 "  pin $name (net [$net getName]$drive): [format %.4f [grt_pin_slew $iterm]] ns"
    }
  }
}

# Legalisation and the incremental global route, then new estimates. An edit made through odb (the
# leaf sizing) leaves the estimator with nets marked stale, and the next repair stops with EST-0104
# until the placement estimates are made once (seen on this slice's global route, runs est_tests37
# and est_probe37, runs/probes/est_state_probe.tcl); the global route's estimates then replace them.
proc grt_legalise_and_route {{started 0}} {
  if {!$started} {
    global_route -start_incremental
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

grt_report before
if {$::grt_report_only} {
  utl::info FLW 281 "GRT electrical: report only (GRT_ELECTRICAL_REPORT=1), nothing changed."
  return
}

# 1. CLOCK LEAVES
# A sized leaf is timed again, and sized once more while it reads over the bar (GRT_CLOCK_STEPS).
set upsized 0
for {set round 1} {$::grt_clock_slew > 0 && $round <= $::grt_clock_steps} {incr round} {
  set sized_now 0
  global_route -start_incremental
  foreach leaf [grt_clock_leaves] {
    lassign $leaf slew net driver_name master pin
    if {$slew <= $::grt_clock_slew} {
      break
    }
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} $master -> size flavor] || ![dict exists $::grt_next_buffer $size]} {
      utl::warn FLW 280 "GRT electrical: clock leaf $net reads [format %.4f $slew] ns at $pin, and its driver $driver_name ($master) has no larger size here."
      continue
    }
    set new [dict get $::grt_next_buffer $size]_ASAP7_75t_$flavor
    set driver [[ord::get_db_block] findInst $driver_name]
    $driver swapMaster [[ord::get_db] findMaster $new]
    incr sized_now
    utl::info FLW 277 "GRT electrical: clock driver $driver_name $master -> $new ([format %.4f $slew] ns at $pin)."
  }
  grt_legalise_and_route 1
  if {$sized_now == 0} {
    break
  }
  incr upsized $sized_now
}
utl::info FLW 278 "GRT electrical: $upsized clock driver sizings (GRT_CLOCK_SLEW $::grt_clock_slew ns)."

# 2. SIGNAL SLEW AND CAPACITANCE
# The stock step's timing repair runs after its slew repair, and its buffer removal can undo a slew
# buffer: on slice_route_13's global route the 55 pins of net8528 (driver place8533) read 0.363 ns
# after it. So the slew repair runs again here, and the timing repair below keeps its buffers.
proc grt_repair_design {} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_design -slew_margin $::grt_slew_margin -cap_margin $::grt_slew_margin -verbose
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  utl::info FLW 279 "GRT electrical: repair_design with a margin of $::grt_slew_margin% added $added cells."
  return $added
}
set added 0
if {$::grt_slew_margin > 0} {
  set added [grt_repair_design]
}

# 3. TIMING AGAIN, SLEW ONCE MORE, AND THE GUIDES
if {$upsized > 0 || $added > 0} {
  grt_legalise_and_route
  set removal [expr {[info exists ::env(SKIP_BUFFER_REMOVAL)] ? $::env(SKIP_BUFFER_REMOVAL) : ""}]
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper
  if {$removal eq ""} {
    unset ::env(SKIP_BUFFER_REMOVAL)
  } else {
    set ::env(SKIP_BUFFER_REMOVAL) $removal
  }
  grt_legalise_and_route
  if {$::grt_slew_margin > 0 && [grt_repair_design] > 0} {
    grt_legalise_and_route
  }
  report_worst_slack -max
  report_worst_slack -min
  grt_report after
  write_guides $::env(RESULTS_DIR)/route.guide
}
