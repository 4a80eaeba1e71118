# Coyote-TXS hand-off views

source flow/setup.tcl

# Read the final database
read_db $build_dir/final.odb
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]

# Layout views, one session for all of them
if {$::env(VIEW_PART) eq "layout"} {

    # Write the abstract, every layer in use blocked over the die
    set lef_file $views_dir/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Collect the pin shapes of each layer, grown by the layer's spacing
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                dict lappend holes [$layer getName] [list \
                    [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
                    [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
            }
        }
    }

    # Cut each pin layer's obstruction round its pins
    # The abstract blocks a whole layer, pins included, and some routers then reach no pin on it.
    # The obstruction is rebuilt as the die less the grown pin shapes, in upright slabs.
    set cut {}
    dict for {name boxes} $holes {
        set edges [list [$die xMin] [$die xMax]]
        foreach box $boxes {
            lappend edges [lindex $box 0] [lindex $box 2]
        }
        set edges [lsort -integer -unique $edges]
        set slabs {}
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            set covered {}
            foreach box $boxes {
                if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
                    lappend covered [list [lindex $box 1] [lindex $box 3]]
                }
            }
            set open {}
            set bottom [$die yMin]
            foreach span [lsort -integer -index 0 $covered] {
                if {[lindex $span 0] > $bottom} {
                    lappend open [list $bottom [lindex $span 0]]
                }
                set bottom [expr {max($bottom, [lindex $span 1])}]
            }
            if {$bottom < [$die yMax]} {
                lappend open [list $bottom [$die yMax]]
            }

            # Widen the last slab where the open spans repeat
            if {[llength $slabs] && [lindex $slabs end 2] eq $open} {
                lset slabs end 1 $right
            } else {
                lappend slabs [list $left $right $open]
            }
        }
        set rects {}
        foreach slab $slabs {
            lassign $slab left right open
            foreach span $open {
                lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {$left / double($dbu)}] [expr {[lindex $span 0] / double($dbu)}] \
                    [expr {$right / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
            }
        }
        dict set cut $name $rects
    }

    # Replace the whole-die rectangle of each pin layer in the abstract's obstructions
    set file [open $lef_file]
    set lines [split [read -nonewline $file] \n]
    close $file
    set written {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer $name
        } elseif {$in_obstruction && [string match "*RECT*" $line] && [dict exists $cut $layer]} {
            lappend written {*}[dict get $cut $layer]
            puts "views: obstruction on $layer cut round [llength [dict get $holes $layer]] pin shapes,\
                [llength [dict get $cut $layer]] rectangles"
            dict unset cut $layer
            continue
        }
        lappend written $line
    }
    if {[dict size $cut]} {
        stop_flow "no whole-die obstruction to cut on [dict keys $cut]"
    }
    set file [open $lef_file w]
    puts $file [join $written \n]
    close $file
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
