# ECO EDITS OF THE TOP: CLOCK DELAY ON AN EARLY CLOCK GATE, AND AN EARLIER CLOCK FOR A LATE LAUNCH
#
# Sourced by the global-route stage (post_global_route.tcl, GRT_CLOCK_EDIT_TCL) on global-route
# parasitics, or by flow/common/eco.tcl (ECO_TIMING_TCL) on extracted parasitics. The tree stage's clock balance (clock_balance.tcl) moves each clock gate's
# clock pin onto the tree net whose arrival puts the registers behind it nearest the median, but only
# among nets driven within 60 um of the gate. The host response registers' gate
# (u_return_arbiter.u_output_gate) stands at the west edge, where no such net came later than 401.9 ps
# at SS in rmc_top_close; its 138 registers then arrived 116.6 ps before the mean of all registers,
# against the port skew limit of 58.8 ps that the specification's port budgets allow.
#
# For each gate in ECO_CLOCK_GATES (instance names; default that gate), this edit puts buffers
# (ECO_CLOCK_CELL, default BUFx2 of the tree's threshold) one by one in front of the gate's clock pin,
# beside the gate, until the mean arrival of the registers behind it is within ECO_CLOCK_TOLERANCE
# (ps, default 15) below the mean of all registers of the clock at the slow corner, or
# ECO_CLOCK_MAX_CELLS (default 10) buffers stand. Each step is reported with the arrivals at both
# corners. Means come from the clock-arrival measure that the SDC sources (the same one that sets the
# port budgets). The new cells and the nets on their pins are placed and routed by the calling stage's
# legalisation and incremental routes.

namespace eval eco_clock {
  variable clock clk
}

