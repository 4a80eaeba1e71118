# Coyote-TXS final stage

source flow/setup.tcl
source flow/stages/modes.tcl
source flow/stages/report.tcl

# Read the routed design after its ECO, with its constraints
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# Check the layout and save it before extraction, which drops the router's patches
check_placement -verbose
set faults [check_wiring]
set antennas [check_antennas]
puts "final: $faults wiring faults, $antennas antenna violations"
global_connect
check_supplies
save_stage final

# Write the netlist for gate-level simulation, physical cells left out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/final.v

# Extract once and time both modes at both corners on it
# The kit has one set of extraction rules, which serves the slow and the fast corner alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
follow_wires
report_clock_quality final
report_slack final
report_path_classes final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    > $build_dir/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -fields {fanout capacitance slew} \
    >> $build_dir/final_paths.rpt
report_design_area

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Take the grade's assumed power for each SRAM in place of its Liberty power, as the drop limit
# assumes
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach corner {slow fast} {
            set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner $corner
        }
    }
}

# Write a rail's feed points, which are the bump points of the sign-off configuration
# Each point is fed over a square as wide as the M9 strap under it, as the sign-off feeds it.
proc write_sources {net volts file} {
    set channel [open $::env(SIGNOFF_CONFIG)]
    set text [read $channel]
    close $channel
    if {![regexp "\nsources\\.$net = \\\[(.*?)\n\\\]" $text -> list]} {
        stop_flow "the sign-off configuration gives no sources for $net"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes $box
            }
        }
    }
    set channel [open $file w]
    set count 0
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
        set size 0.0
        foreach box $boxes {
            if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                set size [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
            }
        }
        if {$layer ne "M9" || $size == 0.0} {
            stop_flow "the feed point $layer $x $y lies on no M9 strap of $net"
        }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr count
    }
    close $channel
    if {!$count} {
        stop_flow "no feed point for $net"
    }
    puts "final: $count feed points on $net"
}

# Report the static drop on each rail against 3% of the supply
# The power is the default activity's, not the workload's, so the figures are estimates.
set drop_limit 3.0
set supplies {slow 0.63 fast 0.77}
set worst_drop 0.0
foreach corner {slow fast} {
    set supply [dict get $supplies $corner]
    report_power -corner $corner
    foreach {net volts} [list VDD $supply VSS 0.0] {
        set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
        write_sources $net $volts $build_dir/sources_$net.csv
        with_output_to_variable text {
            analyze_power_grid -net $net -corner $corner -vsrc $build_dir/sources_$net.csv \
                -voltage_file $build_dir/ir_${net}_$corner.csv
        }
        puts -nonewline $text
        if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $text -> drop]} {
            stop_flow "no drop figure for $net at $corner"
        }
        set percent [expr {100.0 * abs($drop) / $supply}]
        set worst_drop [expr {max($worst_drop, $percent)}]
        puts [format "final: %s at %s drops %.1f mV, %.2f%% of %.2f V (limit %.1f%%)" \
            $net $corner [expr {1000 * abs($drop)}] $percent $supply $drop_limit]
    }
}
if {$worst_drop > $drop_limit} {
    puts [format "final: the static drop of %.2f%% is over its limit" $worst_drop]
}
