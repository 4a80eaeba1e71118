# Coyote-TXS late change on a routed database

source flow/setup.tcl
source flow/stages/modes.tcl
source flow/stages/report.tcl

set base_dir build/$::env(BASE_GRADE)
set patch_file $build_dir/patch.txt

# Check that the start is the release's layout
set start_md5 [lindex [exec md5sum $base_dir/final.def] 0]
if {$start_md5 ne $::env(START_MD5)} {
    stop_flow "$base_dir/final.def has MD5 $start_md5, not the release's $::env(START_MD5)"
}
puts "change: start $base_dir/final.def, MD5 $start_md5 as released"

# Read the start with its constraints and its own extraction
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
read_spef $base_dir/final.spef
follow_wires
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Class the paths that the change touches apart from the grade's classes
rename path_class grade_path_class
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match u_config.doorbell_dropped_flag* $end_name] || [string match eco_* $end_name]} {
        return "dropped doorbell flag"
    }
    if {[string match u_config.doorbell_dropped_flag* $start_name]} {
        return "flag to read data"
    }
    set end_cell [expr {[$end is_top_level_port] ? "" : [[[$end instance] cell] name]}]
    if {[string match u_doorbell_fifo.doorbell_* $start_name] && [string match ICG* $end_cell]} {
        return "doorbell to gate enables"
    }
    return [grade_path_class $start $end]
}
report_slack start
report_path_classes start

# Note the start's cells, nets and placement status
set fill_pattern {^(FILLER|DECAP)}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# List the start's cells that still stand, fill left out
proc start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]] && ![regexp $::fill_pattern [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Read the patch
set patch_cells {}
set patch_registers {}
set patch_rewires {}
set patch_removes {}
set patch_drivers {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lappend patch_cells [lrange $words 1 end-2]
        }
        register {
            lappend patch_registers [lrange $words 1 end]
        }
        rewire {
            lappend patch_rewires [lrange $words 1 end]
        }
        remove {
            lappend patch_removes [lindex $words 1]
        }
        net {
            dict set patch_drivers [lindex $words 1] [lrange $words 3 4]
        }
        default {
            stop_flow "patch line not understood: $line"
        }
    }
}
close $channel
puts "change: patch of [llength $patch_cells] cells, [llength $patch_registers] registers,\
    [llength $patch_rewires] rewired pins and [llength $patch_removes] removed cells"

# Find a register's leaf nets: its clock pin's net, and the reset net among the inputs of the
# cells just ahead of its data pin, followed back through buffers to the reset port
proc buffered_root {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list $net $inverted]
        }
        set master [[$driver getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match INV* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $net $inverted]
        }
    }
}

