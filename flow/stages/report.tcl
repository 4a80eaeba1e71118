# Coyote-TXS stage reports

# Report setup at the slow corner and hold at the fast corner of each mode, by path group
proc report_slack {stage} {
    set summary {}
    foreach {corner side label} {slow max setup fast min hold shift_slow max shift_setup shift_fast min shift_hold} {
        set worst ""
        set total 0.0
        set failing 0
        foreach group {clk db_clk {path delay}} {
            set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
        }
        puts [format "%s: %-11s at %-10s worst slack %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
            $stage $label $corner $worst $total $failing]
        dict set summary $label [list $worst $total $failing]
    }
    return $summary
}

# Report the spread of each clock's register arrivals around their mean, and the slowest clock pin
# The sign-off holds port registers to 5% of the period from the mean, and clock pins to 60 ps of
# slew at typical. The session has no typical corner, so slew is read at the slow corner, which is
# the larger. Macros are left out of the mean, as the sign-off does, and listed apart.
proc report_clock_quality {stage} {
    set block [ord::get_db_block]
    foreach clock {clk db_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times {}
            set macros {}
            dict for {pin time} $pins {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                    lappend macros [$inst getName] $time
                } else {
                    lappend times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%s: %-6s at %-4s %5d registers, latency mean %6.1f ps, from %6.1f to %6.1f ps (%+.1f %+.1f)" \
                $stage $clock $corner [llength $times] $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
            foreach {name time} $macros {
                puts [format "%s: %-6s at %-4s macro %s at %+.1f ps from the mean" $stage $clock $corner $name [expr {$time - $mean}]]
            }
        }
        report_clock_skew -clock $clock -corner slow -digits 1
        report_clock_skew -clock $clock -corner fast -hold -digits 1
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: slowest register clock pin %s, slew %.1f ps at slow" $stage $worst_pin $worst]
}

# Sort the core clock's setup endpoints at the slow corner into path classes, and report each
# class's worst slack, failing and total endpoints
# A path is classed by its startpoint and endpoint: the reset port to a clock gate's enable or to
# a register, the other core inputs, the core outputs, SRAM reads, the arbiter, the context
# pipeline's P2 stage into P3, and the other register paths.
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_cell [expr {[$end is_top_level_port] ? "" : [[[$end instance] cell] name]}]
    set start_cell [expr {[$start is_top_level_port] ? "" : [[[$start instance] cell] name]}]
    if {$start_name eq "rst_n"} {
        if {[string match ICG* $end_cell]} {
            return "reset to gate enables"
        }
        return "reset to registers"
    }
    if {[$start is_top_level_port]} {
        return "input ports"
    }
    if {[$end is_top_level_port]} {
        return "output ports"
    }
    if {[string match fakeram* $start_cell]} {
        return "SRAM read"
    }
    if {[string match u_arbiter.* $start_name] || [string match u_arbiter.* $end_name]} {
        return "arbiter"
    }
    if {[string match u_context_pipe.p2_* $start_name]} {
        return "P2 to P3"
    }
    return "other registers"
}

proc report_path_classes {stage} {
    set classes {}
    foreach path [find_timing_paths -path_group clk -corner slow -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [path_class $start $end]
        if {![dict exists $classes $class]} {
            dict set classes $class [list $slack 0 0 [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $classes $class] worst failing count worst_start worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_start [get_full_name $start]
            set worst_end [get_full_name $end]
        }
        if {$slack < 0} {
            incr failing
        }
        dict set classes $class [list $worst $failing [incr count] $worst_start $worst_end]
    }
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] worst failing count worst_start worst_end
        puts [format "%s: class %-21s worst %8.1f ps, %6d failing of %6d endpoints, %s to %s" \
            $stage $class $worst $failing $count $worst_start $worst_end]
    }
}
