# Coyote-TXS layout settings

# Outline, fixed at RTL freeze
# The core is the one that 53% utilization of the frozen netlist gave, 4,937 sites by 494 rows.
# The margin is a multiple of both the row height and the M4 pitch, so that the SRAM pins of a
# row flush with the core edge lie on M4 tracks.
set die_width 270.918
set die_height 137.700
set core_margin 2.16

# Macro row, west to east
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

# Pins
set pin_layers {south {M5 M7} north {M5 M7} west {M4 M6} east {M4 M6}}
set pin_pitch_max 2.0

# Scan
set scan_chains {clk 7 db_clk 1}
set scan_strip_height 5.4

# Placement
set place_density 0.62
set slvt_limit 0.28

# Routing: stop before detailed routing where setup at global routing misses by more than this
# share of the core period
set setup_stop_fraction 0.05

# Power assumed for each SRAM in the static drop analysis, in watts
set sram_power 3e-3

# Threshold flavours and their cell groups: LVT throughout, SLVT for logic alone
set flavours {LVT {AO INVBUF OA SEQ SIMPLE} SLVT {AO OA SIMPLE}}

# Reset distribution: none planned, the repairs buffer the reset
set reset_tree_port ""

# Timing modes: read once before the wires, as release 1.1 was built
set modes_follow_wires 0

# Clock gates: kept at the RTL's size
set gate_sizes {}

# ECO: most rounds of repair on the routed design, the setup margin that repair aims at, and the
# setup slack under which a round is made
set eco_rounds 3
set eco_setup_margin 5
set eco_setup_floor 0

# Clock tree: the bound on all skew in ps, and no options beyond the stage script's
set cts_max_skew 40
set cts_options {}
