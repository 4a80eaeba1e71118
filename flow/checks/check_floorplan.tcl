# Coyote-TXS floorplan and scan check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design [setting DESIGN_TOP coyote_txs]
set grade [setting GRADE $design]
set build_dir [setting BUILD_DIR build/$grade]
set def_file [setting CHECK_DEF $build_dir/place.def]
set synth_netlist [setting CHECK_NETLIST $build_dir/synth.v]
set flow_dir [setting CHECK_FLOW flow]
set grade_dir [setting CHECK_FLOW_DIR $flow_dir/$grade]
set pin_order_file [setting CHECK_PIN_ORDER $grade_dir/pin_order.txt]
set unstitched [setting CHECK_UNSTITCHED 0]
set targets_file [setting CHECK_TARGETS $grade_dir/targets.tcl]
set floorplan_def [setting CHECK_FLOORPLAN_DEF $build_dir/floorplan.def]

set failures 0
set items 0

# Print one item and count it if it failed
proc judge {item ok detail} {
    incr ::items
    if {$ok} {
        puts "check_floorplan: PASS  $item: $detail"
    } else {
        puts "check_floorplan: FAIL  $item: $detail"
        incr ::failures
    }
}

# Stop on an input that cannot be read
proc unreadable {what} {
    puts "check_floorplan: FAIL  input: $what"
    puts "check_floorplan: FAIL, the check could not run"
    exit 1
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Read the level's own targets, where its settings folder has them
# A level without targets.tcl is held to release 1.0's outline and the grades' limits.
set own_targets [file exists $targets_file]
set check_spares 0
set channel_min 14.0
if {$own_targets} {
    puts "check_floorplan: reading $targets_file"
    set settings [interp create]
    if {[catch {$settings eval [list source $targets_file]} message]} {
        unreadable "targets.tcl: $message"
    }
    set shapes {die_area_max 1 die_aspect 2 core_margin 1 site_width 1 row_height 1 utilization_max 1 channel_min 1}
    if {[$settings eval {info exists spare_group}]} {
        set check_spares 1
        lappend shapes spare_group even spare_area 2 spare_reach 1 spare_flops 2 spare_flop_master name spare_flop_grid 3
    }
    foreach {name shape} $shapes {
        if {![$settings eval [list info exists $name]]} {
            unreadable "targets.tcl sets no $name"
        }
        set target($name) [$settings eval [list set $name]]
        set values $target($name)
        if {$shape eq "even"} {
            set shape [expr {[llength $values] % 2 || ![llength $values] ? -1 : [llength $values]}]
            set values [lmap {family count} $values { set count }]
        } elseif {$shape eq "name"} {
            set shape 1
            set values 0
        }
        set numbers [lmap value $values { expr {[string is double -strict $value] ? 1 : [continue]} }]
        if {[llength $target($name)] != $shape || [llength $numbers] != [llength $values]} {
            unreadable "targets.tcl gives $name as '$target($name)'"
        }
    }
    interp delete $settings
    set channel_min $target(channel_min)
}

# Read the kit's views and the placed DEF
# Every macro shape is read, the withdrawn 256x128 included, so that an instance of it is found and named.
if {![info exists ::env(FLOW_HOME)]} {
    unreadable "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat $def_file $synth_netlist $pin_order_file [expr {$own_targets ? $floorplan_def : ""}]] {
    if {![file readable $file]} {
        unreadable "$file cannot be read"
    }
}
puts "check_floorplan: reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Sum the synthesized netlist's area, from which the core was sized
puts "check_floorplan: reading $synth_netlist"
set file [open $synth_netlist]
set text [read $file]
close $file
set cell_area 0.0
set macro_area 0.0
set counted 0
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master eq "module"} {
        continue
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        unreadable "$synth_netlist uses $master, which no LEF defines"
    }
    set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    if {[$cell isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr counted
}
unset text
if {$counted == 0} {
    unreadable "$synth_netlist holds no cell instances"
}

# Utilization at the floorplan, at most 53%
# The outline is release 1.0's, fixed at 53% at its RTL freeze, so a smaller netlist starts lower.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {!$own_targets} {
    judge utilization [expr {$utilization <= 0.53}] \
        [format "%.2f%% of the core (%d cells %.0f um2, macros %.0f um2), limit 53%%" \
            [expr {100 * $utilization}] $counted $cell_area $macro_area]
}

