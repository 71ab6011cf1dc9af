# EVERY CLOCK REMOVED
foreach clock [all_clocks] {
  delete_clock $clock
}
