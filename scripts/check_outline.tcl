# Outline, starting utilization and channels between hardened blocks of a level's database
source scripts/check_session.tcl

set check check_outline
set database [setting $check database]
require_file $check $database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set figures {}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Outline
# The aspect is height over width of the die, so a slice with its port edge north reads 1.6.
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$height / $width}]
set target [setting $check aspect]
set tolerance [setting $check tolerance]
if {abs($aspect / $target - 1) * 100 > $tolerance} {
  lappend faults [format "aspect %.2f is more than %s%% from %s" $aspect $tolerance $target]
}
lappend figures [format "die %.1f x %.1f um, aspect %.2f (target %s, tolerance %s%%)" $width $height $aspect $target $tolerance]

# Starting utilization: the synthesized cell area after scan and the macros over the core
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set report [setting $check area]
  require_file $check $report
  set file [open $report]
  set areas [read $file]
  close $file
  if {[catch {expr {[dict get $areas cell_area] + [dict get $areas macro_area]}} used]} {
    check_fail $check "$report has no cell_area and macro_area"
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  set target [setting $check utilization]
  set tolerance [setting $check utilization_tolerance]
  if {abs($utilization - $target) > $tolerance} {
    lappend faults [format "starting utilization %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
  }
  lappend figures [format "starting utilization %.1f%% (target %s%%, tolerance %s)" $utilization $target $tolerance]
}

# Channels
# Each block's nearest neighbour to the east among those that share some of its rows, and
# to the north among those that share some of its columns, gives one channel.
if {[info exists ::env(CHECK_CHANNEL)]} {
  set master_name [setting $check block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] < 2} {
    check_fail $check "[llength $boxes] instances of $master_name, so no channel between them"
  }
  set widest 0
  set widest_name ""
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    set east {}
    set north {}
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$b0 < $y1 && $y0 < $b1 && $a0 >= $x1} {
        lappend east [expr {$a0 - $x1}]
      }
      if {$a0 < $x1 && $x0 < $a1 && $b0 >= $y1} {
        lappend north [expr {$b0 - $y1}]
      }
    }
    foreach gaps [list $east $north] {
      if {[llength $gaps]} {
        set gap [microns [tcl::mathfunc::min {*}$gaps]]
        if {$gap > $widest} {
          set widest $gap
          set widest_name $name
        }
      }
    }
  }
  set limit [setting $check channel]
  if {$widest > $limit} {
    lappend faults [format "channel of %.2f um beside %s is over %s um" $widest $widest_name $limit]
  }
  lappend figures [format "channels between %d %s up to %.2f um (limit %s)" [llength $boxes] $master_name $widest $limit]
}

set verdict [expr {[llength $faults] ? "FAIL" : "pass"}]
foreach fault $faults {
  puts "  $fault"
}
puts "$check: $verdict [join $figures {, }] ([file tail $database])"
exit [expr {$verdict eq "FAIL"}]
