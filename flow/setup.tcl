# Coyote-TXS flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set design_top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Read the grade's settings
source $::env(FLOW_DIR)/config.tcl

# Stop the run and say why
proc stop_flow {what} {
    puts "FLOW FAIL: $what"
    exit 1
}

# Save a stage as a database and a DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "flow: saved $name"
}

# Read the technology and the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}

# Build the macro set without the withdrawn 256x128 shape
set macro_lefs {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    if {[file rootname [file tail $lef]] ne "fakeram_256x128"} {
        lappend macro_lefs $lef
    }
}
foreach lef $macro_lefs {
    read_lef $lef
}
puts "flow: [llength $macro_lefs] macro shapes read"

# Load the slow and fast corners in the grade's threshold flavours
# The SRAMs have one typical view, which serves every corner. FLOW_CORNER loads one corner
# alone, as a timing view needs.
set processes {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $processes $corner]
    foreach {flavour groups} $flavours {
        foreach group $groups {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
        }
    }
    foreach lef $macro_lefs {
        set view $platform/lib/NLDM/[file rootname [file tail $lef]].lib
        if {[file exists $view]} {
            read_liberty -corner $corner $view
        }
    }
}

# Bar the cells that neither repair nor scan may use
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    set warnings [regexp -all -line -inline {^.*WARNING.*$} $text]
    if {[llength $warnings]} {
        stop_flow "$sdc gave [llength $warnings] warnings"
    }
}

# Stop on unconstrained endpoints, unclocked registers or loops
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    puts -nonewline $text
    if {[string trim $text] ne ""} {
        stop_flow "check_setup found gaps in the constraints"
    }
    with_output_to_variable text { report_checks -unconstrained -format end -group_path_count 10 }
    if {[regexp {unconstrained} $text]} {
        puts $text
        stop_flow "unconstrained paths remain"
    }
    puts "flow: constraints complete"
}

# Stop on any instance with an open supply pin
proc check_supplies {args} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        stop_flow "[llength $open] supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} result]} {
            stop_flow "$net grid: $result"
        }
    }
    puts "flow: supplies connected"
}
