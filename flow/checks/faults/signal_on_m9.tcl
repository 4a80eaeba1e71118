# Fault: a signal net drawn as a special wire on M9

set net [$block findNet scan_en]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] 100000 10000 101000 60000 STRIPE
