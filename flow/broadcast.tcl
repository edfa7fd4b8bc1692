# Broadcast distribution over the bands
# Each broadcast bit enters all four slices of a band at the same offset along their port
# edges, so its Steiner tree is a line along the edge, and the first top placement gave the
# gcell row at the edges a horizontal demand of up to 228 wires on M4 against a capacity
# near 13 (runs/top_route.rst). Here each slice pin of a broadcast net gets a buffer of its
# own, fixed in the band above the pin at one of the rows between BROADCAST_DEPTH's two
# distances from the edge, and each band gets one head buffer per bit west of its first
# slice, so that a bit's run along the band keeps to its own row. The pins take their rows
# in turn along the edge, the same in every slice, so the runs of a band spread over all
# those rows. Global placement and repair then work around these fixed buffers, and repair
# buffers the runs between them. The buffers are fixed for global placement only (see
# flow/global_place.tcl): repair may size them, and legalization then moves them as little as
# it needs. Marking them dont_touch stopped repair_design, which cannot buffer a net in front
# of a dont_touch load (RSZ-3006).
# Needs the rows, the taken intervals and free_slot of flow/port_registers.tcl.

set patterns [env_list BROADCAST_PINS]
lassign $::env(BROADCAST_DEPTH) first_depth last_depth
set tap_master [[ord::get_db] findMaster $::env(BROADCAST_TAP)]
set head_master [[ord::get_db] findMaster $::env(BROADCAST_HEAD)]
if {$tap_master eq "NULL" || $head_master eq "NULL"} {
  error "broadcast: no master $::env(BROADCAST_TAP) or $::env(BROADCAST_HEAD)"
}
set levels [expr {int(($last_depth - $first_depth) * $dbu / $row_height) + 1}]

# The row whose cells lie DEPTH um outside a port edge, on the band's side
proc band_row {edge_y facing depth height} {
  global rows dbu band_rows
  set key [list $edge_y $facing $depth $height]
  if {[info exists band_rows($key)]} {
    return $band_rows($key)
  }
  set target [expr {$facing eq "north" ? $edge_y + round($depth * $dbu) : $edge_y - round($depth * $dbu) - $height}]
  set best {}
  foreach row $rows {
    set y [lindex $row 0]
    if {($facing eq "north" && $y < $target) || ($facing eq "south" && $y > $target)} {
      continue
    }
    if {$best eq {} || abs($y - $target) < abs([lindex $best 0] - $target)} {
      set best $row
    }
  }
  if {$best eq {}} {
    error "broadcast: no row $depth um outside the edge at [expr {double($edge_y) / $dbu}]"
  }
  set band_rows($key) $best
  return $best
}

# insert_buffer appends a number to the names that it is given, and returns the buffer. The
# buffer and its net get names of their own: with one name for both (release_3), the SPEF's
# nodes broadcast_tap_N:K read as pins of the buffer (STA-1652) and Verilator refused the netlist.
proc place_fixed {buffer master row target} {
  global block taken
  set name [get_full_name $buffer]
  set width [$master getWidth]
  set slot [free_slot $row $width $target]
  if {$slot eq {}} {
    error "broadcast: no row space for $name"
  }
  set y [lindex $row 0]
  set inst [$block findInst $name]
  $inst setOrient [lindex $row 4]
  $inst setLocation [lindex $slot 0] $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list [lindex $slot 0] [expr {[lindex $slot 0] + $width}]]
  return $name
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Slices, their facing and their broadcast pins in order along the port edge
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set facing [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  set edge [expr {$facing eq "north" ? [$box yMax] : [$box yMin]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins [list [lindex [pin_centre $iterm] 0] $iterm]
        break
      }
    }
  }
  lappend slices [list $inst $facing $edge [$box xMin] [lsort -integer -index 0 $pins]]
}
if {$slices eq {}} {
  error "broadcast: no hardened block found"
}

# Taps: the k-th pin along an edge takes row k modulo the number of rows
set tap_count 0
array set band_taps {}
array set band_level {}
foreach slice $slices {
  lassign $slice inst facing edge left pins
  set k 0
  foreach entry $pins {
    lassign $entry pin_x iterm
    set net [$iterm getNet]
    incr k
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if {[regexp {^TIE} [$driver getName]]} {
      continue
    }
    set level [expr {($k - 1) % $levels}]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [$tap_master getName] \
      -buffer_name broadcast_tap_ -net_name broadcast_tap_net_]
    set depth [expr {$first_depth + $level * ($last_depth - $first_depth) / max(1, $levels - 1)}]
    set tap [place_fixed $buffer $tap_master [band_row $edge $facing $depth [$tap_master getHeight]] $pin_x]
    set key [list [$net getName] $facing]
    lappend band_taps($key) $tap
    if {![info exists band_level($key)]} {
      set band_level($key) [list $edge $depth]
    }
    incr tap_count
  }
}

# Heads: one per bit and band, on the row of that bit's taps, west of the first slice
set west [lindex [lsort -integer [lmap slice $slices {lindex $slice 3}]] 0]
set head_x [expr {$west - round($::env(BROADCAST_HEAD_OFFSET) * $dbu)}]
set head_count 0
foreach key [lsort [array names band_taps]] {
  lassign $key net_name facing
  lassign $band_level($key) edge depth
  set loads [lmap tap $band_taps($key) {get_pins $tap/A}]
  set buffer [insert_buffer -load_pins $loads -buffer_cell [$head_master getName] \
    -buffer_name broadcast_head_ -net_name broadcast_head_net_]
  place_fixed $buffer $head_master [band_row $edge $facing $depth [$head_master getHeight]] $head_x
  incr head_count
}

puts "broadcast: $tap_count taps and $head_count heads fixed in the bands over $levels rows"
