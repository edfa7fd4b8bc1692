# One macro turned upside down (MX) in its place
source flow/rsc_slice_floorplan.tcl
set turned [lindex [find_macros {^g_bank\\?\[0\\?\]}] 0]
$turned setPlacementStatus PLACED
$turned setOrient MX
$turned setPlacementStatus LOCKED
