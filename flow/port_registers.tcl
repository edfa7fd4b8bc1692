# Port registers under their pins
# A flip-flop that takes an input port straight into D, or drives an output port from its
# output, is set on the rows nearest its pin and fixed there before global
# placement. The port budgets leave the slice under 200 ps from pin to register, and the
# top a full cycle of wire outside, so these flip-flops must not drift into the core.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Rows by position, with the fixed cells and macros already on them as taken intervals
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($::env(MACRO_HALO) * $dbu) : 0}]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + $row_height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      lappend taken($y) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
}

# Nearest free stretch of a row to a target x, or an empty list
proc free_slot {row width target} {
  global taken
  lassign $row y left right site
  set spans [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
  set best {}
  set start $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span span_left span_right
    set end [expr {min($span_left, $right)}]
    if {$end - $start >= $width} {
      set x [expr {max($start, min($target - $width / 2, $end - $width))}]
      set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
      if {$x + $width <= $end && ($best eq {} || abs($x + $width / 2 - $target) < abs([lindex $best 0] + $width / 2 - $target))} {
        set best [list $x]
      }
    }
    set start [expr {max($start, $span_right)}]
  }
  return $best
}

# Flip-flops on port nets
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set direction [$bterm getIoType]
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin in {Q QN})} {
      lappend registers $inst
    }
  }

  # ASAP7's flip-flops have only QN, so an output register reaches its port through an
  # inverter, and synthesis may add a buffer after it
  set source [$net getFirstOutput]
  for {set level 0} {$direction eq "OUTPUT" && $registers eq {} && $level < 3} {incr level} {
    if {$source eq "NULL"} {
      break
    }
    set master [[$source getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers [$source getInst]
    } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
      set input [[[$source getInst] findITerm A] getNet]
      set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    } else {
      break
    }
  }

  # A register on two ports, such as a ready shared by both lanes, takes the first pin
  if {[llength $registers] == 1 && ![info exists collected([lindex $registers 0])]} {
    set collected([lindex $registers 0]) 1
    set box [$bterm getBBox]
    lappend port_registers [list [lindex $registers 0] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Each flip-flop takes the free slot nearest its pin among the rows closest to the pin
set placed 0
set worst 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $port_registers]] {
  lassign $entry inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target [expr {max([$core xMin], min($pin_x, [$core xMax]))}]
  set nearest {}
  foreach row $rows {
    lappend nearest [list [expr {abs([lindex $row 0] + $height / 2 - $pin_y)}] $row]
  }
  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $nearest] 0 39] {
    lassign $candidate row_distance row
    set slot [free_slot $row $width $target]
    if {$slot eq {}} {
      continue
    }
    set distance [expr {abs([lindex $slot 0] + $width / 2 - $pin_x) + $row_distance}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $slot 0] $row]
    }
  }
  if {$best eq {}} {
    error "port registers: no row space for [$inst getName]"
  }
  lassign $best distance x row
  set y [lindex $row 0]
  $inst setLocation $x $y
  $inst setOrient [lindex $row 4]
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
  set worst [expr {max($worst, $distance)}]
  incr placed
}
puts [format "port registers: %d fixed beside their pins, farthest %.1f um from its pin" \
  $placed [expr {double($worst) / $dbu}]]
