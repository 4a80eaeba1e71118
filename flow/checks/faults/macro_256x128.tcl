# Fault: an instance of the withdrawn 256x128 macro

set macro [odb::dbInst_create $block [$db findMaster fakeram_256x128] u_sram_withdrawn.u_macro]
$macro setLocation 150000 90000
$macro setPlacementStatus PLACED
