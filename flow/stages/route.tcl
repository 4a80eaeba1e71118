# Coyote-TXS routing

source flow/setup.tcl
source flow/stages/modes.tcl
source flow/stages/report.tcl

# Read the clock tree stage with its constraints, port budgets on the tree
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep signals and clocks on M2 to M7, and clock trunks on M4 and up
# M8 and M9 carry the power grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, and stop on overflow
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
follow_wires
report_slack global_route

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
follow_wires
report_clock_quality global_route
set slack [report_slack global_route]
report_path_classes global_route
check_placement -verbose

# A floorplan trial ends here, its global routes saved, to be judged before any detailed routing
if {[info exists floor_trial_stop] && $floor_trial_stop} {
    save_stage global_route
    puts "flow: floorplan trial stopped after global routing"
    exit 0
}

# Stop before detailed routing where setup misses by more than the grade's share of the core
# period, since repairs on routed wires will not close that much. A grade without the setting
# routes to the end whatever the slack, so that a missed target still leaves a routed database.
set period [get_property [get_clocks clk] period]
if {$setup_stop_fraction ne "" && [lindex [dict get $slack setup] 0] < -$setup_stop_fraction * $period} {
    stop_flow "setup misses by [lindex [dict get $slack setup] 0] ps at global routing"
}

# Repair antennas where the rules ask for it
set antennas [check_antennas]
puts "route: $antennas antenna violations after global routing"
if {$antennas > 0} {
    repair_antennas
}

# Fill the rows before detailed routing
# Decap cells carry M1 obstructions, which could break spacing to wires laid before them.
# Each threshold flavour needs fillers of its own implant.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas]
set faults [check_wiring]
puts "route: $antennas antenna violations and $faults wiring faults after detailed routing"

# Check the supplies and save the stage before any extraction, which drops the router's patches
global_connect
check_supplies
save_stage route