# Sum the cells of floorplan.def, scan flops and taps included, for the start after the scan swap
if {$own_targets} {
    puts "check_floorplan: reading $floorplan_def"
    set file [open $floorplan_def]
    set text [read $file]
    close $file
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0 || ![regexp {^\s*COMPONENTS\s+(\d+)\s*;} [string range $text $start [expr {$start + 40}]] -> declared]} {
        unreadable "$floorplan_def has no COMPONENTS section"
    }
    set components [string range $text $start $end]
    unset text
    set swapped_area 0.0
    set swapped_cells 0
    set listed 0
    foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            unreadable "$floorplan_def uses $master, which no LEF defines"
        }
        set swapped_area [expr {$swapped_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        if {![$cell isBlock]} {
            incr swapped_cells
        }
        incr listed
    }
    unset components
    if {$listed != $declared || $swapped_cells == 0} {
        unreadable "$floorplan_def declares $declared components, $listed read"
    }

    # Hold the start to the level's own bound, the grades' 53% and the start after the swap for information
    set swapped [expr {$swapped_area / ($core_width * $core_height)}]
    set limit $target(utilization_max)
    judge utilization [expr {$utilization <= $limit}] \
        [format "%.2f%% of the core (%d cells %.0f um2, macros %.0f um2), limit %g%% (grades 53%%), %.2f%% after the scan swap (%d cells of floorplan.def)" \
            [expr {100 * $utilization}] $counted $cell_area $macro_area [expr {100 * $limit}] \
            [expr {100 * $swapped}] $swapped_cells]
}

# Outline, release 1.0's die and core, height over width 0.50 within 0.02
# Die and core of release 1.0, corners in um
set release_die {0.000 0.000 270.918 137.700}
set release_core {2.160 2.160 268.758 135.540}
set die [$block getDieArea]
set problems {}
foreach {name box wanted} [list die $die $release_die core $core $release_core] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$corners ne [lmap value $wanted { expr {round($value * $dbu)} }]} {
        set found [lmap value $corners { format %.3f [microns $value] }]
        lappend problems [format "%s (%s, %s) to (%s, %s) um, release 1.0 has (%s, %s) to (%s, %s)" $name {*}$found {*}$wanted]
    }
}
set aspect [expr {$core_height / $core_width}]
if {!$own_targets} {
    judge outline [expr {![llength $problems] && abs($aspect - 0.5) <= 0.02}] \
        [format "%s, height/width %.3f, target 0.50 +/- 0.02" \
            [expr {[llength $problems] ? [join $problems {; }] : [format "die %.3f x %.3f um and core %.2f x %.2f um as in release 1.0" \
                [microns [$die xMax]] [microns [$die yMax]] $core_width $core_height]}] $aspect]
}

# Outline of a level with its own targets: die area and shape, core inset on the site and row grid
if {$own_targets} {
    set problems {}
    set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
    set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
    set die_area [expr {$die_width * $die_height}]
    set die_ratio [expr {$die_width / $die_height}]
    if {$die_area > $target(die_area_max)} {
        lappend problems [format "die %.3f x %.3f um, %.0f um2 over %g" $die_width $die_height $die_area $target(die_area_max)]
    }
    lassign $target(die_aspect) ratio_min ratio_max
    if {$die_ratio < $ratio_min || $die_ratio > $ratio_max} {
        lappend problems [format "width/height %.3f outside %g to %g" $die_ratio $ratio_min $ratio_max]
    }
    set insets [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]]
    foreach {side inset} $insets {
        if {$inset != round($target(core_margin) * $dbu)} {
            lappend problems [format "core inset %.3f um on the %s, wanted %.3f" [microns $inset] $side $target(core_margin)]
        }
    }
    set site [expr {round($target(site_width) * $dbu)}]
    set row [expr {round($target(row_height) * $dbu)}]
    set core_sites [expr {double([$core xMax] - [$core xMin]) / $site}]
    set core_rows [expr {double([$core yMax] - [$core yMin]) / $row}]
    if {$core_sites != round($core_sites)} {
        lappend problems [format "core %.3f um wide, %.2f sites of %g um" $core_width $core_sites $target(site_width)]
    }
    if {$core_rows != round($core_rows)} {
        lappend problems [format "core %.3f um high, %.2f rows of %g um" $core_height $core_rows $target(row_height)]
    }
    judge outline [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems {; }] : [format \
            "die %.3f x %.3f um, %.0f um2 of at most %g, width/height %.3f within %g to %g, core inset %.3f um on every side, %d sites by %d rows" \
            $die_width $die_height $die_area $target(die_area_max) $die_ratio $ratio_min $ratio_max \
            $target(core_margin) [expr {round($core_sites)}] [expr {round($core_rows)}]]}]
}

