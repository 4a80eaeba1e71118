# Fault: one flop without scan

set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop]
$flop setLocation 100008 100440
$flop setPlacementStatus PLACED
