# Scan flop replacement on the synthesized netlist
source flow/common.tcl

load_lefs
load_liberty SS
read_verilog $::env(INPUT)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area, which sizes the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set area_file [open $stage_dir/area.rpt w]
puts $area_file "cell_area $cell_area"
puts $area_file "macro_area $macro_area"
close $area_file

# Scan enable and tie-off
# The scan inputs are tied low until the chains are stitched after placement; the floorplan
# gives each load its own tie cell.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: $design has no scan_en net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_[lindex $::env(SYNTH_FLAVOURS) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap to mux-D scan flops
# The first stage of every synchronizer stays a plain flop, so that no chain ends on it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[regexp {first_stage\$_DFF_P_$} $name]} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    incr left
  }
}
if {$left} {
  error "scan: $left flip-flops have no scan twin"
}

# Flip-flops by unit
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set path [split [$inst getName] .]
    dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "(level)"}]
  }
}

set report [open $stage_dir/scan.rpt w]
foreach channel [list stdout $report] {
  puts $channel "scan flops: $swapped"
  puts $channel "synchronizer first stages kept out of the chains: [llength $kept]"
  foreach name $kept {
    puts $channel "  $name"
  }
  puts $channel "flip-flops by unit:"
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $channel [format "  %6d  %s" $count $unit]
  }
}
close $report

write_stage