# Find the macros, west to east
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [microns [[$inst getBBox] xMin]] $inst]
    }
}
set macros [lmap entry [lsort -real -index 0 $macros] { lindex $entry 1 }]

# Hold the row: eight 256x64 macros flush south, in pair order, none overlapping its west neighbour
set row_order {u_sram_r2t0 u_sram_r2t1 u_sram_conn0 u_sram_conn1 u_sram_conn2 u_sram_conn3 u_sram_cmd0 u_sram_cmd1}
set problems {}
set names {}
set west_edge $core_lx
foreach inst $macros {
    set box [$inst getBBox]
    set name [lindex [split [$inst getName] ./] 0]
    lappend names $name
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        lappend problems "$name is a [[$inst getMaster] getName]"
    }
    if {abs([microns [$box yMin]] - $core_ly) > 0.0005} {
        lappend problems [format "%s is %.3f um above the core edge" $name [expr {[microns [$box yMin]] - $core_ly}]]
    }
    if {[microns [$box xMin]] < $west_edge - 0.0005} {
        lappend problems "$name overlaps its west neighbour"
    }
    set west_edge [microns [$box xMax]]
}
if {$names ne $row_order} {
    lappend problems "order $names"
}
judge "macro row" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[llength $macros] macros flush south, west to east $names"}]

# Side of a macro that its signal pins are on, east or west
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    expr {$count == 0 ? "none" : $sum / $count > $middle ? "east" : "west"}
}

# Hold each pair: west macro MY with pins east, east macro R0 with pins west, channel of at least channel_min
set problems {}
set channels {}
if {[llength $macros] == 8} {
    foreach {west east} $macros {
        set west_name [lindex [split [$west getName] ./] 0]
        set east_name [lindex [split [$east getName] ./] 0]
        if {[$west getOrient] ne "MY" || [pin_side $west] ne "east"} {
            lappend problems "$west_name is [$west getOrient] with pins [pin_side $west]"
        }
        if {[$east getOrient] ne "R0" || [pin_side $east] ne "west"} {
            lappend problems "$east_name is [$east getOrient] with pins [pin_side $east]"
        }
        set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
        lappend channels [format %.2f $channel]
        if {$channel < $channel_min} {
            lappend problems [format "channel %s to %s %.2f um" $west_name $east_name $channel]
        }
    }
} else {
    lappend problems "[llength $macros] macros, so no pairs"
}
judge "macro pairs" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "4 pairs facing channels of $channels um"}]

# Find the gaps narrower than a channel beside a macro, across the row's height
set gaps {}
set row_top $core_ly
set west_edge $core_lx
foreach inst $macros {
    set box [$inst getBBox]
    lappend gaps [list $west_edge [microns [$box xMin]]]
    set west_edge [microns [$box xMax]]
    set row_top [expr {max($row_top, [microns [$box yMax]])}]
}
lappend gaps [list $west_edge $core_ux]
set narrow {}
foreach gap $gaps {
    lassign $gap lx ux
    if {$ux - $lx > 0.0005 && $ux - $lx < $channel_min} {
        lappend narrow $gap
    }
}

# Hold each narrow gap: covered by one hard placement blockage, and no cell in it
set problems {}
foreach gap $narrow {
    lassign $gap lx ux
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0
                && [microns [$box xMin]] <= $lx + 0.0005 && [microns [$box xMax]] >= $ux - 0.0005
                && [microns [$box yMin]] <= $core_ly + 0.0005 && [microns [$box yMax]] >= $row_top - 0.0005} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems [format "gap x %.3f to %.3f not blocked" $lx $ux]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach gap $narrow {
        lassign $gap lx ux
        if {[microns [$box xMax]] > $lx + 0.0005 && [microns [$box xMin]] < $ux - 0.0005
                && [microns [$box yMin]] < $row_top - 0.0005} {
            lappend problems "[$inst getName] sits in the gap at x [format %.3f $lx]"
        }
    }
}
set widths [lmap gap $narrow { format %.3f [expr {[lindex $gap 1] - [lindex $gap 0]}] }]
judge keep-outs [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "narrow gaps: [llength $narrow] ($widths um), all blocked and empty"}]

