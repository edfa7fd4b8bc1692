# Checks that stop a flow stage

proc check_failed {check message} {
  puts "CHECK FAILED ($check): $message"
  error "$check: $message"
}

# Constraints that match nothing
# Every lookup that fails while the SDC is read is an error here, because OpenSTA only warns
# and then drops the constraint.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    check_failed sdc "$file: $message"
  }
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|no valid objects|matched no} $line]} {
      lappend misses [string trim $line]
    }
  }
  if {[llength $misses]} {
    check_failed sdc "$file names objects that do not exist:\n  [join $misses "\n  "]"
  }
}

# Unconstrained endpoints, unclocked registers and ports without a delay
# Until the chains are stitched, scan outputs that a hardened block drives have no timed path;
# they are counted in the log and left out of the verdict.
proc check_constrained {mode {checks {}}} {
  utl::redirectStringBegin
  check_setup -verbose {*}$checks
  set log [string trim [utl::redirectStringEnd]]
  set blocks [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $log]
  if {[string length [join $blocks "\n"]] != [string length $log]} {
    set blocks [list $log]
  }
  set kept {}
  set waived {}
  foreach block $blocks {
    set lines [split $block "\n"]
    set names [lmap line [lrange $lines 1 end] {string trim $line}]
    if {$::env(SCAN_STITCHED) eq "no" && [string match "*unconstrained endpoints*" [lindex $lines 0]] &&
        [llength $names] && [llength [lsearch -all -inline -not $names scan_out*]] == 0} {
      lappend waived {*}$names
      continue
    }
    lappend kept $block
  }
  if {[llength $waived]} {
    puts "constrained: [llength $waived] scan outputs without a path until the chains are stitched"
  }
  if {[llength $kept]} {
    check_failed constrained "mode $mode:\n[join $kept "\n"]"
  }
}

# Macros inside the core, on the level's grid, apart from each other and in an allowed orientation
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid_step [[ord::get_db_tech] getManufacturingGrid]
  lassign $::env(MACRO_GRID) grid_x grid_y
  set step_x [expr {round($grid_x * $dbu)}]
  set step_y [expr {round($grid_y * $dbu)}]
  set allowed $::env(MACRO_ORIENTATIONS)
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid_step || $y % $grid_step || $x % $step_x || $y % $step_y} {
      lappend faults "$name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is off the $grid_x x $grid_y um grid"
    }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name has orientation [$inst getOrient], allowed: $allowed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    check_failed macros [join $faults "\n  "]
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin on its net, and each supply net a connected grid
# Before placement only the grid, the macros and fixed cells are held to the grid.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
    if {[llength $faults] > 20} {
      break
    }
  }
  if {[llength $faults]} {
    check_failed supplies [join $faults "\n  "]
  }
  foreach net {VDD VSS} {
    set options {}
    if {$stage eq "floorplan"} {
      set options -floorplanning
    }
    if {[catch {check_power_grid -net $net -error_file $::stage_dir/grid_$net.rpt {*}$options} message]} {
      check_failed supplies "$net: $message"
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}
