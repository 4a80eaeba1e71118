# Coyote-TXS hand-off views

source flow/setup.tcl
source flow/coyote_txs/config.tcl

# Read the final database
read_db $build_dir/final.odb
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]

# Layout views, one session for all of them
if {$::env(VIEW_PART) eq "layout"} {

    # Write the abstract, every layer in use blocked over the die
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    puts "views: wrote $design_top.lef"

    # Write the netlist without fill, tap, decap and boundary cells
    # The kit's decaps are CORE SPACER like its fillers, so the master's class finds them all.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *ENDCAP* [$master getType]]} {
            dict incr physical [$master getName]
        }
    }
    write_verilog -remove_cells [dict keys $physical] $views_dir/$design_top.v
    puts "views: wrote $design_top.v without [tcl::mathop::+ {*}[dict values $physical]] physical cells of [dict size $physical] masters"

    # List each pin as placed: name, direction, use, edge, layer and centre in um
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set file [open $views_dir/${design_top}_pins.txt w]
    puts $file [format "%-16s %-6s %-6s %-6s %-5s %10s %10s" pin dir use edge layer x_um y_um]
    set count 0
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        set bterm [$block findBTerm $name]
        set use [string tolower [$bterm getSigType]]
        set direction [string tolower [$bterm getIoType]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set edge inside
                if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                    set edge across
                } elseif {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                }
                puts $file [format "%-16s %-6s %-6s %-6s %-5s %10.3f %10.3f" $name $direction $use \
                    $edge [[$box getTechLayer] getName] $x $y]
                incr count
            }
        }
    }
    close $file
    puts "views: wrote ${design_top}_pins.txt, $count pin shapes of [llength [$block getBTerms]] ports"
    exit
}

# Time one mode at the one corner loaded, on the extracted wires
set mode $::env(VIEW_MODE)
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_constraints $::env([dict get {func SDC_FILE shift SDC_SHIFT} $mode])
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3

# Write the timing view, named by mode and corner
set name ${design_top}_${mode}_[string tolower [dict get $processes $corner]]
write_timing_model -corner $corner -library_name $name $views_dir/$name.lib
puts "views: wrote $name.lib"
