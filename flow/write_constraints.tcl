# Resolved constraints of one mode and corner

set platform $::env(FLOW_HOME)/platforms/asap7
set design_top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(FLOW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)

# Read the technology, the cells at this corner alone and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the hand-off netlist and its wires
read_verilog $views_dir/$design_top.v
link_design $design_top
read_spef $views_dir/${design_top}_rc[dict get {slow max fast min} $corner].spef

# Resolve the mode's constraints on the built tree and write them out
# This runs in OpenROAD, whose timer the sign-off uses, because the router's own timer picked
# another reference register for the port budgets, which moved them by about a picosecond.
set ::clock_tree_built 1
read_sdc $::env([dict get {func SDC_FILE shift SDC_SHIFT} $mode])
set_propagated_clock [all_clocks]
set name ${design_top}_${mode}_[string tolower $process].sdc
write_sdc -no_timestamp -digits 4 $views_dir/$name
puts "views: wrote $name"