proc reset_leaf {register port} {
    set reset [[[ord::get_db_block] findBTerm $port] getNet]
    set frontier [list [[$register findITerm D] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && ![llength $found]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lassign [buffered_root [$input getNet]] root inverted
                        if {$root eq $reset} {
                            lappend found [list [$input getNet] $inverted]
                        }
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    if {![llength $found]} {
        stop_flow "no reset leaf found ahead of [$register getName]"
    }
    return [lindex [lsort -integer -index 1 $found] 0]
}

set neighbour [$block findInst {u_config.error\[0\]$_SDFF_PP0_}]
if {$neighbour eq "NULL"} {
    stop_flow "no register u_config.error\[0\] to take the leaves from"
}
set clock_leaf [[$neighbour findITerm CLK] getNet]
lassign [reset_leaf $neighbour rst_n] reset_leaf_net reset_inverted
puts "change: clock leaf [$clock_leaf getName], reset leaf [$reset_leaf_net getName][expr {$reset_inverted ? ", inverted" : ""}]"

# Spell a netlist's name as the layout does, with its brackets escaped
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Name the layout's net for a net of the patch
# The reset is taken from the leaf ahead of ERROR's registers, through an inverter of the patch's
# own where the leaf's polarity is not the one asked for.
set new_nets {}
set reset_inverters {}
proc layout_net {name} {
    global block patch_drivers new_nets clock_leaf reset_leaf_net
    if {[dict exists $new_nets $name]} {
        return [dict get $new_nets $name]
    }
    if {[string match eco_net_* $name]} {
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name $net
        return $net
    }
    if {$name eq "clk"} {
        return $clock_leaf
    }
    if {$name in {rst_n ~rst_n}} {
        if {($name eq "rst_n") == !$::reset_inverted} {
            return $reset_leaf_net
        }
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::change_inverter] eco_reset_inverter]
        set net [odb::dbNet_create $block eco_reset_net]
        [$inverter findITerm A] connect $reset_leaf_net
        [$inverter findITerm Y] connect $net
        dict set new_nets $name $net
        dict set ::touched [$reset_leaf_net getName] 1
        lappend ::reset_inverters $inverter
        return $net
    }
    if {[string match ~* $name]} {
        stop_flow "the patch takes the complement of [string range $name 1 end], which this script gives only for rst_n"
    }
    if {[dict exists $patch_drivers $name]} {
        lassign [dict get $patch_drivers $name] inst_name pin
        if {$inst_name ne "port"} {
            set inst [$block findInst [layout_name $inst_name]]
            if {$inst eq "NULL"} {
                stop_flow "the layout has no cell $inst_name, which drives $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                stop_flow "$inst_name/$pin has no net"
            }
            return $net
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    stop_flow "no net in the layout for $name"
}


# Connect a pin to a net of the patch, and note a start net whose pins change
set touched {}
proc connect_patch {iterm name} {
    set net [layout_net $name]
    $iterm connect $net
    if {![string match eco_net_* [$net getName]]} {
        dict set ::touched [$net getName] 1
    }
}

# Note the start's setup slack at the driver of each net that the patch taps
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set start_slack {}
foreach entry [concat $patch_registers $patch_cells] {
    foreach connection [lrange $entry 2 end] {
        set net_name [lindex [split $connection =] 1]
        if {![string match eco_net_* $net_name] && $net_name ni {clk rst_n ~rst_n}} {
            set net [layout_net $net_name]
            set driver [driver_of $net]
            if {$driver ne ""} {
                dict set start_slack [$net getName] [get_property [sta_pin $driver] slack_max]
            }
        }
    }
}

# Note and remove the fill, and open the router's incremental session
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set start_fill {}
proc remove_fill {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::fill_pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr count
        }
    }
    return $count
}
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
puts "change: [remove_fill] fill cells taken out"
global_route -start_incremental

# Add the patch's registers as scan flops, and its cells
set added {}
foreach entry $patch_registers {
    lassign $entry name master_name
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> size]} {
        stop_flow "$name is a $master_name, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFH$size] $name]
    foreach connection [lrange $entry 2 end] {
        lassign [split $connection =] pin net_name
        connect_patch [$inst findITerm $pin] $net_name
    }
    lappend added $inst
}
set registers $added
foreach entry $patch_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stop_flow "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $entry 2 end] {
        lassign [split $connection =] pin net_name
        connect_patch [$inst findITerm $pin] $net_name
    }
    lappend added $inst
}

# Rewire the registers whose data changed, and sweep the cells left without a load
set removed {}
proc sweep_net {net reason} {
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed [list [$driver getName] [[$driver getMaster] getName] $reason]
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set ::touched [$input getName] 1
        sweep_net $input "it drove only swept cells"
    }
}

