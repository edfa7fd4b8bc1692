# The slice floorplan on a square core sized for 40% utilization
set ::env(CORE_ASPECT) 1.0
set ::env(CORE_UTILIZATION) 40
source flow/rsc_slice_floorplan.tcl
