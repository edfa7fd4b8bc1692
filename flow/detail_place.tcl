# Detailed placement and layout picture
source flow/common.tcl
source flow/loop.tcl

load_stage
read_mode func
set_parasitics

# Port registers
# Global placement fixes the port registers under their pins, and repair may then give one a
# wider cell that overlaps its neighbour. They are released to the legalizer, which moves
# them by a few sites at most.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair buffers on nets that cross a hardened block stand over it, far from any row, so
# legalization may move a cell by up to the level's DETAIL_DISPLACEMENT (sites, rows).
detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)

# Repair on the legal placement
# At the top, repair puts buffers of the long nets over the slices, where no row is, and
# legalization then moves them by up to 200 um into the bands: a top repaired to -17 ps ended
# at -281 ps here, with broadcast and grant nets zigzagging between channel and band. Each
# round repairs the legalized nets again and legalizes the new cells.
set rounds [env_list DETAIL_REPAIR_ROUNDS]
for {set round 1} {$rounds ne {} && $round <= $rounds} {incr round} {
  estimate_parasitics -placement
  repair_signal_nets
  repair_timing -setup -repair_tns $::env(REPAIR_TNS)
  detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
  puts [format "detail_place: round %d, setup WNS %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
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
