# One flop clocked from a net that nothing drives
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    [$inst findITerm CLK] connect [odb::dbNet_create $block floating_clock]
    break
  }
}
