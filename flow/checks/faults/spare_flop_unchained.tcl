# Fault: a spare flop left off its chain, its neighbours joined

unchain [lindex [spare_flops] 0]
