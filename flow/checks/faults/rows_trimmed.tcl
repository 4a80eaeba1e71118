# Fault: top fifth of the rows removed, shrinking the core

set core [$block getCoreArea]
set cut [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 5}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
        odb::dbRow_destroy $row
    }
}
