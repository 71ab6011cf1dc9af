# CLOCK ARRIVALS OF GATED REGISTERS AND SLICES (top, after the tree is built)
#
# The tree builder treats clock gates like macros and clocks them from the leaf level or from the
# slices' macro tree, so the registers behind a gate arrive a gate and its own branch later than the
# ungated registers, and the slices' registers arrive earlier. Holding those skews costs a hold buffer
# on nearly every register. This stage moves each clock gate's and each slice's clock pin onto the
# ungated tree net whose arrival places the registers behind it nearest the median arrival of the
# top's ungated registers, among the nets driven within reach of the pin. It repeats on the new
# arrivals, and reports the spread before and after.
#
# Inputs: the loaded design with propagated clocks and placement parasitics, the clock's name
# (CLOCK_BALANCE_CLOCK, default clk), and the slice's slow view (CLOCK_BALANCE_SLICE_LIB), whose
# clock-tree path arcs give the slices' own insertion. Set CLOCK_BALANCE_DRY_RUN=1 to report only.

namespace eval clock_balance {
  variable clock clk
  variable reach_gate 60.0
  variable reach_block 150.0
  variable min_gain 10.0
  variable max_added 6
  variable rounds 3
  variable report {}
}

proc clock_balance::log {line} {
  variable report
  lappend report $line
  utl::info FLW 230 $line
}

# Latest rising arrival at a pin for the clock, in ps, or "" if none.
proc clock_balance::arrival {name} {
  variable clock
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set best ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]} {
        continue
      }
      if {$path_clock ne $clock || $mark ne "^"} {
        continue
      }
      set value [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $value > $best} {
        set best $value
      }
    }
    $paths finish
  }
  return $best
}

proc clock_balance::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_balance::is_repeater {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Walks the ungated tree from the clock port: the tree nets (driven by the port or by repeaters
# reached through repeaters only), and the sinks on them by kind.
proc clock_balance::walk {} {
  variable clock
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 231 "Clock balance: no net on port $clock."
  }
  set nets {}
  set gates {}
  set blocks {}
  set flops {}
  set frontier [list [$port getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $iterm
      } elseif {[[$inst getMaster] isBlock]} {
        lappend blocks $iterm
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend flops $iterm
      }
    }
  }
  return [list $nets $gates $blocks $flops]
}

