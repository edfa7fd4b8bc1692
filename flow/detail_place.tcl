# Detailed placement and layout picture
source flow/common.tcl

load_stage
read_mode func
set_parasitics

# Repair buffers on nets that cross a hardened block stand over it, far from any row, so
# legalization may move a cell by up to the level's DETAIL_DISPLACEMENT (sites, rows).
detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
check_supplies

report_stage detail_place
write_stage

# Picture
write_def $stage_dir/8_detail_place.def
set ::env(IMAGE_DEF) $stage_dir/8_detail_place.def
set ::env(IMAGE_PNG) $stage_dir/$design.png
set ::env(IMAGE_LEFS) [block_views lef]
exec klayout -zz -r flow/image.py
file delete $stage_dir/8_detail_place.def
