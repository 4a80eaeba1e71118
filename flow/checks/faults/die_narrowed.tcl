# Fault: die 14 um narrower on the east, below a width of 1.9 heights

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 14 * $dbu}] [$die yMax]]
