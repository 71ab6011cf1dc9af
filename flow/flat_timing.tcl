set corner $::env(CORNER)
set mode $::env(MODE)
set top rmc_top
set block_name rmc_slice
set copies 8
foreach {name variable} {TOP top BLOCK block_name COPIES copies} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set spef_corner [dict get {slow SS fast FF} $corner]
set mechanics [expr {[info exists ::env(MECHANICS_TEST)] && $::env(MECHANICS_TEST) eq "1"}]
set unannotated_allowed 10
set lines {}
set failures {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc finish {} {
  foreach failure $::failures {
    say "FLAT TIMING FAIL $failure"
  }
  if {$::mechanics} {
    say "MECHANICS TEST ONLY: netlists of a placed design without parasitics, not a timing result"
  }
  set out [open $::env(REPORT) w]
  puts $out [join $::lines \n]
  close $out
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc stop {message} {
  lappend ::failures $message
  finish
}

proc need {path} {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# A flat layout writes its SPEF with '|' as the divider when names hold '/'.
proc read_parasitics {file args} {
  need $file
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*NAME_MAP*" $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Each search frees the paths of the one before, so they are read into a list and reported at once, with
# slack in the libraries' unit (ps).
proc boundary_paths {side} {
  set paths [find_timing_paths -path_delay $side -through $::boundary_pins -group_path_count 5 \
               -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stop "no $side path crosses a $::block_name boundary"
  }
  set found {}
  foreach path $paths {
    lappend found [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  sta::redirect_string_begin
  sta::report_path_ends $paths
  lappend ::details [sta::redirect_string_end]
  return $found
}

# INPUTS
set block_netlist $::env(SLICE_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
set top_spef $::env(TOP_OUT)/parasitics/$spef_corner.spef
set block_spef $::env(SLICE_OUT)/parasitics/$spef_corner.spef

# Bad inputs from tests/cases change the inputs or the way they are read here.
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

if {$mechanics} {
  say "MECHANICS TEST ONLY"
} else {
  need $top_spef
  need $block_spef
}
say "flat timing of $top with $copies copies of $block_name: mode $mode, corner $corner"

# LIBRARIES
foreach library $::env(LIBS) {
  need $library
  read_liberty $library
}

# NETLISTS
# The block's netlist is read first, so that its module stands where the top instantiates the abstract.
need $block_netlist
need $top_netlist
read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $top]} {
  stop "$top does not link"
}

# Every leaf must have a Liberty cell. A module that was not found becomes a black box with none.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    lappend boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] instances have no timing model: [lrange $boxes 0 9]"
}

# SLICE COPIES
set block_copies [get_cells -filter "ref_name == $block_name" *]
if {[llength $block_copies] != $copies} {
  stop "$top holds [llength $block_copies] instances of $block_name, not $copies"
}

# An empty module of the same name, as a netlist may carry for a macro, would hide the slice netlist.
set block_cells {}
foreach inst $block_copies {
  if {[$inst is_leaf]} {
    stop "[get_full_name $inst] is a leaf, so the $block_name netlist was not linked in its place"
  }
  set children [$inst child_iterator]
  set count 0
  while {[$children has_next]} {
    $children next
    incr count
  }
  $children finish
  lappend block_cells $count
}
if {[lindex [lsort -integer $block_cells] 0] == 0 || [llength [lsort -unique $block_cells]] != 1} {
  stop "the copies of $block_name hold [join $block_cells {, }] cells"
}
say "copies: [lsort [lmap inst $block_copies { get_full_name $inst }]]"

# CONSTRAINTS
# The SRAMs have a typical view only. The slice's own constraints give them 10% in place of 5%, and the
# top's constraints do not name them, so the derate is repeated here.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
need $::env(SDC)
source $::env(SDC)
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
set real_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend real_clocks $clock
  }
}
if {![llength $real_clocks]} {
  stop "the constraints define no clock in mode $mode"
}
set_propagated_clock $real_clocks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Read after the constraints, since a load set after the parasitics is timed wrongly until they are
# read again.
if {$mechanics && ![file exists $top_spef] && ![file exists $block_spef]} {
  say "parasitics: none"
} else {
  read_parasitics $top_spef
  foreach inst $block_copies {
    read_parasitics $block_spef -path [get_full_name $inst]
  }
  say "parasitics: $top_spef, $block_spef on each copy"

  # Drivers whose net has no load carry no parasitics and time nothing, so they are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "the annotation report names $name, which is no pin"
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && ![$other is_driver]} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend unannotated $name
    }
  }
  say "unannotated loaded drivers: [llength $unannotated]"
  foreach name [lrange $unannotated 0 19] {
    say "  $name"
  }
  if {[llength $unannotated] > $unannotated_allowed} {
    lappend failures "[llength $unannotated] loaded drivers have no or partial parasitics (at most $unannotated_allowed)"
  }
}

# SLACK
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
foreach value [list $setup_worst $hold_worst] {
  if {abs($value) > 1e-3} {
    stop "no constrained path in mode $mode at the $corner corner"
  }
}

# BOUNDARY PATHS
# A path crosses a slice boundary where it passes a data pin of a slice copy. A clock pin is known by the
# clocks on the leaf pins of its net.
set boundary_pins {}
foreach pin [get_pins -of_objects $block_copies] {
  set clocked 0
  set others [$pin connected_pin_iterator]
  while {!$clocked && [$others has_next]} {
    set other [$others next]
    set clocked [expr {[$other is_leaf] && [llength [get_property $other clocks]]}]
  }
  $others finish
  if {!$clocked} {
    lappend boundary_pins $pin
  }
}
say "boundary data pins: [llength $boundary_pins]"
set details {}
set setup_paths [boundary_paths max]
set hold_paths [boundary_paths min]
set boundary_setup [lindex $setup_paths 0 0]
set boundary_hold [lindex $hold_paths 0 0]

say ""
say [format "%-28s %10s" "" ps]
say [format "%-28s %10s" "WNS" [ps [expr {min(0, $setup_worst)}]]]
say [format "%-28s %10s" "worst setup slack" [ps $setup_worst]]
say [format "%-28s %10s" "TNS" [ps $setup_total]]
say [format "%-28s %10s" "worst hold slack" [ps $hold_worst]]
say [format "%-28s %10s" "worst boundary setup slack" $boundary_setup]
say [format "%-28s %10s" "worst boundary hold slack" $boundary_hold]

foreach {title paths} [list "setup paths across the $block_name boundary" $setup_paths \
                            "hold paths across the $block_name boundary" $hold_paths] {
  say ""
  say "$title (slack ps, startpoint, endpoint)"
  foreach path $paths {
    lassign $path slack start end
    say [format "  %9s  %s -> %s" $slack $start $end]
  }
}

lappend lines "" {*}$details

say ""
say [format "FLAT RESULT %s %s wns %s tns %s hold %s boundary_setup %s boundary_hold %s" $mode $corner \
  [ps [expr {min(0, $setup_worst)}]] [ps $setup_total] [ps $hold_worst] $boundary_setup $boundary_hold]
finish
