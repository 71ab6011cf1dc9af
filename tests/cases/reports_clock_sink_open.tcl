# One flop taken off the clock tree
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
