# a spare inverter whose output drives another spare's input on a net that
# the parasitics do not hold; sourced before the parasitics are read
set block [ord::get_db_block]
set db [ord::get_db]
set driver [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_99_inv_1]
set load [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_99_inv_2]
set net [odb::dbNet_create $block spare_99_loaded]
[$driver findITerm Y] connect $net
[$load findITerm A] connect $net
