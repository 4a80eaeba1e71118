# Coyote-TXS placement

source flow/setup.tcl
source flow/scan.tcl
source flow/stages/report.tcl

# Read the floorplan with its constraints and wire values
read_db $build_dir/floorplan.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Place, make the spare groups where the grade asks for them, then stitch the scan chains by location
global_placement -timing_driven -density $place_density
if {[info exists spare_columns]} {
    source flow/spares.tcl
    make_spare_groups
}
stitch_scan_chains

# Repair slew, load and fanout, scan_en's tree among them, then legalize and fix the spares
estimate_parasitics -placement
repair_design
detailed_placement
if {[info exists spare_columns]} {
    fix_spare_groups
}
check_placement -verbose
global_connect
check_supplies
check_constraints

# Report timing at the slow corner, with derates and uncertainty from the constraints
estimate_parasitics -placement
foreach group {clk db_clk {path delay}} {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group [list $group] -corner slow -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "timing: %-10s worst slack %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
        $group $worst $total $failing]
}
report_path_classes place
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    > $build_dir/place_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format end

# Count the share of SLVT cells, taps and macros aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "cells: %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    stop_flow "SLVT share above its limit"
}
report_design_area

# Save the stage and its netlist
save_stage place
write_verilog $build_dir/place.v

# Write the netlist for equivalence without the scan outputs, which the RTL ties low
suppress_message STA 3470
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/place_equiv.v
