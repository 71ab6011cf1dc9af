# SCAN PIN OF A COLUMN 0 CHAIN UNDER THE EAST STRIP
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set bterm [$block findBTerm {scan_in[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 580000 0 580032 100
$bpin setPlacementStatus FIRM
