# Coyote-TXS hand-off view read-back

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design [setting DESIGN_TOP coyote_txs]
set views_dir [setting VIEWS_DIR build/$design/views]
set threads [setting THREADS 4]
set timing_views [setting VIEW_TIMING "func:slow func:typical func:fast shift:slow"]
set processes {slow ss typical tt fast ff}
set log_dir $views_dir/check
if {![info exists ::env(FLOW_HOME)]} {
    puts "check_views: FAIL, FLOW_HOME is not set"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# End a session on a view that cannot be read
proc unreadable {view what} {
    puts "check_views: FAIL  $view: $what"
    exit 1
}

# Write a session's signal and supply pins, one a line, for the comparison across views
proc write_pins {tag signals supplies} {
    set file [open $::log_dir/$tag.pins w]
    foreach name [lsort -dictionary $signals] {
        puts $file "signal $name"
    }
    foreach name [lsort -dictionary $supplies] {
        puts $file "supply $name"
    }
    close $file
}

# Mark a session as finished with its summary
proc finish_session {tag summary} {
    set file [open $::log_dir/$tag.done w]
    puts $file $summary
    close $file
    puts "check_views: PASS  $tag: $summary"
    exit 0
}

# Worst slack of one side as "SLACK ps at ENDPOINT", empty where nothing is timed
proc worst_path {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq "" || abs([lindex $worst 0]) > 1e20} {
        return ""
    }
    return [format "%.1f ps at %s" {*}$worst]
}

# LEF abstract, read with the technology alone
if {[setting CHECK_VIEW ""] eq "lef"} {
    set view $design.lef
    source flow/[setting GRADE $design]/config.tcl
    set signal_layers [lsort -unique [concat {*}[dict values $pin_layers]]]
    if {[catch {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $views_dir/$view
    } message]} {
        unreadable $view "cannot be read: $message"
    }
    set master NULL
    foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findMaster $design]] ne "NULL"} {
            set master $found
        }
    }
    if {$master eq "NULL"} {
        unreadable $view "has no macro $design"
    }

    # Sort the pins by use and layer
    set signals {}
    set supplies {}
    set layers {}
    set faults {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set use [$mterm getSigType]
        set on {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend on [[$box getTechLayer] getName]
            }
        }
        set on [lsort -unique $on]
        foreach layer $on {
            dict incr layers "$use $layer"
        }
        if {$use in {POWER GROUND}} {
            lappend supplies $name
            if {$on ne "M9"} {
                lappend faults "supply $name on {$on}, wanted M9"
            }
        } else {
            lappend signals $name
            if {![llength $on] || [llength [lmap layer $on { if {$layer ni $signal_layers} { set layer } else continue }]]} {
                lappend faults "signal $name on {$on}, wanted some of {$signal_layers}"
            }
        }
    }
    foreach {name use} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
            lappend faults "no $use pin $name"
        }
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "check_views: %s: macro %s, %.3f by %.3f um, class %s" $view $design \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [$master getType]]
    puts "check_views: $view: [llength $signals] signal pins and [llength $supplies] supply pins ([join $supplies {, }])"
    foreach key [lsort -dictionary -index 1 [dict keys $layers]] {
        puts "check_views: $view: [dict get $layers $key] [string tolower [lindex $key 0]] pins on [lindex $key 1]"
    }
    puts "check_views: $view: obstructions on [join $obstructions {, }]"
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] {
            puts "check_views: $view: $fault"
        }
        unreadable $view "[llength $faults] pins are on the wrong layer or missing"
    }

    # Find pin shapes that an obstruction on their own layer overlaps
    set covered {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach pin [$mpin getGeometry] {
                foreach box [$master getObstructions] {
                    if {[$box getTechLayer] eq [$pin getTechLayer]
                            && [$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax]
                            && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
                        dict incr covered "[$mterm getName] on [[$pin getTechLayer] getName]"
                        break
                    }
                }
            }
        }
    }
    if {[dict size $covered]} {
        foreach key [lrange [dict keys $covered] 0 4] {
            puts "check_views: $view: pin $key under an obstruction"
        }
        unreadable $view "[dict size $covered] pins lie under obstructions of their own layer"
    }
    puts "check_views: $view: every pin shape clear of the obstructions on its layer"
    write_pins lef $signals $supplies
    finish_session lef "[llength $signals] signal pins on [join [lsort -unique [lmap {key count} $layers { if {[lindex $key 0] in {SIGNAL CLOCK}} { lindex $key 1 } else continue }]] {, }], supplies on M9"
}

