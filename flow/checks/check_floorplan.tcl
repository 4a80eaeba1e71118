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

# Read the kit's views and the placed DEF
# Every macro shape is read, the withdrawn 256x128 included, so that an instance of it is found and named.
if {![info exists ::env(FLOW_HOME)]} {
    unreadable "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $def_file $synth_netlist $pin_order_file] {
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
judge utilization [expr {$utilization <= 0.53}] \
    [format "%.2f%% of the core (%d cells %.0f um2, macros %.0f um2), limit 53%%" \
        [expr {100 * $utilization}] $counted $cell_area $macro_area]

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
judge outline [expr {![llength $problems] && abs($aspect - 0.5) <= 0.02}] \
    [format "%s, height/width %.3f, target 0.50 +/- 0.02" \
        [expr {[llength $problems] ? [join $problems {; }] : [format "die %.3f x %.3f um and core %.2f x %.2f um as in release 1.0" \
            [microns [$die xMax]] [microns [$die yMax]] $core_width $core_height]}] $aspect]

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

# Hold each pair: west macro MY with pins east, east macro R0 with pins west, channel of 14 um or more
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
        if {$channel < 14.0} {
            lappend problems [format "channel %s to %s %.2f um" $west_name $east_name $channel]
        }
    }
} else {
    lappend problems "[llength $macros] macros, so no pairs"
}
judge "macro pairs" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "4 pairs facing channels of $channels um"}]

# Find the gaps under 14 um beside a macro, across the row's height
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
    if {$ux - $lx > 0.0005 && $ux - $lx < 14.0} {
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
            if {$flop_clock ne $clock} {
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
if {!$stitched} {
    set note "not stitched yet"
    set ok [expr {$unstitched eq "1"}]
    if {$ok} {
        append note ", as CHECK_UNSTITCHED states for this stage"
    }
    foreach item {"scan chains" "chain balance" "chain cover" "chain ends"} {
        judge $item $ok $note
    }
} elseif {$unstitched eq "1"} {
    foreach item {"scan chains" "chain balance" "chain cover" "chain ends"} {
        judge $item 0 "CHECK_UNSTITCHED states no chains, but the design has them"
    }
} else {
    judge "scan chains" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "8 chains, 0 to 6 on clk, 7 on db_clk, none mixing clocks"}]

    # Balance the clk chains within 1% of the longest
    set clk_lengths [lrange $lengths 0 6]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    judge "chain balance" [expr {$longest - $shortest <= 0.01 * $longest}] \
        "clk chains of $shortest to $longest flops, at most [expr {int(0.01 * $longest)}] apart"

    set chained [dict size $seen]
    judge "chain cover" [expr {$chained == [llength $scan_flops]}] \
        "$chained of [llength $scan_flops] scan flops on chains"

    judge "chain ends" [expr {![llength $ends] && $first_stages > 0}] \
        [expr {[llength $ends] ? [join $ends {; }] : "no chain ends on one of the $first_stages synchronizer first stages"}]
}

# Hold SLVT to 28% of the standard cells, taps and other physical cells aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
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

# Verdict
if {$failures} {
    puts "check_floorplan: FAIL, $failures of $items items failed on $def_file"
    exit 1
}
puts "check_floorplan: PASS, all $items items on $def_file"
