# Coyote-TXS compact derivative at 800 MHz, layout settings
# Each value is derived in the floorplan document of the compact derivative.

# Outline: a die of at most 29,844 um2, width over height 1.9, core on whole sites and rows
# The core is 4,331 sites by 448 rows; the margin is the grades', a multiple of the row height
# and of the M4 pitch, so that the SRAM pins of a row flush with the core edge lie on M4 tracks.
set die_width 238.194
set die_height 125.280
set core_margin 2.16

# Macro row, west to east, flush with the south core edge as in the grades
set macro_master fakeram_256x64
set macro_pairs {
    {u_sram_r2t0 u_sram_r2t1}
    {u_sram_conn0 u_sram_conn1}
    {u_sram_conn2 u_sram_conn3}
    {u_sram_cmd0 u_sram_cmd1}
}
set channel_width 14.0
set macro_halo 1.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins: the grades' edges, layers and order; the spacing follows the shorter edges
set pin_layers {south {M5 M7} north {M5 M7} west {M4 M6} east {M4 M6}}
set pin_pitch_max 2.0

# Scan
set scan_chains {clk 7 db_clk 1}
set scan_strip_height 5.4

# Placement
# The standard cells fill 61% of their free area at the start of placement, so a density just
# above that spreads them over the whole core.
set place_density 0.64
set slvt_limit 0.28

# Routing: go on to detailed routing only where setup at global routing misses by no more than
# 20 ps, a share of 0.016 of the core period
set setup_stop_fraction 0.016

# Power assumed for each SRAM in the static drop analysis, in watts
set sram_power 3e-3

# Threshold flavours and their cell groups: LVT throughout, SLVT for logic alone
set flavours {LVT {AO INVBUF OA SEQ SIMPLE} SLVT {AO OA SIMPLE}}

# Reset distribution: none planned, the repairs buffer the reset
set reset_tree_port ""

# Timing modes: read once before the wires
set modes_follow_wires 0

# Clock gates: kept at the RTL's size
set gate_sizes {}

# ECO: most rounds of repair on the routed design, the setup margin that repair aims at, and the
# setup slack under which a round is made
set eco_rounds 3
set eco_setup_margin 5
set eco_setup_floor 0

# ECO: a first round sizes cells down for power on the extracted wires, keeping 40 ps of setup
# slack (power trials A and D). With 20 ps it overshot its margin beside this tree and was taken back.
set eco_recover_power 100
set eco_recover_margin 40

# Clock tree: the bound on all skew in ps, and leaf clusters of up to 30 sinks within 60 um,
# which build fewer leaves and levels (power trial B)
set cts_max_skew 40
set cts_options {-sink_clustering_size 30 -sink_clustering_max_diameter 60}

# Spare groups on a grid of 20 by 10 points over the core, those beside the SRAMs left out, and a
# scan flop in the groups on a slanted lattice of one point in three
set spare_columns 20
set spare_rows 10
set spare_flop_lattice {3 {0}}
set spare_flops_min 40
set spare_flops_max 60

# A floorplan trial replaces some of these settings and stops after global routing
if {[info exists ::env(FLOOR_TRIAL)] && $::env(FLOOR_TRIAL) ne ""} {
    source $::env(FLOW_DIR)/trials/$::env(FLOOR_TRIAL).tcl
}
