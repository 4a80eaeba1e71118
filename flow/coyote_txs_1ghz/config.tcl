# Coyote-TXS 1 GHz grade, layout settings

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
set sram_power 3.75e-3

# Threshold flavours and their cell groups: LVT throughout, SLVT for logic, buffers and inverters
# SLVT buffers serve the long nets of the reset and the ports; flops and clock cells stay LVT.
set flavours {LVT {AO INVBUF OA SEQ SIMPLE} SLVT {AO INVBUF OA SIMPLE}}

# Reset distribution: a planned tree from the reset's port buffer (flow/reset_tree.tcl), with
# column buffers for bands of the core and leaf buffers for tiles; sinks that lead to a clock
# gate's enable get leaf buffers of their own with fewer sinks.
set reset_tree_port rst_n
set reset_tree_columns 6
set reset_tree_tile 22.0
set reset_tree_leaf_max {gate 8 register 24}
set reset_tree_cells {column BUFx12f_ASAP7_75t_L gate BUFx6f_ASAP7_75t_L register BUFx8_ASAP7_75t_L
    gate_inverted INVx6_ASAP7_75t_L register_inverted INVx8_ASAP7_75t_L}

# Timing modes: read again on each stage's wires, so that port and reset paths count from the
# register nearest the mean arrival on those wires, as the sign-off counts them
set modes_follow_wires 1

# Clock gates: sized by the sinks of the gated clock before the tree is built, as {most sinks,
# cell} pairs, so that a gate with many sinks drives its tree's leaves itself
set gate_sizes {8 ICGx1_ASAP7_75t_L 20 ICGx2_ASAP7_75t_L 40 ICGx3_ASAP7_75t_L 1000000 ICGx5_ASAP7_75t_L}

# ECO: most rounds of repair on the routed design, the setup margin that repair aims at, and the
# setup slack under which a round is made
# Rounds until 8 ps were left, aiming at 15 ps, found no move after the first (r18), so the ECO
# keeps the 800 MHz grade's margin and floor with up to six rounds.
set eco_rounds 6
set eco_setup_margin 5
set eco_setup_floor 0

# Clock tree: the bound on all skew in ps, and no options beyond the stage script's
# Useful skew was tried (r20, r21): the builder spends none, since hold at the clock gates can't
# be mended, and a wider bound only made the tree worse.
set cts_max_skew 40
set cts_options {}