# Clock pins of the registers behind a clock gate, through repeaters.
proc clock_balance::gated_sinks {gate} {
  set sinks {}
  set frontier [list [[[$gate getInst] findITerm GCLK] getNet]]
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
      set inst [$iterm getInst]
      if {[is_repeater [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_balance::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The slice's own insertion: the middle of its clock-tree path arcs in the slow view.
proc clock_balance::slice_insertion {} {
  if {![info exists ::env(CLOCK_BALANCE_SLICE_LIB)] || ![file exists $::env(CLOCK_BALANCE_SLICE_LIB)]} {
    utl::error FLW 232 "Clock balance: CLOCK_BALANCE_SLICE_LIB names no file."
  }
  set stream [open $::env(CLOCK_BALANCE_SLICE_LIB)]
  set text [read $stream]
  close $stream
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 233 "Clock balance: no ${kind}_clock_tree_path in $::env(CLOCK_BALANCE_SLICE_LIB)."
    }
    dict set found $kind $value
  }
  return $found
}

# Arrival spread of the registers: ungated, behind gates, and the slices' estimated.
proc clock_balance::measure {slice_mid} {
  lassign [walk] nets gates blocks flops
  set ungated {}
  foreach flop $flops {
    set value [arrival [iterm_name $flop]]
    if {$value ne ""} {
      lappend ungated $value
    }
  }
  if {[llength $ungated] == 0} {
    utl::error FLW 234 "Clock balance: no ungated register has an arrival."
  }
  set gate_info {}
  set gated_all {}
  foreach gate $gates {
    set values {}
    foreach sink [gated_sinks $gate] {
      set value [arrival [iterm_name $sink]]
      if {$value ne ""} {
        lappend values $value
      }
    }
    set at [arrival [iterm_name $gate]]
    if {[llength $values] == 0 || $at eq ""} {
      continue
    }
    lappend gated_all {*}$values
    lappend gate_info [list $gate $at [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set block_info {}
  foreach pin $blocks {
    set at [arrival [iterm_name $pin]]
    if {$at ne ""} {
      lappend block_info [list $pin $at [expr {$at + $slice_mid}]]
    }
  }
  return [list $nets $ungated $gate_info $gated_all $block_info]
}

proc clock_balance::summary {label ungated gated_all block_info} {
  set reference [median $ungated]
  set gated_sorted [lsort -real $gated_all]
  set line [format "%s: ungated registers %d, median %.1f ps (%.1f to %.1f)" $label [llength $ungated] \
    $reference [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
  if {[llength $gated_sorted]} {
    append line [format "; gated registers %d, %.1f to %.1f ps, median %.1f" [llength $gated_sorted] \
      [lindex $gated_sorted 0] [lindex $gated_sorted end] [median $gated_sorted]]
  }
  if {[llength $block_info]} {
    set estimates [lmap entry $block_info {lindex $entry 2}]
    append line [format "; slices' registers about %.1f to %.1f ps" [tcl::mathfunc::min {*}$estimates] \
      [tcl::mathfunc::max {*}$estimates]]
  }
  log $line
  return $reference
}

proc clock_balance::run {} {
  variable reach_gate
  variable reach_block
  variable min_gain
  variable max_added
  variable rounds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dry [expr {[info exists ::env(CLOCK_BALANCE_DRY_RUN)] && $::env(CLOCK_BALANCE_DRY_RUN)}]
  set insertion [slice_insertion]
  set slice_mid [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
  log [format "slice clock-tree path %.1f to %.1f ps, middle %.1f" [dict get $insertion min] \
    [dict get $insertion max] $slice_mid]

  set added [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    lassign [measure $slice_mid] nets ungated gate_info gated_all block_info
    set reference [summary "round $round" $ungated $gated_all $block_info]
    if {$round == $rounds || $dry} {
      if {[info exists ::env(CLOCK_BALANCE_REPORT)]} {
        set stream [open $::env(CLOCK_BALANCE_REPORT) w]
        puts $stream "# clock pin, its net, arrival at the pin, then the registers behind it: mean, min, max (ps)"
        foreach entry $gate_info {
          lassign $entry pin at mean low high
          puts $stream [format "gate %s %s %.1f %.1f %.1f %.1f" [iterm_name $pin] [[$pin getNet] getName] $at $mean $low $high]
        }
        foreach entry $block_info {
          lassign $entry pin at estimate
          puts $stream [format "block %s %s %.1f %.1f" [iterm_name $pin] [[$pin getNet] getName] $at $estimate]
        }
        close $stream
      }
      break
    }

    # Tree nets with the arrival at their driver and the driver's place.
    set candidates {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set at [arrival [iterm_name $driver]]
      if {$at eq ""} {
        continue
      }
      lassign [$driver getAvgXY] ok x y
      lappend candidates [list $net $at $x $y]
    }

    set moves {}
    foreach entry $gate_info {
      lassign $entry pin at mean low high
      lappend moves [list $pin [expr {$at - ($mean - $reference)}] $at $reach_gate]
    }
    foreach entry $block_info {
      lassign $entry pin at estimate
      lappend moves [list $pin [expr {$reference - $slice_mid}] $at $reach_block]
    }

    set moved 0
    foreach move $moves {
      lassign $move pin target now reach
      set miss_now [expr {abs($now - $target)}]
      if {$miss_now < $min_gain} {
        continue
      }
      lassign [$pin getAvgXY] ok px py
      set current [$pin getNet]
      # The wire from a driver adds to its arrival about in proportion to the distance, at the rate
      # seen on the pin's present net.
      set slope 0.0
      set driver [$current getFirstOutput]
      if {$driver ne "NULL"} {
        set driver_at [arrival [iterm_name $driver]]
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {max(5.0, (abs($dx - $px) + abs($dy - $py)) / double($dbu))}]
        if {$driver_at ne ""} {
          set slope [expr {max(0.0, ($now - $driver_at) / $distance)}]
        }
      }
      set best ""
      set best_cost inf
      set best_miss inf
      foreach candidate $candidates {
        lassign $candidate net at x y
        if {$net eq $current} {
          continue
        }
        if {[dict exists $added $net] && [dict get $added $net] >= $max_added} {
          continue
        }
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$distance > $reach} {
          continue
        }
        set miss [expr {abs($at + $slope * $distance - $target)}]
        set cost [expr {$miss + 0.2 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
          set best_miss $miss
        }
      }
      if {$best eq "" || $best_miss > $miss_now - $min_gain} {
        continue
      }
      $pin disconnect
      $pin connect $best
      dict incr added $best
      incr moved
    }
    log [format "round %d: %d clock pins moved" $round $moved]
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

clock_balance::run