set rewired {}
foreach entry $patch_rewires {
    lassign $entry inst_name pin index net_name
    if {$inst_name eq "port"} {
        stop_flow "the patch rewires port $pin, which this script does not do"
    }
    set inst [$block findInst [layout_name $inst_name]]
    if {$inst eq "NULL"} {
        stop_flow "the layout has no register $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    dict set touched [$old getName] 1
    connect_patch $iterm $net_name
    lappend rewired "$inst_name/$pin"
    sweep_net $old "its only load was rewired"
}
set added [concat $added $reset_inverters]
puts "change: [llength $added] cells added, [llength $rewired] pins rewired, [llength $removed] cells swept"

# Place each new cell where the other pins of its nets pull it, new cells among themselves too
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set added_names {}
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set pulls {}
foreach inst $added {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_leaf} {
            continue
        }
        foreach other [$net getITerms] {
            if {![dict exists $added_names [[$other getInst] getName]]} {
                lassign [pin_point $other] x y
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
                incr count
            }
        }
    }
    dict set pulls [$inst getName] [list $x_sum $y_sum $count]
}
set places {}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $added {
        set name [$inst getName]
        lassign [dict get $pulls $name] x_sum y_sum count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![string match eco_net_* [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                    set x_sum [expr {$x_sum + $x}]
                    set y_sum [expr {$y_sum + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set next $name [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        }
    }
    set places $next
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} {
        stop_flow "[$inst getName] has no connection to place it by"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Stitch each new register into the chain of the nearest register on its clock leaf, ahead of it
proc chain_port {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set hops 0} {$hops < 100000} {incr hops} {
        set next [chain_step $net]
        if {[string match scan_out* $next]} {
            return $next
        }
        if {$next eq ""} {
            stop_flow "the scan chain through [$inst getName] ends nowhere"
        }
        set net [[$next findITerm QN] getNet]
    }
    stop_flow "the scan chain through [$inst getName] does not end"
}

# Find the next scan flop or scan output from a flop's output net, through buffers and inverters
# that the repairs put on the way
proc chain_step {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

set scan_enable [[$neighbour findITerm SE] getNet]
set stitches {}
foreach register $registers {
    lassign [$register getLocation] x y
    set best ""
    foreach iterm [$clock_leaf getITerms] {
        set other [$iterm getInst]
        if {$other eq $register || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set port [chain_port $best]
    set scan_in [$best findITerm SI]
    set source [$scan_in getNet]
    $scan_in disconnect
    [$register findITerm SI] connect $source
    $scan_in connect [[$register findITerm QN] getNet]
    [$register findITerm SE] connect $scan_enable
    dict set touched [$source getName] 1
    dict set touched [$scan_enable getName] 1
    dict set touched [$clock_leaf getName] 1
    lappend stitches [list [$register getName] [$best getName] $port]
    puts "change: [$register getName] stitched ahead of [$best getName], in the chain to $port"
}

# Buffer a tap at the start net's driver, with the smallest buffer, where the net is near its
# limit or the tap adds more than a few loads or a long wire, so that the net sees one small load
set tap_buffers {}
set tapped {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco_* [$net getName]]
                && $net ne $clock_leaf && $net ne $scan_enable} {
            dict lappend tapped [$net getName] $iterm
        }
    }
}
proc buffer_tap {net_name iterms} {
    set net [$::block findNet $net_name]
    lassign [pin_point [driver_of $net]] x y
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::change_tap_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name eco_tap -net_name eco_tap_net]
    $net setDoNotTouch $keep
    lappend ::tap_buffers [get_full_name $buffer]
    lappend ::added [$::block findInst [get_full_name $buffer]]
    dict set ::buffered_taps $net_name 1
    dict set ::touched $net_name 1
}
set buffered_taps {}
dict for {net_name iterms} $tapped {
    set driver [driver_of [$block findNet $net_name]]
    if {$driver eq "" || ![dict exists $start_slack $net_name]} {
        continue
    }
    set slack [dict get $start_slack $net_name]
    lassign [pin_point $driver] x y
    set reach 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [dict get $places [$inst getName]] load_x load_y
        set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
    }
    if {$slack > $change_tap_slack && [llength $iterms] <= $change_tap_loads && $reach <= $change_tap_reach} {
        continue
    }
    buffer_tap $net_name $iterms
    puts [format "change: tap on %s at %.1f ps, buffered at its driver for %d loads up to %.1f um away" \
        $net_name $slack [llength $iterms] $reach]
}
puts "change: [llength $tap_buffers] taps buffered"

# Keep every start cell and net as it is through the repairs
foreach inst [start_cells] {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}

# Legalize the new cells alone, every start cell locked
proc legalize_new {} {
    set locked {}
    foreach inst [start_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Put back each start fill cell that no new cell overlaps, and fill the rest of the gaps anew
proc restore_fill {round} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bin 5000
    set taken {}
    foreach inst $::added {
        if {[catch {$inst getBBox} box]} {
            continue
        }
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            dict lappend taken "$bx [$box yMin]" [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    set dropped {}
    foreach entry $::start_fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set clear 1
        for {set bx [expr {$x / $bin}]} {$bx <= $x_max / $bin && $clear} {incr bx} {
            if {[dict exists $taken "$bx $y"]} {
                foreach span [dict get $taken "$bx $y"] {
                    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                        set clear 0
                        break
                    }
                }
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        } else {
            lappend dropped $name
        }
    }
    filler_placement -prefix eco_fill_${round}_ $::fill_cells
    global_connect
    set new_fill 0
    foreach inst [$block getInsts] {
        if {[string match eco_fill_* [$inst getName]]} {
            incr new_fill
        }
    }
    puts "change: $restored start fill cells put back, [llength $dropped] left out under new cells, $new_fill new fill cells"
    return $dropped
}

# Route the new nets and the start nets whose pins changed
proc route_changes {round} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "change: round $round routes [llength [dict keys $::touched]] nets again, $rerouted of them wired before"
    global_route -end_incremental
    set ::dropped_fill [restore_fill $round]
    check_placement -verbose
    detailed_route -output_drc $::build_dir/change_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas]
    if {$antennas} {
        puts "change: $antennas antenna violations, repaired"
        repair_antennas
        detailed_route -output_drc $::build_dir/change_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set antennas [check_antennas]
    }
    set faults [check_wiring]
    puts "change: round $round left $antennas antenna violations and $faults wiring faults"
}

# Extract in a trial that is taken back, so that the router's patches stay in the design
proc extract_for_timing {name} {
    begin_trial
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    end_trial -undo
    read_spef $::build_dir/$name.spef
    follow_wires
}

# Place, route and time the patch
legalize_new
route_changes patch
extract_for_timing change_patch
report_slack patch
report_path_classes patch

# Buffer the taps whose start net breaks a slew or load limit on the extracted wires
proc violating_pins {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set late_taps {}
foreach pin_name [violating_pins] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
        continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $tapped $net_name] && ![dict exists $buffered_taps $net_name]} {
        dict set late_taps $net_name 1
    }
}
if {[dict size $late_taps]} {
    remove_fill
    set touched {}
    global_route -start_incremental
    foreach net_name [dict keys $late_taps] {
        set iterms {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $start_status [[$iterm getInst] getName]]} {
                lappend iterms $iterm
            }
        }
        buffer_tap $net_name $iterms
        puts "change: tap on $net_name breaks a limit on the extracted wires, buffered for [llength $iterms] loads"
    }
    legalize_new
    route_changes taps
    extract_for_timing change_taps
    report_slack taps
    report_path_classes taps
}
puts "change: [dict size $late_taps] taps buffered for a limit on the extracted wires"

