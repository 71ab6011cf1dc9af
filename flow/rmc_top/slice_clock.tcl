# SLICE CLOCK TREE
# The slices were left off the clock while the register tree was built (CTS_DETACH_MASTERS), so that
# their own insertion does not set the top's. They get a balanced tree of their own here, fed from an
# early net of the top's tree through a chain of delay buffers that is measured and trimmed until their
# registers arrive with the top's ungated registers. The tree builder could not be run a second time for them
# (CTS-0065 in its characterization).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# An H of buffers over the slice pins: the centre, the two halves, and one buffer a column between
# its north and south slice.
proc slice_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $buffer setSourceType TIMING
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # Verilog keeps instances and nets in one name space, so the net takes a name of its own.
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

set pins {}
foreach pin $::block_clock_pins {
  lassign [$pin getAvgXY] found x y
  lappend pins [list $pin $x $y]
}
set columns [lsort -integer -unique [lmap pin $pins {lindex $pin 1}]]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]] + [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]) / 2.0}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]

# The earliest ungated tree net driven within 100 um of the centre feeds the H.
sta::worst_slack_cmd max
lassign [clock_balance::walk] nets
set feed ""
set feed_at inf
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {abs($x - $centre_x) + abs($y - $middle_y) > 100.0 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set at [clock_balance::arrival [clock_balance::iterm_name $driver]]
  if {$at ne "" && $at < $feed_at} {
    set feed $net
    set feed_at $at
  }
}
if {$feed eq ""} {
  utl::error FLW 253 "Slice clock tree: no tree net near the slices' centre."
}
set root [slice_clock_buffer slice_clock_root $centre_x $middle_y $feed]
set centre $root
set halves [list [lrange $columns 0 [expr {[llength $columns] / 2 - 1}]] [lrange $columns [expr {[llength $columns] / 2}] end]]
foreach half $halves side {west east} {
  set half_x [expr {([lindex $half 0] + [lindex $half end]) / 2.0}]
  set half_buffer [slice_clock_buffer slice_clock_$side $half_x $middle_y [[$centre findITerm Y] getNet]]
  foreach column $half {
    set column_buffer [slice_clock_buffer slice_clock_column_$column $column $middle_y [[$half_buffer findITerm Y] getNet]]
    foreach pin [lsearch -all -inline -integer -index 1 $pins $column] {
      [lindex $pin 0] connect [[$column_buffer findITerm Y] getNet]
    }
  }
}
estimate_parasitics -placement

# Delay chain ahead of the slice tree
set insertion [clock_balance::slice_insertion]
set slice_mid [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
set chain {}
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  lassign [clock_balance::measure $slice_mid] nets ungated gate_info gated_all block_info
  set reference [clock_balance::median $ungated]
  set estimates [lmap entry $block_info {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$estimates] / double([llength $estimates])}]
  set root_at [clock_balance::arrival slice_clock_root/A]
  clock_balance::log [format "slice tree round %d: %d delay buffers, slices' registers about %.1f to %.1f ps (mean %.1f), ungated median %.1f" \
    $round [llength $chain] [tcl::mathfunc::min {*}$estimates] [tcl::mathfunc::max {*}$estimates] $mean $reference]
  if {![info exists per_stage]} {
    set per_stage 22.0
  } elseif {[llength $chain]} {
    set per_stage [expr {max(10.0, ($root_at - $port_at) / double([llength $chain]))}]
  }
  if {![info exists port_at]} {
    set port_at $root_at
  }
  set change [expr {round(($reference - $mean) / $per_stage)}]
  if {$change == 0 || ($change < 0 && [llength $chain] == 0)} {
    break
  }
  if {$change > 0} {
    for {set stage 0} {$stage < $change} {incr stage} {
      set delay [odb::dbInst_create $block $buffer_master "slice_clock_delay_[llength $chain]"]
      $delay setSourceType TIMING
      $delay setLocation [expr {round($centre_x)}] [expr {round($middle_y)}]
      $delay setPlacementStatus PLACED
      set input [[$root findITerm A] getNet]
      set net [odb::dbNet_create $block "slice_clock_delay_[llength $chain]_net"]
      $net setSigType CLOCK
      [$root findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      [$root findITerm A] connect $net
      lappend chain $delay
    }
  } else {
    for {set stage 0} {$stage < min(-$change, [llength $chain])} {incr stage} {
      set delay [lindex $chain end]
      set input [[$delay findITerm A] getNet]
      set net [[$delay findITerm Y] getNet]
      [$root findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      [$root findITerm A] connect $input
      set chain [lrange $chain 0 end-1]
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 252 "Slice clock tree: [llength $::block_clock_pins] slices, [llength $chain] delay buffers ahead of it."
