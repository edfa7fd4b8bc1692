# Detailed placement and layout picture
source flow/common.tcl
source flow/loop.tcl

load_stage
read_mode func
set_parasitics

# The port registers were fixed for global placement, and repair may have resized them
# into their neighbours, so legalization takes them too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair buffers on nets that cross a hardened block stand over it, far from any row, so
# legalization may move a cell by up to the level's DETAIL_DISPLACEMENT (sites, rows).
detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
check_supplies

report_stage detail_place
report_loop detail_place
write_stage

# Picture
write_def $stage_dir/8_detail_place.def
set ::env(IMAGE_DEF) $stage_dir/8_detail_place.def
set ::env(IMAGE_PNG) $stage_dir/$design.png
set ::env(IMAGE_LEFS) [block_views lef]
exec klayout -zz -r flow/image.py
file delete $stage_dir/8_detail_place.def
