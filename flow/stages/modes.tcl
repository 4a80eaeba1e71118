# Coyote-TXS timing modes

# Read the functional and the shift constraints as two modes, each at the slow and the fast corner
# Shift is timed beside func so that repairs see scan_en, which func holds at 0, and its hold into
# the registers of the other clock.
proc read_modes {} {
    suppress_message STA 1556
    set shift_sdc $::env(SDC_SHIFT)
    set first [expr {[lsearch -exact [lmap mode [get_modes] { get_name $mode }] shift] < 0}]
    if {$first} {
        set_mode func
        read_constraints $::env(SDC_FILE)
        set_mode shift
        foreach {scene process} {shift_slow SS shift_fast FF} {
            set files {}
            foreach {flavour groups} $::flavours {
                foreach group $groups {
                    lappend files [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
                }
            }
            define_scene $scene -mode shift -liberty [concat $files [list $::platform/lib/NLDM/$::macro_master.lib]]
        }
        read_constraints $shift_sdc
    } else {
        # Clear the port delays of the first reading, since scan_en has one for each clock and
        # the file's first line for it would warn that it replaces the other
        foreach {mode sdc} [list func $::env(SDC_FILE) shift $shift_sdc] {
            set_mode $mode
            foreach clock {clk db_clk} {
                unset_input_delay -clock $clock [all_inputs]
                unset_output_delay -clock $clock [all_outputs]
            }
            read_constraints $sdc
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {shift func} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Read the modes again once the wires' parasitics are in, where the grade asks for it
# The port budgets count from the register whose clock arrives nearest the mean, and the SDC picks
# that register when it is read. Read before the wires, it can pick one that the wires then put
# 30 ps or more off the mean, which shifts every port and reset path by as much.
proc follow_wires {} {
    if {$::modes_follow_wires} {
        read_modes
    }
}
