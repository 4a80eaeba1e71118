# Deliberate layout fault on a copy of a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(FAULT_DEF_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc move_to {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output net"
}

# Scan flop or scan_out port that a chain net reaches, as {flop INST} or {port BTERM}
# Repair puts buffers on the scan ports' nets, so the search passes buffers and inverters.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [chain_next [output_net $inst]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# Flops of one chain in order
proc chain_flops {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[lindex [set next [chain_next $net]] 0] eq "flop"} {
        lappend flops [lindex $next 1]
        set net [output_net [lindex $next 1]]
    }
    if {[lindex $next 0] ne "port"} {
        error "chain $index reaches no scan_out"
    }
    return $flops
}

# Take a flop off its chain, joining its neighbours
proc unchain {flop} {
    set scan_input [$flop findITerm SI]
    set source [$scan_input getNet]
    lassign [chain_next [output_net $flop]] kind next
    if {$kind eq "flop"} {
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $source
    } elseif {$kind eq "port"} {
        $next disconnect
        $next connect $source
    } else {
        error "[$flop getName] is on no chain"
    }
    $scan_input disconnect
}

# Spare flops in name order
proc spare_flops {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            lappend flops $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

puts "fault: applying [file tail $::env(FAULT_SCRIPT)]"
source $::env(FAULT_SCRIPT)
write_def $::env(FAULT_DEF_OUT)