# Repair on the new nets alone: limits and setup, then hold on the new paths and scan hops
proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_status [$inst getName]] && ![regexp $::fill_pattern [[$inst getMaster] getName]]} {
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $cells
}
foreach {round steps} {repair {design setup} hold {hold}} {
    set before [new_cells]
    remove_fill
    set touched {}
    global_route -start_incremental
    foreach step $steps {
        switch $step {
            design {
                repair_design
            }
            setup {
                repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_pin_swap \
                    -skip_gate_cloning -skip_last_gasp
            }
            hold {
                repair_timing -hold -hold_margin $change_hold_target -skip_cell_moves -skip_pin_swap \
                    -skip_gate_cloning -skip_last_gasp
            }
        }
    }

    # Route again only the nets of the cells that this round added or resized
    set after [new_cells]
    set changed 0
    set added {}
    dict for {name master} $after {
        set inst [$block findInst $name]
        lappend added $inst
        if {[dict exists $before $name] && [dict get $before $name] eq $master} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set gone 0
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            incr gone
        }
    }
    puts "change: $round added or resized $changed cells and removed $gone"
    if {$changed == 0 && $gone == 0} {
        global_route -end_incremental
        set dropped_fill [restore_fill $round]
        puts "change: $round changed nothing, so nothing is routed again"
        continue
    }
    legalize_new
    route_changes $round
    extract_for_timing change_$round
    report_slack $round
    report_path_classes $round
}

# List what the change did to the start
set channel [open $build_dir/change.txt w]
puts $channel "# Late change on the final database of $::env(BASE_GRADE) (MD5 $start_md5)"
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $channel [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
foreach entry $removed {
    lassign $entry name master reason
    puts $channel "removed $name $master: $reason"
}
foreach name $dropped_fill {
    puts $channel "removed $name: fill under a new cell"
}
foreach pin $rewired {
    puts $channel "rewired $pin"
}
foreach entry $stitches {
    puts $channel "stitched [lindex $entry 0] ahead of [lindex $entry 1] in the chain to [lindex $entry 2]"
}
close $channel

# Lengthen the stitched chain in the chain list
set channel [open $base_dir/scan_chains.txt]
set lines [split [string trimright [read $channel]] \n]
close $channel
foreach entry $stitches {
    lassign $entry name best port
    regexp {\[([0-9]+)\]} $port -> index
    set changed {}
    foreach line $lines {
        set fields [split $line " "]
        if {[lindex $fields 0] eq $index} {
            if {[lindex $fields 3] eq $best} {
                lset fields 3 $name
            }
            lset fields 2 [expr {[lindex $fields 2] + 1}]
        }
        lappend changed [join $fields " "]
    }
    set lines $changed
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

# Check the supplies and save the stage
global_connect
check_supplies
save_stage eco
