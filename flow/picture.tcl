# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Remove the supply wires and pins from this copy, since they hide the cells, unless asked to keep them
set keep_supply [expr {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY) eq "1"}]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && !$keep_supply} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
