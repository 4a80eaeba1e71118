# Coyote-TXS pins

# Read the pin order, one edge after the other
# South and north run west to east, west and east run south to north.
set order {}
set edge ""
set file [open $::env(FLOW_DIR)/pin_order.txt]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$line in {south north west east}} {
        set edge $line
        continue
    }
    if {$edge eq ""} {
        stop_flow "pin_order.txt names $line before an edge"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus from to]} {
        set step [expr {$from <= $to ? 1 : -1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
            dict lappend order $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend order $edge $line
    }
}
close $file

# Check the order against the ports
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        lappend ports [$bterm getName]
    }
}
set listed [concat {*}[dict values $order]]
set missing {}
foreach port $ports {
    if {$port ni $listed} {
        lappend missing $port
    }
}
set unknown {}
foreach port $listed {
    if {$port ni $ports} {
        lappend unknown $port
    }
}
if {[llength $missing] || [llength $unknown] || [llength $listed] != [llength [lsort -unique $listed]]} {
    stop_flow "pin order and ports differ: missing {$missing}, unknown {$unknown}"
}

# Quiet the note that each pin was moved onto a track
suppress_message PPL 70

# Place each edge's pins evenly, alternating between the edge's two layers
# West and east pins start above the macro row.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set row_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
dict for {edge names} $order {
    if {$edge in {south north}} {
        set start $core_margin
        set end [expr {$die_ux - $core_margin}]
    } else {
        set start [expr {$row_top + $macro_halo}]
        set end [expr {$die_uy - $core_margin}]
    }
    set count [llength $names]
    set step [expr {min(($end - $start) / $count, $pin_pitch_max)}]
    set position [expr {($start + $end - $step * ($count - 1)) / 2}]
    set layers [dict get $pin_layers $edge]
    set index 0
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $die_uy] }
            west { set location [list 0 $position] }
            east { set location [list $die_ux $position] }
        }
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    puts [format "pins: %d on the %s edge, %.3f um apart" $count $edge $step]
}
