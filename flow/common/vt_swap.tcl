# THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
#
# A metal-free ECO: cells on late paths, and the drivers of nets over the slew limit, take the
# super-low-threshold twin of their master (_R or _L to _SL). The kit's three flavours of a cell share
# one footprint and one pin layout, so the routing stands as it is and only the final stage (GDS,
# netlist, extraction) is written again.
#
# Each step is a session with one corner loaded, since with two corners loaded a swapped cell kept
# stale delays (the slow corner read -1,058 ps where a fresh session read +14 ps). Timing is read with
# the extracted parasitics (SPEF), in the func mode of the flow SDC with propagated clocks.
#   SWAP_STEP=hold_table  fast corner: worst hold slack through each cell's outputs, to SWAP_TABLE
#   SWAP_STEP=setup       slow corner: swap the cells of each path under SWAP_SETUP_MARGIN ps, and the
#                         drivers of nets over SWAP_SLEW_LIMIT ns, where the table gives at least
#                         SWAP_HOLD_GUARD ps of hold; ECO_IN to ECO_OUT, swaps listed in SWAP_LIST
#   SWAP_STEP=hold        fast corner: swap back each listed cell on a hold path under the guard;
#                         ECO_OUT in place
# Clock-tree cells, clock gates and macros are never swapped. SWAP_REPORT collects each step's lines.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
foreach name {SWAP_STEP LIBS SPEF SDC SWAP_TABLE SWAP_LIST SWAP_REPORT ECO_IN ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "vt_swap: $name is not set"
  }
}
set step $::env(SWAP_STEP)
set setup_margin [env_or SWAP_SETUP_MARGIN 10]
set hold_guard [env_or SWAP_HOLD_GUARD 10]
set slew_limit [env_or SWAP_SLEW_LIMIT 0.32]

suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db [expr {$step eq "hold" ? $::env(ECO_OUT) : $::env(ECO_IN)}]
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(SWAP_REPORT) a]

proc note {text} {
  puts $::report "$::step: $text"
  puts "$::step: $text"
}

# Figures in ps; an answer that is not a number stops the step.
proc number {value what} {
  if {![string is double -strict $value]} {
    error "vt_swap: no figure for $what ('$value')"
  }
  return $value
}

# Load pins over the slew limit, with their slew in ps.
proc slew_violators {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
      if {$slew ne "" && $slew > $::slew_limit * 1000.0} {
        lappend pins [list [$iterm getName /] $slew]
      }
    }
  }
  return $pins
}

proc state {label} {
  note [format "%s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps, %d pins over %.3f ns slew" $label \
    [number [worst_slack -max] "setup WNS"] [number [total_negative_slack -max] "setup TNS"] \
    [number [worst_slack -min] "hold WNS"] [llength [slew_violators]] $::slew_limit]
}

# The instances that drive a pin on any of the paths, each once. Path objects die with the first
# change to the netlist, so callers list the cells before they swap any.
proc path_cells {ends} {
  set cells [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# The super-low-threshold twin of a cell's master, or "" where the cell must keep its master.
proc twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { return "" }
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set new ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $new] eq "NULL"} { return "" }
  return $new
}

proc set_master {inst name} {
  $inst swapMaster [[ord::get_db] findMaster $name]
}

switch $step {
  hold_table {
    state "fast corner"
    set table [open $::env(SWAP_TABLE) w]
    foreach inst [$block getInsts] {
      if {[twin $inst] eq ""} continue
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta::find_pin [$iterm getName /]] slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      if {$worst ne ""} {
        puts $table "[$inst getName] $worst"
      }
    }
    close $table
  }

  setup {
    set hold [dict create]
    set table [open $::env(SWAP_TABLE)]
    while {[gets $table line] >= 0} {
      dict set hold [lindex $line 0] [lindex $line 1]
    }
    close $table
    state before
    set swapped [dict create]
    proc swap {inst why} {
      upvar swapped swapped hold hold
      set name [$inst getName]
      set new [twin $inst]
      if {$new eq "" || [dict exists $swapped $name]} { return 0 }
      if {![dict exists $hold $name] || [dict get $hold $name] < $::hold_guard} { return 0 }
      dict set swapped $name [list [[$inst getMaster] getName] $new $why]
      set_master $inst $new
      return 1
    }

    # Setup: every cell on each path under the margin
    for {set round 1} {$round <= 8} {incr round} {
      set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack]
      if {[llength $ends] == 0} break
      set count 0
      foreach inst [path_cells $ends] {
        incr count [swap $inst setup]
      }
      note "round $round: [llength $ends] endpoints under +$setup_margin ps, $count cells swapped"
      if {$count == 0} break
    }

    # Slew: the driver of each net with a load pin over the limit
    set drivers {}
    foreach item [slew_violators] {
      set net [[sta::find_pin [lindex $item 0]] net]
      foreach driver [get_pins -of_objects [sta::get_full_name $net] -filter "direction==output"] {
        if {![$driver is_top_level_port]} {
          lappend drivers [sta::sta_to_db_inst [$driver instance]]
        }
      }
    }
    set count 0
    foreach inst [lsort -unique $drivers] {
      incr count [swap $inst slew]
    }
    note "slew: $count drivers swapped"

    set list [open $::env(SWAP_LIST) w]
    dict for {name swap} $swapped {
      puts $list "$name $swap"
    }
    close $list
    note "[dict size $swapped] cells swapped"
    state after
    write_db $::env(ECO_OUT)
  }

  hold {
    set swapped [dict create]
    set list [open $::env(SWAP_LIST)]
    while {[gets $list line] >= 0} {
      dict set swapped [lindex $line 0] [lrange $line 1 end]
    }
    close $list
    state before
    set back 0
    for {set round 1} {$round <= 8} {incr round} {
      set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_guard -sort_by_slack]
      set count 0
      foreach inst [path_cells $ends] {
        set name [$inst getName]
        if {![dict exists $swapped $name]} continue
        set_master $inst [lindex [dict get $swapped $name] 0]
        dict unset swapped $name
        incr count
      }
      note "round $round: [llength $ends] endpoints under +$hold_guard ps, $count swaps taken back"
      incr back $count
      if {$count == 0} break
    }
    set list [open $::env(SWAP_LIST) w]
    dict for {name swap} $swapped {
      puts $list "$name $swap"
    }
    close $list
    state after
    if {$back > 0} {
      write_db $::env(ECO_OUT)
    }
  }

  default {
    error "vt_swap: unknown SWAP_STEP $step"
  }
}
close $report
