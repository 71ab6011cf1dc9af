# SCAN PIN ON THE SOUTH EDGE UNDER SLICE 5
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set bterm [$block findBTerm {scan_in[20]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 200000 0 200032 100
$bpin setPlacementStatus FIRM
