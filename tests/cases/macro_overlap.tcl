# Bank 1's first macro dropped onto bank 0's first macro
source flow/rsc_slice_floorplan.tcl
set first [lindex [find_macros {^g_bank\\?\[0\\?\]}] 0]
set moved [lindex [find_macros {^g_bank\\?\[1\\?\]}] 0]
$moved setPlacementStatus PLACED
$moved setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$moved setPlacementStatus LOCKED
