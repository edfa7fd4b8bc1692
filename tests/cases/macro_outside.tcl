# One macro pushed over the south edge of the core
source flow/rsc_slice_floorplan.tcl
set moved [lindex [find_macros {^g_bank\\?\[0\\?\]}] 3]
$moved setPlacementStatus PLACED
$moved setLocation [[$moved getBBox] xMin] 0
$moved setPlacementStatus LOCKED
