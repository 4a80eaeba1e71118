# Coyote-TXS ECO

source flow/setup.tcl
source flow/coyote_txs/config.tcl
source flow/coyote_txs/modes.tcl
source flow/coyote_txs/report.tcl

# Read the routed design with its constraints
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Extract in a trial that is taken back, so that the router's patches stay in the design
proc extract_for_timing {name} {
    begin_trial
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    end_trial -undo
    read_spef $::build_dir/$name.spef
}

# Count the nets that break a slew, load or fanout limit
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Time the routed design
extract_for_timing eco_before
set before [report_slack eco_before]
set limits [limit_violations]
puts "eco: $limits pins over a slew, load or fanout limit"

# Keep the routed design as it is where nothing is left to mend
if {[lindex [dict get $before setup] 0] >= 0 && [lindex [dict get $before hold] 0] >= 0 && $limits == 0} {
    puts "eco: nothing to mend, the routed design is kept"
    save_stage eco
    exit
}

# Note each cell's master, place and nets, to find what the repairs change
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair limits, setup and hold with buffers and sizing
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells alone
# Every other cell is locked around the legalization and set free again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location nets
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            set now {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend now [[$iterm getNet] getName]
                }
            }
            if {$now eq $nets} {
                continue
            }
            foreach net $nets {
                dict set touched $net 1
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}

# Take the wires off the touched nets, so that only these are routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental

# Fill the rows again and route the touched nets in detail
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas]
set faults [check_wiring]
puts "eco: $antennas antenna violations and $faults wiring faults after routing"

# Save the stage, then time it again
global_connect
check_supplies
save_stage eco
extract_for_timing eco_after
report_slack eco_after
puts "eco: [limit_violations] pins over a slew, load or fanout limit"