# Liberty view, timed as the one cell of a wrapper against its own mode's SDC
if {[setting CHECK_VIEW ""] eq "liberty"} {
    lassign [split $::env(CHECK_TIMING) :] mode corner
    set process [dict get $processes $corner]
    set name ${design}_${mode}_$process
    set view $name.lib
    if {[catch { read_liberty $views_dir/$view } message]} {
        unreadable $view "cannot be read: $message"
    }
    set library [sta::find_liberty $name]
    if {$library eq "NULL" || $library eq ""} {
        unreadable $view "holds no library named $name"
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
        unreadable $view "holds no cell $design"
    }

    # Count the ports, bit by bit, and the arcs by role
    set signals {}
    set supplies {}
    set directions {}
    set port_names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set port_name [$port name]
        set direction [sta::liberty_port_direction $port]
        if {[$port is_pwr_gnd]} {
            lappend supplies $port_name
            continue
        }
        set range ""
        if {[$port is_bus]} {
            regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend signals [[$members next] name]
                dict incr directions $direction
            }
            $members finish
        } else {
            lappend signals $port_name
            dict incr directions $direction
        }
        lappend port_names $port_name
        lappend declarations "    $direction $range $port_name;"
        lappend connections ".$port_name\($port_name\)"
    }
    $ports finish
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    puts "check_views: $view: library $name, cell $design, [llength $signals] signal pins\
        ([join [lmap {direction count} $directions { format "%d %s" $count $direction }] {, }]), supplies [join $supplies {, }]"
    puts "check_views: $view: [llength [$cell timing_arc_sets]] arcs:\
        [join [lmap {role count} [lsort -stride 2 $roles] { format "%d %s" $count $role }] {, }]"
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            unreadable $view "has no $role arcs"
        }
    }

    # Link a wrapper whose ports carry the block's names, so that the SDC finds them
    set wrapper $log_dir/${name}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${design}_view ([join $port_names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $design u_view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $process]_nldm_*.lib*]
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $wrapper
    link_design ${design}_view

    # Leave out the SDC's exceptions between inner registers, which the view does not have
    # An empty -from or -to would otherwise widen the exception to every path into the clock.
    set ::left_out 0
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            foreach option {-from -to -through} {
                set index [lsearch -exact $args $option]
                if {$index >= 0 && ![llength [lindex $args $index+1]]} {
                    incr ::left_out
                    return
                }
            }
            ::sdc_COMMAND {*}$args
        }]
    }

    # Count the port budgets from the clock's mean arrival at the registers, as the sign-off does
    # The view has no registers for the SDC's at_mean_arrival to measure, so each delay is moved
    # by the midpoint of the view's least and greatest clock tree path at zero slew.
    set file [open $views_dir/$view]
    set text [read $file]
    close $file
    set ::latencies {}
    foreach clock_pin [lmap arc_set [$cell timing_arc_sets] { if {[$arc_set role] eq "max clock tree path"} { [$arc_set to] name } else continue }] {
        set start [string first "pin(\"$clock_pin\")" $text]
        set end [string first "pin(" $text [expr {$start + 1}]]
        set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set times {}
        foreach side {min max} {
            if {[regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*\\S\\s*values\\(\"(\[-0-9.eE+\]+)" $group -> time]} {
                lappend times $time
            }
        }
        if {[llength $times] != 2} {
            unreadable $view "has no clock tree path times for $clock_pin"
        }
        dict set ::latencies $clock_pin [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
    foreach {command sign} {set_input_delay 1 set_output_delay -1} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command SIGN $sign] {
            set clock [lindex $args [lsearch -exact $args -clock]+1]
            set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-clock -reference_pin}} {
                    incr index
                } elseif {[string is double -strict $word]} {
                    lset args $index [expr {$word + SIGN * [dict get $::latencies $source]}]
                    break
                }
            }
            ::sdc_COMMAND {*}$args
        }]
    }
    puts "check_views: $view: port budgets counted from the mean clock arrival,\
        [join [lmap {pin time} $::latencies { format "%s %.1f ps" $pin $time }] {, }]"

    # Read the mode's SDC as signed off, drivers included
    unset -nocomplain ::env(SDC_DRIVERS)
    set sdc $views_dir/${design}_$mode.sdc
    if {[catch { read_sdc $sdc } message]} {
        unreadable $view "[file tail $sdc] cannot be read against it: $message"
    }
    set_propagated_clock [all_clocks]
    puts "check_views: $view: read [file tail $sdc], $::left_out exceptions between inner registers left out"
    set setup [worst_path max]
    set hold [worst_path min]
    if {$setup eq "" || $hold eq ""} {
        unreadable $view "times no path against [file tail $sdc]"
    }
    puts "check_views: $view: worst setup slack $setup"
    puts "check_views: $view: worst hold slack $hold"
    write_pins $name $signals $supplies
    finish_session $name "[llength [$cell timing_arc_sets]] arcs, setup $setup, hold $hold"
}

