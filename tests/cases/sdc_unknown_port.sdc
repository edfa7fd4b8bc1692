# A load on a port that rsc_slice does not have
source constraints/rsc_slice_func.sdc
set_load 5 [get_ports pd2_valid]
