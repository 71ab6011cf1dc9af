# NO TAG VIAS: the vias onto the tag SRAMs' M4 pins taken off, then the swap runs and must stop
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M4"} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
source flow/rmc_slice/tag_vias.tcl
