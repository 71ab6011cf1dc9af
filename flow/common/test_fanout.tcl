# FANOUT TREES
# repair_design buffers a net of many loads as a chain: 80 buffers and 4.8 ns on the top's scan enable
# (run top_place_10), 11 buffers and 760 ps on its core reset (top_place_14). Every signal net with
# more than 64 loads gets a tree here instead: loads are split by position into groups of at most 24,
# each group behind a buffer at its centre, level by level up to the driver.
set block [ord::get_db_block]
set group_size 24
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc split_by_position {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_position [lrange $sorted $half end] $size]]
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk hclk}} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 64 && ![is_clock_net $net]} {
    lappend candidates [list $net $loads]
  }
}

set tree 0
foreach candidate $candidates {
  lassign $candidate net loads
  set sinks {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $group_size} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set next {}
    foreach group [split_by_position $sinks $group_size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set name "fanout_tree_${tree}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $branch
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 221 "[$net getName]: [llength $loads] loads behind $buffers buffers in $level levels."
  incr tree
}