# Find each signal pin's edge and top layer
set pin_edge [dict create]
set pin_x [dict create]
set pin_level [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced $name
        continue
    }
    set box [[lindex $pins 0] getBBox]
    dict set pin_edge $name [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north"
        : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    set level 0
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    dict set pin_level $name $level
}

# Hold the pin sides
set sides {evt_* south desc_* south clk west rst_n west db_* west scan_* north elig_* north}
set problems [lmap name $unplaced { string cat $name " unplaced" }]
dict for {name edge} $pin_edge {
    set wanted none
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$edge ne $wanted} {
        lappend problems "$name on the $edge edge, wanted $wanted"
    }
}
judge "pin sides" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "[dict size $pin_edge] signal pins on their edges"}]

# Read the south edge's order from the pin-order file
set order {}
set edge ""
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line in {south north west east}} {
        set edge $line
    } elseif {$edge eq "south" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus from to]} {
        set step [expr {$from <= $to ? 1 : -1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
            lappend order "$bus\[$bit\]"
        }
    } elseif {$edge eq "south" && [regexp {^\w+$} $line]} {
        lappend order $line
    } elseif {$edge eq "south" && $line ne ""} {
        unreadable "pin_order.txt line '$line'"
    }
}
close $file

# Hold the south order, with the event bus west of the descriptor bus
set south {}
dict for {name edge} $pin_edge {
    if {$edge eq "south"} {
        lappend south [list [dict get $pin_x $name] $name]
    }
}
set south [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
set problems {}
if {![llength $order]} {
    lappend problems "pin_order.txt lists no south pins"
}
if {$south ne $order} {
    set first [lsearch -exact -not [lmap a $south b $order { expr {$a eq $b} }] 1]
    lappend problems "position [expr {$first + 1}] holds [lindex $south $first], pin_order.txt gives [lindex $order $first]"
}
set event_east 0
set descriptor_west inf
dict for {name x} $pin_x {
    if {[string match evt_* $name]} {
        set event_east [expr {max($event_east, $x)}]
    } elseif {[string match desc_* $name]} {
        set descriptor_west [expr {min($descriptor_west, $x)}]
    }
}
if {$event_east >= $descriptor_west} {
    lappend problems "evt_* and desc_* interleave"
}
judge "south pin order" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : [format "%d pins in file order, evt_* west of x %.2f um, desc_* east of it" \
        [llength $south] [microns $descriptor_west]]}]

