# Coyote-TXS hand-off views

source flow/setup.tcl
source flow/coyote_txs/config.tcl

# Read the final database
read_db $build_dir/final.odb
set views_dir $::env(VIEWS_DIR)

# Write the abstract and the netlist, physical cells left out
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            dict set physical [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical] $views_dir/$design_top.v
    puts "views: wrote the abstract and the netlist"
    exit
}

# Time the functional mode on the extracted wires at the one corner loaded
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
report_checks -path_delay min_max -format end -group_path_count 3

# Write the timing view
set name ${design_top}_$corner
write_timing_model -corner $corner -library_name $name $views_dir/$name.lib
puts "views: wrote $name.lib"
