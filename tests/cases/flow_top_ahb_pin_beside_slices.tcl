# AHB PIN ON THE NORTH EDGE OVER A SLICE COLUMN
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set bterm [$block findBTerm {ahb_hwdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 100000 488300 100032 488400
$bpin setPlacementStatus FIRM
