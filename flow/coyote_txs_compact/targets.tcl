# Coyote-TXS compact derivative, check targets

# Outline in um2, and die width over height
set die_area_max 29844
set die_aspect {1.9 2.1}

# Core inset and grid in um
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# Utilization at the floorplan, synthesized cells and SRAMs over the core
set utilization_max 0.64

# Macro channels in um
set channel_min 14.0

# Spare group cells by family, ties included
set spare_group {NAND2 2 NOR2 2 INV 2 AOI22 1 OAI22 1 BUF 1 TIELO 1 TIEHI 1}

# Spare cell area over the standard-cell area, aimed at 1%
set spare_area {0.008 0.015}

# Distance in um from a cell's centre to the nearest group
set spare_reach 20.0

# Spare flops: count, master, and at least 3 in each of 4 columns by 2 rows above the macro row
set spare_flops {40 60}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flop_grid {4 2 3}
