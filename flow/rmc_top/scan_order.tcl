# SCAN ORDER ON THE BUILT TREE
# The chains were cut along the spine at placement, before the tree, so most links join registers
# of different clock gates, whose branches arrive up to 180 ps apart (run top_cts_7), and each such
# link needs hold buffers. Here the top's clk chains are stitched again: registers are taken branch
# by branch (a clock gate, or the ungated tree), branches in spine order by their centre, and within
# a branch in the same column sweep as at placement. Chain heads, tails and lengths stay as they were.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round(10.0 * $dbu)}]
set chains {32 33 34 35}

# The branch of a clock pin: the clock gate above it, else the clock port
proc scan_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Heads and tails of the chains as stitched at placement
set heads {}
set tails {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend heads $net
  lappend tails [[$block findInst "scan_out_gate_$chain"] findITerm A]
}

# Registers by branch
set branches [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set branch [scan_branch [$inst findITerm CLK]]
  if {$branch eq "hclk"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend branches $branch [list $inst [expr {$x / $column_width}] $y $x]
  incr count
}

# Branches west to east by their centre, each swept in columns
set order {}
set by_centre {}
dict for {branch members} $branches {
  set xs [lmap member $members {lindex $member 3}]
  lappend by_centre [list $branch [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
foreach entry [lsort -real -index 1 $by_centre] {
  set members [dict get $branches [lindex $entry 0]]
  set upward 1
  foreach column [lsort -integer -unique [lmap member $members {lindex $member 1}]] {
    set in_column [lsearch -all -inline -integer -index 1 $members $column]
    lappend order {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $in_column]
    set upward [expr {!$upward}]
  }
}

# Relink
set crossings 0
set per_chain [expr {double([llength $order]) / [llength $chains]}]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains head $heads tail $tails {
  set part [lsearch -exact $chains $chain]
  set members [lrange $order [expr {round($part * $per_chain)}] [expr {round(($part + 1) * $per_chain) - 1}]]

  # A chain that ends on a synchronizer's first stage would feed the tester an unsynchronized
  # capture, so such a flop moves one place up.
  set last [[lindex $members end 0] getName]
  if {[llength $members] > 1 && [string match *sync*stage1* $last]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set previous_net $head
  set previous_branch ""
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous_net
    set branch [scan_branch [$inst findITerm CLK]]
    if {$position > 0 && $branch ne $previous_branch} {
      incr crossings
    }
    set previous_branch $branch
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
    puts $listing "$chain clk $position [$inst getName]"
    incr position
  }
  $tail disconnect
  $tail connect $previous_net
}
close $listing

# Buffers left without loads by the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} {
      continue
    }
    if {[[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set again 1
  }
}
utl::info FLW 240 "Scan order: $count clk registers in [dict size $branches] branches, $crossings links between branches, $removed unloaded buffers removed."