proc eco_clock::env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Full names of the register clock pins behind a gate, through repeaters.
proc eco_clock::behind {inst} {
  set pins {}
  set frontier [list [[$inst findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend frontier [[$sink findITerm Y] getNet]
      } else {
        lappend pins "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# {corner {all group}}: the mean arrival (ps) of every register of the clock and of the named pins.
proc eco_clock::means {names} {
  variable clock
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 250 "ECO clock: no propagated arrival for $clock."
  }
  set group {}
  dict for {pin corners} $pins {
    if {[sta::get_full_name $pin] in $names} {
      dict for {corner seconds} $corners {
        dict lappend group $corner $seconds
      }
    }
  }
  set found {}
  dict for {corner all} $means {
    if {![dict exists $group $corner]} {
      utl::error FLW 251 "ECO clock: no register behind the gate has an arrival at $corner."
    }
    set values [dict get $group $corner]
    dict set found $corner [list [expr {$all * 1e12}] [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
  }
  return $found
}

proc eco_clock::line {label means} {
  set text $label
  dict for {corner pair} $means {
    lassign $pair all group
    append text [format "; %s: all registers %.1f ps, behind the gate %.1f ps (%+.1f)" $corner $all $group [expr {$group - $all}]]
  }
  utl::info FLW 252 $text
}

proc eco_clock::run {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [env ECO_CLOCK_GATES u_return_arbiter.u_output_gate.u_icg]
  set cell [env ECO_CLOCK_CELL BUFx2_ASAP7_75t_L]
  set tolerance [env ECO_CLOCK_TOLERANCE 15.0]
  set max_cells [env ECO_CLOCK_MAX_CELLS 10]
  # The slow corner is named 'slow' in the flow's sessions.
  set slow_name [env ECO_CLOCK_CORNER slow]
  foreach name $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 253 "ECO clock: no instance $name."
    }
    set sinks [behind $inst]
    if {[llength $sinks] == 0} {
      utl::error FLW 254 "ECO clock: no register behind $name."
    }
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set added 0} {1} {incr added} {
      sta::worst_slack_cmd max
      set means [means $sinks]
      line "$name, [llength $sinks] registers, $added buffers" $means
      if {![dict exists $means $slow_name]} {
        utl::error FLW 256 "ECO clock: no corner $slow_name among [dict keys $means]."
      }
      lassign [dict get $means $slow_name] all group
      if {$all - $group <= $tolerance} {
        break
      }
      if {$added >= $max_cells} {
        utl::warn FLW 255 "ECO clock: $name still [format %.1f [expr {$all - $group}]] ps early after $added buffers."
        break
      }
      regsub -all {[^A-Za-z0-9_]} $name _ stem
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name eco_clock_delay_${stem}_$added -net_name eco_clock_delay_${stem}_net_$added
    }
  }
}

# EARLY LAUNCH
# In rmc_top_close the worst setup paths at SS (-55.2 ps, u_ingress.check_error and check_epoch) all
# start at u_ingress.buffer_read_pointer, clocked 0.6499 ns from a late leaf, while their capture
# registers arrive near 0.549 ns; the repair on the extracted parasitics left -21.3 ps there (ECO log
# of eco1 in runs/top_closing.rst). The register's own input had +81.0 ps of setup slack and its
# outputs +43.9 ps of hold at FF. Each register in ECO_CLOCK_EARLY has its clock pin moved to the
# tree net within ECO_CLOCK_REACH um (default 50) whose driver's arrival is nearest its own less
# ECO_CLOCK_EARLY_BY ps at the slow corner (default 50); both nets are routed again by the calling
# stage. The repairs that follow see the new launch in setup and hold.

# The SI pins that a register drives, through buffers and inverters (the tree stage puts hold buffers
# on scan links).
proc eco_clock::scan_links {inst} {
  set links {}
  set frontier {}
  foreach output {Q QN} {
    set iterm [$inst findITerm $output]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend links $load
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          set out [[[$load getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $links
}

# Nets of the ungated tree, from the clock port through repeaters.
proc eco_clock::tree_nets {} {
  variable clock
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 257 "ECO clock: no net on port $clock."
  }
  set nets {}
  set frontier [list [$port getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      }
    }
  }
  return $nets
}

# Rising arrival (ps, middle of early and late) of the clock at a pin, per corner.
proc eco_clock::pin_arrival {name} {
  variable clock
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 258 "ECO clock: no pin $name."
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

proc eco_clock::early {} {
  set names [env ECO_CLOCK_EARLY {u_ingress.buffer_read_pointer$_SDFF_PN0_}]
  set by [env ECO_CLOCK_EARLY_BY 50.0]
  set reach [env ECO_CLOCK_REACH 50.0]
  set corner [env ECO_CLOCK_CORNER slow]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set candidates {}
  foreach net [tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set at [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {![dict exists $at $corner]} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    lappend candidates [list $net [dict get $at $corner] $x $y]
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 259 "ECO clock: no instance $name."
    }
    set iterm [$inst findITerm CLK]
    set current [$iterm getNet]
    set now [pin_arrival "$name/CLK"]
    set driver [$current getFirstOutput]
    set driver_at [dict get [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner]
    # The wire from the new driver is taken as the present one's.
    set target [expr {[dict get $now $corner] - $by - ([dict get $now $corner] - $driver_at)}]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_cost inf
    foreach candidate $candidates {
      lassign $candidate net at x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$net eq $current || $distance > $reach} {
        continue
      }
      set cost [expr {abs($at - $target) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $at $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 260 "ECO clock: no tree net within $reach um of $name."
    }
    lassign $best net at distance
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_nets [$current getName] [$net getName]
    sta::worst_slack_cmd max
    set after [pin_arrival "$name/CLK"]
    utl::info FLW 261 [format "ECO clock: %s moved from %s to %s (driver at %.1f ps, %.1f um away); clock at %s %.1f to %.1f ps, at fast %.1f to %.1f ps" \
      $name [$current getName] [$net getName] $at $distance $corner [dict get $now $corner] [dict get $after $corner] \
      [dict get $now fast] [dict get $after fast]]

    # SCAN LINK HOLD
    # The register's scan link loses the hold margin that its clock gains at the fast corner, and
    # the hold repair does not give it back on a setup-critical launch: on the repaired RTL's global
    # route it stayed at -40.0 ps on flush_region_seen[15]/SI for 560 passes (run top_grt_r6a). Each
    # SI pin that the register drives gets one delay buffer (ECO_CLOCK_CELL) for every
    # ECO_CLOCK_HOLD_STEP ps (default 10) of that gain. The shift runs at 10 ns, so the delay costs
    # no setup there.
    set step [env ECO_CLOCK_HOLD_STEP 10.0]
    set gain [expr {[dict get $now fast] - [dict get $after fast]}]
    set count [expr {max(0, int(ceil($gain / $step)))}]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    # The move leaves the estimates out of step with the netlist (EST-0104 at insert_buffer), so the
    # calling stage's estimate (ECO_CLOCK_ESTIMATE: placement or global_routing) is made again first.
    # The global route's estimate alone stops with EST-0104 after an odb edit until the placement
    # estimate has been made once (runs est_tests37 and top_place_39; runs/probes/est_state_probe.tcl).
    set estimate [env ECO_CLOCK_ESTIMATE ""]
    if {$estimate ne ""} {
      if {$estimate ne "placement"} {
        estimate_parasitics -placement
      }
      estimate_parasitics -$estimate
    }
    set links [scan_links $inst]
    if {[llength $links] == 0} {
      utl::warn FLW 265 "ECO clock: no scan link found behind $name."
    }
    set link 0
    foreach load $links {
      set pin "[[$load getInst] getName]/SI"
      lassign [[$load getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set added 0} {$added < $count} {incr added} {
        insert_buffer -buffer_cell [env ECO_CLOCK_CELL BUFx2_ASAP7_75t_L] -load_pins [sta::find_pin $pin] -location $location \
          -buffer_name eco_clock_link_${stem}_${link}_$added -net_name eco_clock_link_${stem}_${link}_net_$added
      }
      utl::info FLW 264 [format "ECO clock: %d delay buffers on the scan link into %s (clock %.1f ps earlier at fast)" $count $pin $gain]
      incr link
    }
  }
}

eco_clock::run
eco_clock::early
