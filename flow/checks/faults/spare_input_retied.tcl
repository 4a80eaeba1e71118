# Fault: a spare NOR2 input tied to the next group's low net

set input [[find_inst spare_000_nor2_0] findITerm A]
$input disconnect
$input connect [$block findNet spare_001_low]
