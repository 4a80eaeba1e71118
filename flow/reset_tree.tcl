# Coyote-TXS reset distribution
#
# The synchronous reset is sampled by every register of the core domain and enters the enables of
# the clock gates. Left to the repairs, its net becomes a chain of buffers several stages deep even
# to the sinks next to its pin. This builds it as a planned tree instead: the port buffer drives one
# column buffer for each band of the core, each column buffer drives the leaf buffers of its band,
# and each leaf buffer drives the sinks of one tile. Sinks that lead to a clock gate's enable get
# leaf buffers of their own with fewer sinks, since a gate's clock pin leads its registers' and
# leaves the reset less time there.
#
# Settings, from the grade's config.tcl:
#   reset_tree_port      the reset port
#   reset_tree_columns   number of column bands across the core
#   reset_tree_tile      side of a leaf tile, in um
#   reset_tree_leaf_max  most sinks of a leaf buffer: {gate N register N}
#   reset_tree_cells     cells: {column CELL gate CELL register CELL gate_inverted CELL
#                        register_inverted CELL}, buffers but for the inverted leaves
#   reset_tree_through_clock_inverters
#                        1 to walk through clock inverters too (optional)

# Find a cell's input pin
proc reset_tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    stop_flow "[$inst getName] has no input"
}

# Say whether a sink leads to a clock gate's enable within two cells
proc reset_tree_feeds_gate {inst} {
    set frontier [list $inst]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[string match ICG* [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "ENA"} {
                        return 1
                    }
                    lappend next $load_inst
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Place a new buffer and hang the given pins on it, fed from the given net
proc reset_tree_buffer {name master x y parent loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [reset_tree_input $buffer] connect $parent
    [$buffer getFirstOutput] connect $net
    return $buffer
}

# Centre of a list of cells, in database units
proc reset_tree_centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc build_reset_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]

    # The port's single load is its port buffer, whose output net is the root of the tree
    set bterm [$block findBTerm $::reset_tree_port]
    if {$bterm eq "NULL"} {
        stop_flow "no port $::reset_tree_port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        stop_flow "$::reset_tree_port drives [llength $loads] pins, not one port buffer"
    }
    set port_buffer [[lindex $loads 0] getInst]
    set root [[$port_buffer getFirstOutput] getNet]

    # Find the sinks below the root through the buffers and inverters that the repairs made, each
    # with its polarity, and take those cells out. Repair also sizes inverters of the chain to clock
    # inverters (CKINVDC), which end the walk there unless the level passes them. The frozen 1 GHz
    # grade keeps the walk that built release 1.2, which stopped at one such inverter.
    set through_clock_inverters [expr {[info exists ::reset_tree_through_clock_inverters] && $::reset_tree_through_clock_inverters}]
    set cells {}
    set sinks {}
    set nets [list $root 0]
    while {[llength $nets]} {
        lassign $nets net polarity
        set nets [lrange $nets 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set inverter [expr {[string match INV* $master] || ($through_clock_inverters && [string match CKINV* $master])}]
            if {![$inst isDoNotTouch] && ([string match BUF* $master] || $inverter)} {
                lappend cells $inst
                lappend nets [[$inst getFirstOutput] getNet] [expr {$inverter ? !$polarity : $polarity}]
            } else {
                lappend sinks [list $iterm $polarity]
            }
        }
    }
    foreach inst $cells {
        set net [[$inst getFirstOutput] getNet]
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }

    # Sort the sinks by kind and tile
    set core [$block getCoreArea]
    set core_lx [$core xMin]
    set core_ly [$core yMin]
    set column_width [expr {double([$core getDX]) / $::reset_tree_columns}]
    set tile [expr {$::reset_tree_tile * $dbu}]
    set groups {}
    set counts {gate 0 register 0}
    foreach sink $sinks {
        lassign $sink iterm polarity
        set inst [$iterm getInst]
        set kind [expr {[reset_tree_feeds_gate $inst] ? "gate" : "register"}]
        dict incr counts $kind
        lassign [reset_tree_centre [list $inst]] x y
        set key [list $kind $polarity [expr {int(($x - $core_lx) / $tile)}] [expr {int(($y - $core_ly) / $tile)}]]
        dict lappend groups $key [list $iterm $inst $x]
    }
    puts [format "reset: %d buffers and inverters taken out, %d sinks lead to gate enables, %d to registers" \
        [llength $cells] [dict get $counts gate] [dict get $counts register]]

    # Stop where the walk found no gate, since every level's reset enters clock gate enables
    if {[dict get $counts gate] == 0} {
        stop_flow "the walk from $::reset_tree_port reached no clock gate enable"
    }

    # Make a leaf for each tile, kind and polarity, split by position where a tile has too many
    # sinks: a buffer for sinks that took the reset as it is, an inverter for those that took it
    # inverted
    set leaves {}
    set index 0
    dict for {key sinks} $groups {
        lassign $key kind polarity
        set most [dict get $::reset_tree_leaf_max $kind]
        set sinks [lsort -real -index 2 $sinks]
        set parts [expr {int(ceil(double([llength $sinks]) / $most))}]
        set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
        for {set first 0} {$first < [llength $sinks]} {incr first $size} {
            set part [lrange $sinks $first [expr {$first + $size - 1}]]
            set pins [lmap sink $part { lindex $sink 0 }]
            lassign [reset_tree_centre [lmap sink $part { lindex $sink 1 }]] x y
            set master [$db findMaster [dict get $::reset_tree_cells [expr {$polarity ? "${kind}_inverted" : $kind}]]]
            set leaf [reset_tree_buffer reset_leaf_$index $master $x $y $root $pins]
            set column [expr {min($::reset_tree_columns - 1, int(($x - $core_lx) / $column_width))}]
            dict lappend leaves $column $leaf
            incr index
        }
    }

    # Make a column buffer for each band, amid its leaves
    set master [$db findMaster [dict get $::reset_tree_cells column]]
    foreach column [lsort -integer [dict keys $leaves]] {
        set members [dict get $leaves $column]
        lassign [reset_tree_centre $members] x y
        set x [expr {$core_lx + ($column + 0.5) * $column_width}]
        set pins [lmap leaf $members { reset_tree_input $leaf }]
        reset_tree_buffer reset_column_$column $master $x $y $root $pins
    }
    puts [format "reset: %d leaves under %d column buffers" $index [dict size $leaves]]
}
