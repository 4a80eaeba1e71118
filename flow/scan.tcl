# Scan insertion

# Swap each flop for its scan twin and join the clock gates' test pins to scan_en
# SDFH* has only QN, as DFFHQN* has, so the swap keeps the function and the chains invert.
# SI is tied low until the chains are stitched after the first global placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        stop_flow "no net scan_en"
    }

    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set tie [odb::dbInst_create $block $tie_master scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L] connect $tie_net

    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set test [$inst findITerm SE]
            if {[$test getNet] ne $enable} {
                $test disconnect
                $test connect $enable
                incr gates
            }
            continue
        }
        if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge size]} {
            if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
                stop_flow "[$inst getName] is a $master_name, which has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}${size}]
        if {$scan_master eq "NULL"} {
            stop_flow "no scan twin SDF${edge}${size}"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        [$twin findITerm SI] connect $tie_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, $gates clock gates joined to scan_en"
}

# Order flops by location, in horizontal strips run in turn east and west
proc snake_order {points} {
    set bottom [tcl::mathfunc::min {*}[lmap point $points { lindex $point 2 }]]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set strip [expr {int(($y - $bottom) / $::scan_strip_height)}]
        lappend keyed [list $point $strip [expr {$strip % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    return [lmap item $keyed { lindex $item 0 }]
}

# Order one clock's scan flops into chains of equal length, one clock branch after another
# Flops on one gated or ungated branch of the tree are clocked closely together, so keeping a
# branch's flops together on the chain leaves few shift paths that cross branches, which
# would each need hold buffers. Each branch is run through by location, and from the south-west
# corner on, the next branch is the one whose nearer end lies closest to where the chain stands.
proc order_chains {insts count} {
    # Set the spare flops aside, to be stitched in beside their nearest flop
    set spares {}
    set others {}
    foreach inst $insts {
        if {[string match spare_*_flop [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend others $inst
        }
    }

    # Group the flops by clock net, each in location order
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set branches [dict create]
    foreach inst $others {
        lassign [$inst getLocation] x y
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        dict lappend branches $clock_net [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict for {clock_net points} $branches {
        dict set branches $clock_net [snake_order $points]
    }

    # Join the branches, nearest first
    set ordered {}
    set here {0.0 0.0}
    while {[dict size $branches]} {
        set best ""
        dict for {clock_net points} $branches {
            foreach {end reverse} {0 0 end 1} {
                lassign [lindex $points $end] inst x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $clock_net $reverse]
                }
            }
        }
        lassign $best distance clock_net reverse
        set points [dict get $branches $clock_net]
        if {$reverse} {
            set points [lreverse $points]
        }
        lappend ordered {*}$points
        set here [lrange [lindex $points end] 1 2]
        dict unset branches $clock_net
        set driver [[[ord::get_db_block] findNet $clock_net] getFirstOutput]
        set branch [expr {$driver eq "NULL" ? $clock_net : [[$driver getInst] getName]}]
        puts [format "scan: branch of %s, %d flops" $branch [llength $points]]
    }

    # Put each spare flop right after the flop nearest to it, so that it joins that flop's chain
    foreach spare $spares {
        lassign [$spare getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set nearest 0
        set best ""
        set position 0
        foreach point $ordered {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $position
            }
            incr position
        }
        set ordered [linsert $ordered [expr {$nearest + 1}] [list $spare $x $y]]
    }
    if {[llength $spares]} {
        puts "scan: [llength $spares] spare flops stitched in beside their nearest flops"
    }

    # Cut the order into chains of equal length
    set total [llength $ordered]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lmap point [lrange $ordered $first $last] { lindex $point 0 }]
    }
    return $chains
}

# Tell whether a flop's data comes from a register of another clock, as in a synchronizer's first stage
proc is_first_stage {inst clock} {
    set data [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $data -startpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $start -filter "is_register_clock"] {
            foreach other [get_property $pin clocks] {
                if {[get_name $other] ne $clock} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Remove the cells that drove a net which nothing reads any more, such as a tied scan output
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set inst [[lindex $iterms 0] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
        set iterms {}
    }
    if {![llength $iterms]} {
        odb::dbNet_destroy $net
    }
}

# Stitch the chains through SI, from scan_in[n] to scan_out[n], and remove the tie cell
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set index 0
    set report {}
    foreach {clock count} $::scan_chains {
        set insts {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend insts $inst
            } elseif {![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                stop_flow "[$inst getName] on $clock is no rising-edge scan flop"
            }
        }
        foreach chain [order_chains $insts $count] {
            # Keep a synchronizer's first stage off the end of the chain
            set end [expr {[llength $chain] - 1}]
            while {$end > 0 && [is_first_stage [lindex $chain $end] $clock]} {
                incr end -1
            }
            set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

            set source [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach inst $chain {
                set data [$inst findITerm SI]
                $data disconnect
                $data connect $source
                set output [$inst findITerm QN]
                set source [$output getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
                    $output connect $source
                }
            }
            set port [$block findBTerm "scan_out\[$index\]"]
            set old [$port getNet]
            $port disconnect
            $port connect $source
            remove_dead_driver $old
            lappend report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
            incr index
        }
    }

    set tie [$block findInst scan_tie_low]
    set tie_net [$block findNet scan_tie_low]
    if {[llength [$tie_net getITerms]] != 1} {
        stop_flow "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net

    set file [open $::build_dir/scan_chains.txt w]
    puts $file "chain clock length first last"
    foreach line $report {
        puts $file $line
        puts "scan: chain $line"
    }
    close $file
}
