# Coyote-TXS clock tree

source flow/setup.tcl
source flow/stages/modes.tcl
source flow/stages/report.tcl

# Read the placement with its constraints and wire values
read_db $build_dir/place.odb
read_modes
source $platform/setRC.tcl

# Buffer the ports that placement left bare, scan_en among them
# The sign-off wants a buffer between every switching port and its logic.
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Keep the buffer at each port through the later repairs
# Setup repair removes buffers where that gains time, and it once took the only buffer of an input
# that placement had already buffered, which left the port driving logic directly.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] != 1} {
            continue
        }
        set buffer [[lindex $iterms 0] getInst]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
    }
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        lappend port_buffers [$buffer getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "clock: [llength $port_buffers] port buffers kept"

# Build the reset's distribution as a planned tree, where the grade asks for one
if {$reset_tree_port ne ""} {
    source flow/reset_tree.tcl
    build_reset_tree
    detailed_placement
}

# Price clock wires as M5, on which the trunks are routed
# The platform's clock value (51 ohm/um) is far above M5's, and inflates the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# Left on, they get a macro tree of their own that the register tree is not balanced to.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Size the clock gates by the sinks of their gated clocks, where the grade asks for it
# A gate's clock pin leads its registers by the gate and the tree below it, and the enable is timed
# there. A gate of one drive needs a buffer of the tree behind it, so a gate with many sinks gets a
# stronger one, behind which the tree can start with its leaves.
if {[llength $gate_sizes]} {
    set resized {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks [expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}]
        foreach {most cell} $gate_sizes {
            if {$sinks <= $most} {
                break
            }
        }
        if {$cell ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            dict incr resized $cell
        }
    }
    puts "clock: gates resized: $resized"
    detailed_placement
}

# Build the trees from LVT buffers alone
# Inverters are left out so that a leaf's polarity is plain when an SRAM is hung on it. The grade's
# skew bound keeps every register within 5% of the period of its clock's mean arrival, and the
# slew aim at the slow corner keeps the sign-off's 60 ps at typical.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -no_inverters \
    -max_skew $cts_max_skew -max_sink_slew 60 {*}$cts_options

# Find the port net at the root of a clock net, through buffers alone; empty behind a gate
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [$net getName]
}

# Find the leaf buffers of a clock's ungated tree, which drive flop clock pins
proc plain_leaf_buffers {clock_net} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops && [clock_root $net] eq $clock_net} {
            lappend leaves $inst
        }
    }
    return $leaves
}

# Find the net that feeds a buffer
proc buffer_input {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# Hang each SRAM on the register tree
# Each gets a buffer of its own beside its clock pin, on the channel side, fed from the input of
# the nearest ungated leaf buffer, so that it is clocked about with that leaf's registers and adds
# no load to them.
set dbu [$block getDbUnitsPerMicron]
set leaves_by_clock {}
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm clock_net
    if {![dict exists $leaves_by_clock $clock_net]} {
        dict set leaves_by_clock $clock_net [plain_leaf_buffers $clock_net]
    }
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves_by_clock $clock_net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        stop_flow "no leaf buffer of $clock_net for [$sram getName]"
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    set box [$sram getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x $pin_x
    } else {
        set x [expr {$pin_x - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [buffer_input $buffer] connect [[buffer_input $nearest] getNet]
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    puts [format "clock: %s hangs on the input of %s, %.1f um away" [$sram getName] [$nearest getName] \
        [expr {double($nearest_distance) / $dbu}]]
    incr index
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
follow_wires
report_clock_quality tree
report_slack tree

# Repair the data paths' limits, then setup and hold
# Hold is repaired to a margin, since extraction and the sign-off's one corner a session read
# hold a few picoseconds worse than the estimate.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_constraints

# Report and save the stage
estimate_parasitics -placement
follow_wires
report_clock_quality cts
report_slack cts
report_path_classes cts
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    > $build_dir/cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -fields {fanout capacitance slew} \
    >> $build_dir/cts_paths.rpt
report_design_area
save_stage cts
