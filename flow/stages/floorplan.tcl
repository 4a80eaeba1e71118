# Coyote-TXS floorplan

source flow/setup.tcl

# Read the synthesized netlist
read_verilog $build_dir/synth.v
link_design $design_top

# Measure the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_count [expr {2 * [llength $macro_pairs]}]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
        stop_flow "[$inst getName] is a [[$inst getMaster] getName], not a $macro_master"
    }
}
if {[llength $macros] != $macro_count} {
    stop_flow "[llength $macros] macros found, $macro_count expected"
}
puts [format "floorplan: %d instances, cell area %.1f um2, macro area %.1f um2" \
    [llength [$block getInsts]] $cell_area $macro_area]

# Take the fixed outline, with the core on whole sites and rows
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set row_width [expr {$macro_count * $macro_width + [llength $macro_pairs] * $channel_width}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
foreach {size step what} [list $core_width $site_width sites $core_height $row_height rows] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        stop_flow [format "the core's %.3f um is no whole number of %s" $size $what]
    }
}
if {$core_width < $row_width} {
    stop_flow [format "the macro row (%.2f um) is wider than the core (%.2f um)" $row_width $core_width]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts [format "floorplan: core %.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_height / $core_width}]]

# Report the utilization that the netlist reaches in the fixed core
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_width * $core_height}]]

# Find a macro by the instance of its wrapper
proc find_macro {name} {
    foreach inst $::macros {
        set full [$inst getName]
        if {$full eq $name || [string match "$name.*" $full] || [string match "$name/*" $full]} {
            return $inst
        }
    }
    stop_flow "no macro belongs to $name"
}

# Place the macro row flush with the south core edge
# Each pair turns its pin edges to a shared channel, and pairs stand back to back.
# Spare width widens the four channels alike, on the site grid.
set spare [expr {$core_width - $row_width}]
set channel [expr {$channel_width + floor($spare / [llength $macro_pairs] / $site_width) * $site_width}]
set x $core_lx
foreach pair $macro_pairs {
    lassign $pair west_name east_name
    set west [find_macro $west_name]
    set east [find_macro $east_name]
    place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation MY -exact
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $core_ly] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
    $west setPlacementStatus LOCKED
    $east setPlacementStatus LOCKED
}
puts [format "floorplan: macro channels %.2f um wide, %.2f um left at the east end" $channel [expr {$core_ux - $x}]]

# Check that the row lies in the core, flush south, without overlap
set spans {}
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$lx < $core_lx - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6 || abs($ly - $core_ly) > 1e-6} {
        stop_flow "[$inst getName] lies outside the core or off the south edge"
    }
    lappend spans [list $lx $ux [$inst getName] [$inst getOrient]]
}
set spans [lsort -real -index 0 $spans]
set edge $core_lx
set gaps {}
foreach span $spans {
    lassign $span lx ux name orient
    if {$lx < $edge - 1e-6} {
        stop_flow "$name overlaps its neighbour"
    }
    lappend gaps [list $edge $lx]
    set edge $ux
    puts [format "floorplan: %-28s %-3s x %8.3f to %8.3f" $name $orient $lx $ux]
}
lappend gaps [list $edge $core_ux]

# Block gaps under the channel width beside a macro, whose rows would get no taps
set row_top [expr {$core_ly + $macro_height + $macro_halo}]
foreach gap $gaps {
    lassign $gap lx ux
    if {$ux - $lx > 1e-6 && $ux - $lx < $channel_width} {
        odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($row_top * $dbu)}]
        puts [format "floorplan: blocked a gap of %.3f um at x %.3f" [expr {$ux - $lx}] $lx]
    }
}

# Cut the rows around the macros and place the taps
# Row pieces narrower than a channel less its halos are dropped, so narrow gaps get no rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width [expr {$channel_width - 2 * $macro_halo}]

# Swap in the scan flops before the grid is built
# The swap makes new instances, so the constraints are read after it.
source flow/scan.tcl
swap_scan_flops
read_constraints $::env(SDC_FILE)
check_constraints

# Build the grid and place the pins
source flow/stages/pdn.tcl
source flow/stages/pins.tcl

# Check the supplies and save the stage
check_supplies -floorplanning
save_stage floorplan
