# An exception through a pin that does not exist
source constraints/rsc_slice_func.sdc
set_false_path -through [get_pins u_missing/Y]