# Netlist, linked to the kit's cells and timed flat on the SPEF of its corner
if {[setting CHECK_VIEW ""] eq "netlist"} {
    set corner $::env(CHECK_CORNER)
    set rc [dict get {slow max fast min} $corner]
    set process [string toupper [dict get $processes $corner]]
    set view $design.v
    set spef ${design}_rc$rc.spef
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    foreach flavour {LVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    if {[catch {
        read_verilog $views_dir/$view
        link_design $design
    } message]} {
        unreadable $view "cannot be read: $message"
    }

    # Count ports and cells, and look for physical cells, which the netlist must leave out
    set block [ord::get_db_block]
    set signals [lmap bterm [$block getBTerms] { $bterm getName }]
    set physical 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *ENDCAP* [$master getType]]} {
            incr physical
        }
        if {[$master isBlock]} {
            incr macros
        }
    }
    puts "check_views: $view: module $design, [llength $signals] ports, [llength [$block getInsts]] cells, $macros of them SRAMs"
    if {$physical} {
        unreadable $view "holds $physical fill, tap or decap cells"
    }

    # Time the functional mode on the SPEF against the resolved constraints, which source no helper
    if {[catch { read_spef $views_dir/$spef } message]} {
        unreadable $spef "cannot be read: $message"
    }
    set sdc ${design}_func_[dict get $processes $corner].sdc
    if {[catch { read_sdc $views_dir/$sdc } message]} {
        unreadable $sdc "cannot be read: $message"
    }

    # Hold every loaded net to an annotation
    # The drivers of unloaded nets, such as an adder's unused carry, have no wire to extract.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts $annotation
        unreadable $spef "gives no annotation report"
    }
    set unloaded 0
    set open {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        set loads [concat [get_pins -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend open $name
        } else {
            incr unloaded
        }
    }
    if {[llength $open] || $partial || $unloaded + [llength $open] != $count} {
        puts $annotation
        unreadable $spef "leaves [llength $open] loaded nets and $partial partly unannotated"
    }
    set setup [worst_path max]
    set hold [worst_path min]
    if {$setup eq "" || $hold eq ""} {
        unreadable $view "times no path against $sdc"
    }
    puts "check_views: $view: read $spef at $corner, every loaded net annotated, $unloaded drivers of unloaded nets"
    puts "check_views: $view: func at $corner, worst setup slack $setup"
    puts "check_views: $view: func at $corner, worst hold slack $hold"
    write_pins netlist_$corner $signals {}
    finish_session netlist_$corner "func at $corner on $spef, setup $setup, hold $hold"
}

# Check that every view is there, then read each in a session of its own
file delete -force $log_dir
file mkdir $log_dir
set failures 0
proc judge {item ok detail} {
    if {$ok} {
        puts "check_views: PASS  $item: $detail"
    } else {
        puts "check_views: FAIL  $item: $detail"
        incr ::failures
    }
}

set libraries {}
foreach timing $timing_views {
    lassign [split $timing :] mode corner
    lappend libraries ${design}_${mode}_[dict get $processes $corner].lib
}
set expected [concat [list $design.gds $design.lef $design.v ${design}_rcmax.spef ${design}_rcmin.spef \
    ${design}_func.sdc ${design}_shift.sdc ${design}_func_ss.sdc ${design}_func_ff.sdc ${design}_shift_ss.sdc ${design}_shift_ff.sdc ${design}_pin_order.txt ${design}_pins.txt] $libraries]
