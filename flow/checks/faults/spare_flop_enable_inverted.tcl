# Fault: a spare flop's scan enable taken through one more inverter

set flop [find_inst spare_002_flop]
set enable [$flop findITerm SE]
set source [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] fault_enable_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set net [odb::dbNet_create $block fault_enable_inverted]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $net
$enable disconnect
$enable connect $net
