# Fault: a spare group without its second NAND2

odb::dbInst_destroy [find_inst spare_000_nand2_1]