set present 0
foreach name $expected {
    set path $views_dir/$name
    if {![file exists $path]} {
        judge $name 0 "missing"
    } elseif {[file size $path] == 0} {
        judge $name 0 "empty"
    } else {
        incr present
    }
}
puts "check_views: $present of [llength $expected] files present in $views_dir"

# Check the GDS's first record, a HEADER
if {[file exists $views_dir/$design.gds] && [file size $views_dir/$design.gds] > 0} {
    set file [open $views_dir/$design.gds rb]
    binary scan [read $file 4] SuSu length type
    close $file
    judge $design.gds [expr {$type == 0x0002}] "[format %.1f [expr {[file size $views_dir/$design.gds] / 1e6}]] MB, first record [format 0x%04x $type]"
}

# Run the sessions: tag, tool, environment, files that it reads
set sessions [list lef openroad {CHECK_VIEW lef} [list $design.lef]]
foreach timing $timing_views lib $libraries {
    lappend sessions [file rootname $lib] sta [list CHECK_VIEW liberty CHECK_TIMING $timing] \
        [list $lib ${design}_[lindex [split $timing :] 0].sdc]
}
lappend sessions netlist_slow openroad {CHECK_VIEW netlist CHECK_CORNER slow} [list $design.v ${design}_rcmax.spef ${design}_func_ss.sdc]
lappend sessions netlist_fast openroad {CHECK_VIEW netlist CHECK_CORNER fast} [list $design.v ${design}_rcmin.spef ${design}_func_ff.sdc]
set only [setting CHECK_ONLY ""]
set script [file normalize [info script]]
set run 0
foreach {tag tool environment inputs} $sessions {
    if {$only ne "" && $tag ni $only} {
        continue
    }
    if {[llength [lmap name $inputs { if {![file exists $views_dir/$name] || ![file size $views_dir/$name]} { set name } else continue }]]} {
        judge $tag 0 "not read, an input is missing or empty"
        continue
    }
    puts "check_views: reading $tag in $tool"
    incr run
    set log $log_dir/$tag.log
    set command [list env]
    foreach {key value} $environment {
        lappend command $key=$value
    }
    if {$tool eq "sta"} {
        lappend command timeout 900 sta -no_init -no_splash -threads $threads -exit $script
    } else {
        lappend command timeout 900 openroad -no_init -no_splash -threads $threads -exit $script
    }
    set status [catch { exec {*}$command > $log 2>@1 } message]
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[string match "check_views: *" $line] && ![string match "check_views: PASS *" $line] && ![string match "check_views: FAIL *" $line]} {
            puts $line
        }
    }
    if {!$status && [file exists $log_dir/$tag.done]} {
        set file [open $log_dir/$tag.done]
        judge $tag 1 [string trim [read $file]]
        close $file
    } else {
        set reason [lsearch -inline -glob $lines "check_views: FAIL *"]
        if {$reason eq ""} {
            set reason [lindex [lsearch -all -inline -regexp $lines {(?i)error|signal|terminated}] end]
        }
        if {$reason eq ""} {
            set reason "the session ended without a result ([string trim $message])"
        }
        judge $tag 0 [regsub {^check_views: FAIL  [^:]*: } $reason ""]
    }
}

# Compare every view's pins with the abstract's
if {[file exists $log_dir/lef.pins]} {
    set file [open $log_dir/lef.pins]
    set reference [split [string trim [read $file]] \n]
    close $file
    foreach pins [lsort [glob -nocomplain $log_dir/*.pins]] {
        set tag [file rootname [file tail $pins]]
        if {$tag eq "lef"} {
            continue
        }
        set file [open $pins]
        set listed [split [string trim [read $file]] \n]
        close $file
        if {[string match netlist_* $tag]} {
            set wanted [lsearch -all -inline -glob $reference "signal *"]
        } else {
            set wanted $reference
        }
        set missing [lmap line $wanted { if {$line ni $listed} { set line } else continue }]
        set extra [lmap line $listed { if {$line ni $wanted} { set line } else continue }]
        judge "$tag pins" [expr {![llength $missing] && ![llength $extra]}] \
            "[llength $listed] pins against the abstract's [llength $wanted], missing ([join [lrange $missing 0 4] {, }]),\
            extra ([join [lrange $extra 0 4] {, }])"
    }
}

if {$failures} {
    puts "check_views: FAIL, $failures faults in $run sessions"
    exit 1
}
puts "check_views: PASS, $run views read and all [llength $expected] files present"
