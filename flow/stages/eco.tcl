# Coyote-TXS ECO

source flow/setup.tcl
source flow/stages/modes.tcl
source flow/stages/report.tcl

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
    follow_wires
}

# Count the nets that break a slew, load or fanout limit
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Repair what is left in one round: limits, setup and hold with buffers and sizing, legalizing the
# new and resized cells alone and routing again only the nets whose pins changed
proc eco_round {round} {
    set block [ord::get_db_block]

    # Note each cell's master, place and nets, to find what the repairs change
    remove_fillers
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
    }

    # Repair on the extracted wires, or give the spare setup slack to power in a level's first round
    global_route -start_incremental
    repair_design
    if {$round eq "power"} {
        repair_timing -recover_power $::eco_recover_power -setup_margin $::eco_recover_margin
    } else {
        repair_timing -setup -setup_margin $::eco_setup_margin
    }
    repair_timing -hold -hold_margin $::hold_target

    # Lock every other cell around the legalization and set it free again after it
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
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets [signal_nets $inst]
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] master location nets_before
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $nets eq $nets_before} {
                continue
            }
            foreach net $nets_before {
                dict set touched $net 1
            }
        } else {
            incr added
        }
        foreach net $nets {
            dict set touched $net 1
        }
    }
    set removed 0
    dict for {name entry} $cells_before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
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
    puts "eco: round $round added $added cells and removed $removed, $rerouted nets to route again"
    global_route -end_incremental

    # Fill the rows again and route the touched nets in detail
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas]
    set faults [check_wiring]
    puts "eco: round $round left $antennas antenna violations and $faults wiring faults"
}

# List the signal nets of a cell
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Time the routed design and repair it in rounds until nothing is left
# Each round's repair works on estimates for its new nets, so a few ends can miss again once
# they are extracted. The grade sets the most rounds.
# Hold is repaired to 12 ps, not to zero. The sign-off reads hold about 2.5 ps below this
# session, and flat timing at the chip takes another 4 to 6 ps off a block on this kit, so the
# block keeps about 10 ps at FF for it.
set rounds $eco_rounds
set hold_target 12.0

# Size the cells down for power where the level asks for it, keeping a setup margin that the
# later rounds of repair don't need to win back
if {[info exists eco_recover_power] && $eco_recover_power > 0} {
    extract_for_timing eco_power
    report_slack eco_power
    eco_round power
}

for {set round 0} {1} {incr round} {
    extract_for_timing eco_$round
    set slack [report_slack eco_$round]
    report_path_classes eco_$round
    set limits [limit_violations]
    puts "eco: $limits pins over a slew, load or fanout limit"
    set clean [expr {$limits == 0}]
    foreach {check floor} [list setup $eco_setup_floor hold $hold_target shift_setup 0 shift_hold $hold_target] {
        if {[lindex [dict get $slack $check] 0] < $floor} {
            set clean 0
        }
    }
    if {$clean} {
        puts "eco: nothing left to mend after $round rounds"
        break
    }
    if {$round == $rounds} {
        puts "eco: violations remain after $rounds rounds"
        break
    }
    eco_round [expr {$round + 1}]
}

# Check the supplies and save the stage
global_connect
check_supplies
save_stage eco
