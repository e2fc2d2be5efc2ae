read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] u_turned_sram]
$macro setOrient R90
$macro setLocation [ord::microns_to_dbu 10] [ord::microns_to_dbu 10]
$macro setPlacementStatus PLACED
