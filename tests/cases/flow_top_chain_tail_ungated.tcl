# CHAIN TAIL GATED BY THE WRONG NET
# The AND in front of scan_out[32] takes scan_en in place of test_mode, so the port is no longer held
# at 0 outside test mode.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[32]}] getNet]
set gate "NULL"
for {set depth 0} {$depth < 64 && $gate eq "NULL" && $net ne "NULL"} {incr depth} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "AND2*" [[$inst getMaster] getName]]} {
      set gate $inst
    } elseif {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm A] getNet]
    }
  }
  set net $next
}
if {$gate eq "NULL"} {
  error "no AND found in front of scan_out\[32\]"
}
set enable [$gate findITerm B]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