# Read the flow's routing layer settings
set top_layers {}
foreach script [lsort [glob -nocomplain $flow_dir/*.tcl $flow_dir/stages/*.tcl $flow_dir/$grade/*.tcl]] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        set ranges [regexp -all -inline {\-top_routing_layer\s+(\S+)} $line]
        if {[regexp {^\s*set_routing_layers\s} $line]} {
            lappend ranges {*}[regexp -all -inline {\-(?:signal|clock)\s+(\S+)} $line]
        }
        foreach {option range} $ranges {
            set name [lindex [split $range -] end]
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                unreadable "[file tail $script] gives the routing layer '$range'"
            }
            lappend top_layers [list [file tail $script] $name [$layer getRoutingLevel]]
            set top_layers [lsort -unique $top_layers]
        }
    }
    close $file
}

# Hold signal routing to M1..M7: the flow's top layer and every signal pin
set problems {}
if {![llength $top_layers]} {
    lappend problems "no routing layer setting found under $flow_dir"
}
foreach entry $top_layers {
    lassign $entry script name level
    if {$level > 7} {
        lappend problems "$script routes signals up to $name"
    }
}
dict for {name level} $pin_level {
    if {$level > 7 || $level < 1} {
        lappend problems "$name on routing level $level"
    }
}
set tops [lsort -unique [lmap entry $top_layers { lindex $entry 1 }]]
judge "routing layers" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "signals up to $tops in the flow, [dict size $pin_level] signal pins on M7 or below"}]

# Hold M8 and M9 to power: supply stripes on both, nothing else there, block supply pins on M9 alone
set problems {}
set supply_layers [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$supply} {
                dict set supply_layers [$net getName] $layer 1
            } elseif {$layer in {M8 M9}} {
                lappend problems "special net [$net getName] on $layer"
            }
        }
    }
}
foreach name {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $name $layer]} {
            lappend problems "$name has no stripe on $layer"
        }
    }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set off {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            incr supply_pins
            if {[[$shape getTechLayer] getName] ne "M9"} {
                dict incr off [[$shape getTechLayer] getName]
            }
        }
    }
    dict for {layer count} $off {
        lappend problems "[$bterm getName] has $count pin shapes on $layer"
    }
}
if {$supply_pins == 0} {
    lappend problems "no supply pins"
}
judge "power layers" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "VDD and VSS striped on M8 and M9, nothing else there, $supply_pins pin shapes on M9"}]

# Read the flops the flow leaves without scan, each with its reason
set exempt {}
if {[file readable $grade_dir/config.tcl]} {
    set settings [interp create]
    if {[catch {$settings eval [list source $grade_dir/config.tcl]} message]} {
        unreadable "config.tcl: $message"
    }
    if {[$settings eval {info exists scan_exempt}]} {
        set exempt [$settings eval {set scan_exempt}]
    }
    interp delete $settings
}

# Hold every flop to scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        set reason ""
        dict for {pattern text} $exempt {
            if {[string match $pattern [$inst getName]]} {
                set reason $text
            }
        }
        if {$reason eq ""} {
            lappend plain "[$inst getName] ($master)"
        }
    }
}
judge "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] without scan[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}], [dict size $exempt] listed by the flow"

# Find the spare groups by their names, spare_NNN_<kind>_<index> and spare_NNN_flop
set spare_groups [dict create]
set spare_flops {}
set spare_flop_set [dict create]
if {$check_spares} {
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
            dict lappend spare_groups $group $inst
            if {$kind eq "flop"} {
                lappend spare_flops $inst
                dict set spare_flop_set $inst 1
            }
        }
    }
}

# Clock port that reaches a net through buffers, inverters and clock gates
proc clock_of {net} {
    if {[dict exists $::clock_memo $net]} {
        return [dict get $::clock_memo $net]
    }
    set clock ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set clock [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$clock ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set input [$inst findITerm A]
        }
        if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set clock [clock_of [$input getNet]]
        }
    }
    dict set ::clock_memo $net $clock
    return $clock
}
set clock_memo [dict create]

# Input port that drives a net through buffers and inverters, marked ~PORT behind an odd count of
# inverters, since repair may buffer scan_en with inverter pairs
proc buffered_port {net {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [buffered_port [$input getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
            }
        }
    }
    return ""
}

# Next scan flop or output port on a chain, passing buffers and inverters that repair may add,
# clock inverters among them
proc next_on_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[next_on_chain [$output getNet]]
            }
        }
    }
    return $found
}

# Output net of a scan flop
proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the synchronizers' first stages from the wrapper and its instances in the RTL
set first_register ""
set sync_names {}
foreach source [glob -nocomplain rtl/*.sv] {
    set file [open $source]
    set text [read $file]
    close $file
    regexp {(\w+)\s*<=\s*async_in\s*;} $text -> first_register
    foreach {match name} [regexp -all -inline {\mtxs_synchronizer\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
        lappend sync_names $name
    }
}
if {$first_register eq "" || ![llength $sync_names]} {
    unreadable "no txs_synchronizer instance or first stage found in rtl/"
}

proc is_first_stage {inst} {
    set parts [split [$inst getName] .]
    set register [lindex [split [lindex $parts end] {\\[$}] 0]
    expr {[llength $parts] > 1 && [lindex $parts end-1] in $::sync_names && $register eq $::first_register}
}
set first_stages [llength [lmap inst $scan_flops { if {[is_first_stage $inst]} { set inst } else { continue } }]]

# Tell a stitched design from one whose chains are still to come
set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        unreadable "no scan_in\[$index\] port or net"
    }
    foreach hit [next_on_chain [$port getNet]] {
        if {[lindex $hit 0] eq "flop"} {
            set stitched 1
        }
    }
}
puts "check_floorplan: tracing scan chains"

# Trace the chains from scan_in to scan_out
set chain_clocks {clk clk clk clk clk clk clk db_clk}
set problems {}
set ends {}
set lengths {}
set seen [dict create]
if {$stitched} {
    foreach clock $chain_clocks index {0 1 2 3 4 5 6 7} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        set others [dict create]
        set finish "nothing"
        while 1 {
            set hits [next_on_chain $net]
            if {[llength $hits] != 1} {
                set finish "[llength $hits] loads"
                break
            }
            lassign [lindex $hits 0] kind object
            if {$kind eq "port"} {
                set finish [$object getName]
                break
            }
            if {[dict exists $seen $object]} {
                set finish "a loop"
                break
            }
            dict set seen $object $index
            set last $object
            incr length
            set flop_clock [clock_of [[$object findITerm CLK] getNet]]
            if {$flop_clock ne $clock && ![dict exists $spare_flop_set $object]} {
                dict incr others [expr {$flop_clock eq "" ? "no clock" : $flop_clock}]
            }
            set net [scan_output $object]
            if {$net eq "NULL"} {
                set finish "an open output"
                break
            }
        }
        if {$finish ne "scan_out\[$index\]"} {
            lappend problems "chain $index ends at $finish"
        }
        dict for {other count} $others {
            lappend problems "chain $index: $count on $other, wanted $clock"
        }
        if {$last ne "" && [is_first_stage $last]} {
            lappend ends "chain $index ends on [$last getName]"
        }
        lappend lengths $length
        puts "check_floorplan: chain $index on $clock, $length flops"
    }
}

# Judge the chains, or say plainly that they are not stitched yet
set chain_items {"scan chains" "chain balance" "chain cover" "chain ends"}
if {$check_spares} {
    lappend chain_items "spare flops in chains"
}
if {!$stitched} {
    set note "not stitched yet"
    set ok [expr {$unstitched eq "1"}]
    if {$ok} {
        append note ", as CHECK_UNSTITCHED states for this stage"
    }
    foreach item $chain_items {
        judge $item $ok $note
    }
} elseif {$unstitched eq "1"} {
    foreach item $chain_items {
        judge $item 0 "CHECK_UNSTITCHED states no chains, but the design has them"
    }
} else {
    judge "scan chains" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "8 chains, 0 to 6 on clk, 7 on db_clk, none mixing clocks[expr {$check_spares ? ", spare flops judged apart" : ""}]"}]

    # Balance the clk chains within 1% of the longest
    set clk_lengths [lrange $lengths 0 6]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    judge "chain balance" [expr {$longest - $shortest <= 0.01 * $longest}] \
        "clk chains of $shortest to $longest flops, at most [expr {int(0.01 * $longest)}] apart"

    # Count the spare flops apart, since their own item holds them to the clk chains
    set chained 0
    dict for {inst index} $seen {
        if {![dict exists $spare_flop_set $inst]} {
            incr chained
        }
    }
    set functional [llength [lmap inst $scan_flops { expr {[dict exists $spare_flop_set $inst] ? [continue] : 1} }]]
    judge "chain cover" [expr {$chained == $functional}] \
        "$chained of $functional scan flops on chains[expr {$check_spares ? ", [llength $spare_flops] spare flops judged apart" : ""}]"

    judge "chain ends" [expr {![llength $ends] && $first_stages > 0}] \
        [expr {[llength $ends] ? [join $ends {; }] : "no chain ends on one of the $first_stages synchronizer first stages"}]

    # Hold every spare flop to a clk chain
    if {$check_spares} {
        set problems {}
        set per_chain [dict create]
        foreach index {0 1 2 3 4 5 6 7} {
            dict set per_chain $index 0
        }
        foreach inst $spare_flops {
            if {![dict exists $seen $inst]} {
                lappend problems "[$inst getName] on no chain"
                continue
            }
            set index [dict get $seen $inst]
            dict incr per_chain $index
            if {[lindex $chain_clocks $index] ne "clk"} {
                lappend problems "[$inst getName] on chain $index ([lindex $chain_clocks $index])"
            }
        }
        if {![llength $spare_flops]} {
            lappend problems "no spare flops"
        }
        set counts [join [lmap {index count} $per_chain { string cat "$index: $count" }] {, }]
        judge "spare flops in chains" [expr {![llength $problems]}] \
            [format "%s, %d spare flops, per chain %s" \
                [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "all on clk chains"}] \
                [llength $spare_flops] $counts]
    }
}

# Hold SLVT to 28% of the standard cells, taps and other physical cells aside
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
judge "slvt share" [expr {$cells > 0 && $share <= 0.28}] \
    [format "%d of %d cells SLVT, %.1f%%, limit 28%%" $slvt $cells [expr {100 * $share}]]

# Find any instance of the withdrawn macro
set withdrawn {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend withdrawn [$inst getName]
    }
}
judge "no 256x128" [expr {![llength $withdrawn]}] \
    "fakeram_256x128 instances: [llength $withdrawn][expr {[llength $withdrawn] ? " ([join $withdrawn {, }])" : ""}]"

# Spare items, for a level whose targets ask for spares
if {$check_spares} {
    # Hold each group complete, its inputs on its own ties and its cells fixed
    set problems {}
    set fixed 0
    dict for {group insts} $spare_groups {
        set families [dict create]
        set ties [list spare_${group}_low spare_${group}_high]
        foreach inst $insts {
            set name [$inst getName]
            if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
                incr fixed
            } else {
                lappend problems "$name is [string tolower [$inst getPlacementStatus]], not fixed"
            }
            if {[dict exists $spare_flop_set $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^([A-Z]+[0-9]*)x} $master -> family]} {
                set family $master
            }
            dict incr families $family
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend problems "$name $pin unconnected"
                } elseif {[$net getName] ni $ties} {
                    lappend problems "$name $pin on [$net getName]"
                }
            }
        }
        dict for {family count} $target(spare_group) {
            set found [expr {[dict exists $families $family] ? [dict get $families $family] : 0}]
            if {$found != $count} {
                lappend problems "spare_$group has $found $family, wanted $count"
            }
        }
        dict for {family found} $families {
            if {![dict exists $target(spare_group) $family]} {
                lappend problems "spare_$group has $found $family"
            }
        }

        # Hold each tie net to the group's own cells
        foreach tie {low high} {
            set net [$block findNet spare_${group}_$tie]
            if {$net eq "NULL"} {
                lappend problems "spare_$group has no $tie tie net"
                continue
            }
            foreach iterm [$net getITerms] {
                set owner [[$iterm getInst] getName]
                if {![string match spare_${group}_* $owner]} {
                    lappend problems "spare_${group}_$tie reaches $owner [[$iterm getMTerm] getName]"
                } elseif {[$iterm isOutputSignal] && $owner ne "spare_${group}_tie_$tie"} {
                    lappend problems "spare_${group}_$tie driven by $owner"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend problems "spare_${group}_$tie reaches the port [$bterm getName]"
            }
        }
    }
    if {![dict size $spare_groups]} {
        lappend problems "no spare groups"
    }
    set kit [join [lmap {family count} $target(spare_group) { string cat "$count $family" }] {, }]
    judge "spare groups" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "[join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " and [expr {[llength $problems] - 10}] more" : ""}]" \
            : "[dict size $spare_groups] groups of $kit, inputs on their own ties, $fixed cells fixed"}]

    # Sum the spare area against the standard cells, physical cells aside
    set standard_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in $physical_types} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set standard_area [expr {$standard_area + $area}]
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    lassign $target(spare_area) share_min share_max
    set share [expr {$standard_area > 0 ? $spare_area / $standard_area : 0.0}]
    judge "spare area" [expr {$share >= $share_min && $share <= $share_max}] \
        [format "%.0f um2 of spare cells, %.2f%% of %.0f um2 of standard cells, held to %g%% to %g%%" \
            $spare_area [expr {100 * $share}] $standard_area [expr {100 * $share_min}] [expr {100 * $share_max}]]

    # Box each group over its cells, flop included
    set boxes [dict create]
    dict for {group insts} $spare_groups {
        set lx inf
        set ly inf
        set ux -inf
        set uy -inf
        foreach inst $insts {
            set box [$inst getBBox]
            set lx [expr {min($lx, [$box xMin])}]
            set ly [expr {min($ly, [$box yMin])}]
            set ux [expr {max($ux, [$box xMax])}]
            set uy [expr {max($uy, [$box yMax])}]
        }
        dict set boxes $group [list $lx $ly $ux $uy]
    }

    # File the groups in tiles of the reach, each group in every tile that its box plus the reach touches
    # A cell within reach of a group then finds it in its own tile, so only the cells out of reach
    # are measured against every group.
    set reach [expr {$target(spare_reach) * $dbu}]
    set tiles [dict create]
    dict for {group box} $boxes {
        lassign $box lx ly ux uy
        for {set column [expr {int(floor(($lx - $reach) / $reach))}]} {$column <= int(floor(($ux + $reach) / $reach))} {incr column} {
            for {set row [expr {int(floor(($ly - $reach) / $reach))}]} {$row <= int(floor(($uy + $reach) / $reach))} {incr row} {
                dict lappend tiles $column,$row $group
            }
        }
    }

    # Measure each placed cell's centre to the nearest group
    set farthest ""
    set farthest_distance -1.0
    set nearest_group ""
    set out_of_reach 0
    set measured 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in $physical_types || ![$inst isPlaced]
                || [regexp {^spare_\d+_} [$inst getName]]} {
            continue
        }
        incr measured
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set tile "[expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]"
        set candidates [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {}}]
        set best inf
        set best_group ""
        foreach search {tile all} {
            foreach group $candidates {
                lassign [dict get $boxes $group] lx ly ux uy
                set dx [expr {max($lx - $x, 0, $x - $ux)}]
                set dy [expr {max($ly - $y, 0, $y - $uy)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance < $best} {
                    set best $distance
                    set best_group $group
                }
            }
            if {$best <= $reach} {
                break
            }
            set candidates [dict keys $boxes]
        }
        if {$best > $reach} {
            incr out_of_reach
        }
        if {$best > $farthest_distance} {
            set farthest_distance $best
            set farthest $inst
            set nearest_group $best_group
        }
    }
    if {$farthest eq "" || ![dict size $boxes]} {
        judge "spare reach" 0 "no placed cells or no spare groups to measure"
    } else {
        set box [$farthest getBBox]
        judge "spare reach" [expr {$out_of_reach == 0}] \
            [format "%d of %d cells out of reach, %s at (%.2f, %.2f) um the farthest, %.2f um from spare_%s, limit %g um" \
                $out_of_reach $measured [$farthest getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns $farthest_distance] $nearest_group $target(spare_reach)]
    }

    # Hold each spare flop to its master, clock, tie and scan enable
    set problems {}
    lassign $target(spare_flops) flops_min flops_max
    set flop_count [llength $spare_flops]
    if {$flop_count < $flops_min} {
        lappend problems "$flop_count flops, fewer than $flops_min"
    } elseif {$flop_count > $flops_max} {
        lappend problems "$flop_count flops, more than $flops_max"
    }
    foreach inst $spare_flops {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ne $target(spare_flop_master)} {
            lappend problems "$name is a $master"
            continue
        }
        regexp {^spare_(\d+)_} $name -> group
        set clock_net [[$inst findITerm CLK] getNet]
        set clock [expr {$clock_net eq "NULL" ? "" : [clock_of $clock_net]}]
        if {$clock ne "clk"} {
            lappend problems "$name clocked by [expr {$clock eq "" ? "no port" : $clock}]"
        }
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || [$data getName] ne "spare_${group}_low"} {
            lappend problems "$name D on [expr {$data eq "NULL" ? "nothing" : [$data getName]}]"
        }
        set enable [[$inst findITerm SE] getNet]
        set enable_port [expr {$enable eq "NULL" ? "" : [buffered_port $enable]}]
        if {$enable_port ne "scan_en"} {
            lappend problems "$name SE on [expr {$enable eq "NULL" ? "nothing" : [$enable getName]}]"
        }
    }

    # Count the flops in a grid over the standard-cell region above the macro row
    # The flops in the row's channels are counted with the band above it.
    lassign $target(spare_flop_grid) columns rows least
    set regions [lrepeat [expr {$columns * $rows}] 0]
    foreach inst $spare_flops {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set column [expr {int(floor(($x - $core_lx) / ($core_ux - $core_lx) * $columns))}]
        set row [expr {int(floor(($y - $row_top) / ($core_uy - $row_top) * $rows))}]
        set column [expr {min(max($column, 0), $columns - 1)}]
        set row [expr {min(max($row, 0), $rows - 1)}]
        set slot [expr {$row * $columns + $column}]
        lset regions $slot [expr {[lindex $regions $slot] + 1}]
    }
    set sparse [llength [lmap held $regions { expr {$held < $least ? 1 : [continue]} }]]
    if {$sparse} {
        lappend problems "$sparse of [llength $regions] regions hold fewer than $least"
    }
    set bands {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend bands [join [lrange $regions [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] " "]
    }
    set spread [format "per region west to east, south band first: %s, at least %d" [join $bands { / }] $least]
    judge "spare flops" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "[join [lrange $problems 0 9] {; }]; $spread" : [format \
            "%d flops of %d to %d, all %s on clk, their own low ties and scan_en, %s" \
            $flop_count $flops_min $flops_max $target(spare_flop_master) $spread]}]
}

# Verdict
if {$failures} {
    puts "check_floorplan: FAIL, $failures of $items items failed on $def_file"
    exit 1
}
puts "check_floorplan: PASS, all $items items on $def_file"
