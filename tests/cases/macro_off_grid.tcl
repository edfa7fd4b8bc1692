# One macro moved by one nanometre, off the macro grid
source flow/rsc_slice_floorplan.tcl
set moved [lindex [find_macros {^g_bank\\?\[1\\?\]}] 0]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$moved getBBox] xMin] + 1}] [[$moved getBBox] yMin]
$moved setPlacementStatus LOCKED
