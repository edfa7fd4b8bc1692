# Hand-off views of the block at one corner: of the routed block, or early ones of the tree stage
source flow/common.tcl

set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
load_liberty $kit_corner
read_db $::env(INPUT)
# The early views, written from the tree stage for the top to start on, have no extracted
# wires, and take the stages' estimate from placement.
if {$::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
} else {
  set_parasitics
  estimate_parasitics -placement
}

# write_timing_model counts the clock port's driving cell into every arc, so the func
# constraints are read here with set_driving_cell turned into a no-op. OpenSTA has no command
# that removes a driving cell once it is set.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

  # Obstructions over the die
  # write_abstract_lef blocks each occupied layer over the bounding box of the block's shapes.
  # That box takes in the 120 nm of the clock pin above the die, and past the north edge it
  # blocked the short wire out of the edge, the only access the top's router finds to the port
  # pins. It also follows the routing: slice_route_4's shapes reach 0.373 um from the south
  # edge, where the tree stage's shapes end at 2.137 um. Each rectangle therefore becomes the
  # die, so that the early views of the tree stage block what the routed block will, and the
  # level's layout on them stands with the routed block's GDS (the level's gds target compares
  # the two abstracts).
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_rectangle [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    format %g [expr {double($value) / $dbu}]
  }]]
  set lef_file [open $stage_dir/$design.lef]
  set lines [split [read -nonewline $lef_file] "\n"]
  close $lef_file
  set in_obstructions 0
  set rectangles 0
  set lef_file [open $stage_dir/$design.lef w]
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    }
    if {$in_obstructions && [regexp {RECT} $line]} {
      if {![regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
        error "views: obstruction line not understood: $line"
      }
      incr rectangles
      set line "$indent$die_rectangle ;"
    }
    puts $lef_file $line
  }
  close $lef_file
  if {!$rectangles} {
    error "views: $design.lef has no obstruction rectangles"
  }
  puts "abstract: $rectangles obstruction rectangles set to the die ($die_rectangle)"
  write_verilog -remove_cells [list FILLER* TAPCELL*] $stage_dir/$design.v
}
