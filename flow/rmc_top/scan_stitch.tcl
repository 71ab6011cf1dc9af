# SCAN STITCH BY CLOCK AND PLACEMENT
# Chains 0 to 31 run through the slices. The top's own flops form chains 32 to 35 on clk and 36 on
# hclk, each cut from its clock's flops in order along the spine, sweeping the spine's height up and
# down in 10 um columns. SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round(10.0 * $dbu)}]
set chains_by_clock {clk {32 33 34 35} hclk {36}}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $clock]} {
      utl::error FLW 121 "Scan stitch: [$inst getName] is clocked from '$clock'."
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$x / $column_width}] $y]
  }
}

# Each chain's tail reaches its port through an AND with test_mode, so that the port is 0 outside
# test mode, as the RTL's tie and the gating of the slices' chains make it.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  utl::error FLW 123 "Scan stitch: the test_mode port has no net."
}
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {clock chains} $chains_by_clock {
  # Spine order: columns west to east, alternately upward and downward
  set order {}
  set upward 1
  set members [dict get $flops $clock]
  foreach column [lsort -integer -unique [lmap flop $members {lindex $flop 1}]] {
    set in_column [lsearch -all -inline -integer -index 1 $members $column]
    lappend order {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $in_column]
    set upward [expr {!$upward}]
  }

  set per_chain [expr {double([llength $order]) / [llength $chains]}]
  foreach chain $chains {
    set part [lsearch -exact $chains $chain]
    set members [lrange $order [expr {round($part * $per_chain)}] [expr {round(($part + 1) * $per_chain) - 1}]]

    # A chain that ends on a synchronizer's first stage would feed the tester an unsynchronized
    # capture, so such a flop moves one place up.
    set last [[lindex $members end 0] getName]
    if {[llength $members] > 1 && [string match *sync*stage1* $last]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }

    set head [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$head getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
      $head connect $previous_net
    }
    set position 0
    foreach flop $members {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous_net
      }
      puts $listing "$chain $clock $position [$inst getName]"
      incr position
    }

    # The RTL ties the top's scan outputs low: the port moves to its own net behind the AND, and
    # the tie goes once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $members end 0] getLocation]
    $gate setPlacementStatus PLACED
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    utl::info FLW 122 "Scan chain $chain ($clock): $position flops."
  }
}
close $listing
