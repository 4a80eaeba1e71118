# Spare cells for later metal-only fixes
#
# A group holds two each of NAND2, NOR2 and inverters, one AOI22, one OAI22 and one buffer, with
# every input tied through the group's own tie cells: inputs of the NAND-type gates high, the others
# low, so that each output rests at a known level and a fix finds both constants beside it. Some
# groups also hold one scan flop of the kit's scan flop type, clocked by clk, its data tied low and
# its scan enable on scan_en; the chain stitching takes it like any other flop.
#
# The groups stand on a grid of spare_columns by spare_rows points over the core, those that would
# touch an SRAM or its halo left out. A flop goes into the groups whose column plus twice their row,
# taken modulo the first number of spare_flop_lattice, is among its second's residues, which
# spreads the flops over the core as a slanted lattice.

# Cells of a group: name, master, count and the tie that drives its inputs
set spare_group_cells {
    nand2 NAND2x1_ASAP7_75t_L 2 high
    nor2 NOR2x1_ASAP7_75t_L 2 low
    inv INVx1_ASAP7_75t_L 2 low
    aoi22 AOI22x1_ASAP7_75t_L 1 high
    oai22 OAI22x1_ASAP7_75t_L 1 low
    buf BUFx2_ASAP7_75t_L 1 low
}
set spare_ties {low TIELOx1_ASAP7_75t_L L high TIEHIx1_ASAP7_75t_L H}
set spare_flop_master SDFHx1_ASAP7_75t_L

# Make one cell of a group and put it at x, y in the row there
proc spare_cell {name master x y orient} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Make every group after global placement, ahead of the chain stitching
proc make_spare_groups {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_net [[$block findBTerm clk] getNet]
    set enable [$block findNet scan_en]
    set scan_tie [$block findNet scan_tie_low]
    foreach {net what} [list $clock_net "the clk port's net" $enable "scan_en" $scan_tie "the scan tie"] {
        if {$net eq "NULL"} {
            stop_flow "spares: no $what"
        }
    }

    # Keep-out boxes: each SRAM with its halo and a margin of a group's height
    set margin [expr {round(($::macro_halo + 1.0) * $dbu)}]
    set keep_out {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }

    # Rows by their lower edge, for the orientation of each cell
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set rows $y [$row getOrient]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]

    # Width of a group, flop included
    set group_width 0
    foreach {kind master count tie} $::spare_group_cells {
        incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    foreach {tie master pin} $::spare_ties {
        incr group_width [[$db findMaster $master] getWidth]
    }
    incr group_width [[$db findMaster $::spare_flop_master] getWidth]

    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]
    set groups 0
    set flops 0
    set area 0.0
    set skipped 0
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            # The grid point, on the row and site grid, with the group centred on it
            set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $::spare_columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $::spare_rows)}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            set x [expr {[$core xMin] + (($x - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set inside 1
            foreach box $keep_out {
                lassign $box lx ly ux uy
                if {$x < $ux && $x + $group_width > $lx && $y < $uy && $y + $row_height > $ly} {
                    set inside 0
                }
            }
            if {!$inside || ![dict exists $rows $y]} {
                incr skipped
                continue
            }
            set prefix [format "spare_%03d" $groups]
            set orient [dict get $rows $y]
            set ties {}
            foreach {tie master pin} $::spare_ties {
                set inst [spare_cell ${prefix}_tie_$tie $master $x $y $orient]
                set net [odb::dbNet_create $block ${prefix}_$tie]
                [$inst findITerm $pin] connect $net
                dict set ties $tie $net
                set x [expr {$x + [[$inst getMaster] getWidth]}]
            }
            foreach {kind master count tie} $::spare_group_cells {
                for {set index 0} {$index < $count} {incr index} {
                    set inst [spare_cell ${prefix}_${kind}_$index $master $x $y $orient]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [dict get $ties $tie]
                        }
                    }
                    set x [expr {$x + [[$inst getMaster] getWidth]}]
                }
            }
            lassign $::spare_flop_lattice modulus residues
            if {(($column + 2 * $row) % $modulus) in $residues} {
                set inst [spare_cell ${prefix}_flop $::spare_flop_master $x $y $orient]
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm D] connect [dict get $ties low]
                [$inst findITerm SE] connect $enable
                [$inst findITerm SI] connect $scan_tie
                incr flops
            }
            incr groups
        }
    }

    # Keep the gates and ties, and the tie nets, out of repair from here on, so that the tie repair
    # does not give each input a tie cell of its own
    set gates {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
            lappend gates [$inst getName]
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
            lappend nets [$net getName]
        }
    }
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets $nets]

    # Sum the area of the spare cells
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts [format "spares: %d groups, %d with a flop, %.1f um2; %d grid points left out beside the SRAMs" \
        $groups $flops $area $skipped]
    if {$flops < $::spare_flops_min || $flops > $::spare_flops_max} {
        stop_flow "spares: $flops flops, outside $::spare_flops_min to $::spare_flops_max"
    }
}

# Fix the groups where legalization put them, and keep repair off the gates and ties
# The flops stay free of dont-touch, which would stop the clock tree builder.
proc fix_spare_groups {} {
    set gates {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        $inst setPlacementStatus FIRM
        incr count
        if {![string match *_flop [$inst getName]]} {
            lappend gates [$inst getName]
        }
    }
    set_dont_touch [get_cells $gates]
    puts "spares: $count cells fixed, [llength $gates] gates and ties dont-touch"
}
