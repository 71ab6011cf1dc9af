# NO BUMP GRID: every M8 and M9 shape of the supplies taken off before the ECO looks for them
foreach name {VDD_AON VDD_SW VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
