# Clock tree, then setup and hold repair at the slow and fast corners
source flow/backend.tcl
source flow/loop.tcl
source flow/hold.tcl

load_corners_stage
read_mode func
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates
# The wrapper's ICGx1 drives the whole subtree of a gated bank, and the gated branches set
# the insertion delay. Each gate takes the stronger CLOCK_GATE_CELL, which took about 40 ps
# off the slice's insertion delay in a trial tree.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to $::env(CLOCK_GATE_CELL)"

# Register files off the tree
# The tree builder would give the register files a macro tree of their own, balanced apart
# from the flops, so their clock pins leave the net here and join the register tree once it
# is built. Hardened blocks stay on as sinks.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in [env_list HARDENED_BLOCKS]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not in the timing graph"
    }
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $iterm [$iterm getNet]
    }
  }
}
foreach {iterm net} $macro_clocks {
  $iterm disconnect
}

# Trunk and band taps of a level with hardened blocks
# The tree builder would put the blocks on a macro tree and delay the top's registers behind
# it: 634 to 712 ps to the block pins and 838 to 1,342 ps to the top's flops in a trial tree,
# whose branch buffers over the blocks were moved up to 100 um by legalization.
set tree_nets {}
if {[env_list HARDENED_BLOCKS] ne {}} {
  source flow/block_clock.tcl
  set block_clocks [detach_block_clocks]
  build_block_trunk $block_clocks
  set tree_nets [list -clk_nets [join [build_register_taps] " "]]
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$tree_nets

# Register files on the register tree
# Each register file gets a buffer of its own beside its clock pins, so that its two 25 fF
# pins load no leaf of the flops. The ungated branches, the only ones that may feed it, end
# up to 150 um away from the southern register files, so the buffer is fed MACRO_CLOCK_LEVELS
# above the nearest ungated leaf, and the long feed is buffered afterwards. Fed from the
# leaves' parent in a trial tree, the register files came 50 ps behind the flops, which
# their input hold at the fast corner could not afford.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_leaves {net} {
  set leaves {}
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr register_loads
    }
  }
  if {$register_loads} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

set by_macro {}
foreach {iterm net} $macro_clocks {
  dict lappend by_macro [[$iterm getInst] getName] [list $iterm $net]
}
set hung {}
set index 0
dict for {name pins} $by_macro {
  lassign [lindex $pins 0] iterm net
  set x 0
  set y 0
  foreach pin $pins {
    lassign [center [[lindex $pin 0] getBBox]] pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
  }
  set best ""
  foreach leaf [tree_leaves $net] {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "cts: [$net getName] has no leaf for $name"
  }
  set leaf [lindex $best 0]
  set feed [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
  set buffer_net [odb::dbNet_create $block clknet_macro_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [lindex $pin 0] connect $buffer_net
  }
  lappend hung [format "%s: %d clock pins on %s, fed by %s above %s, %.1f um away" $name [llength $pins] \
    [$buffer getName] [$feed getName] [$leaf getName] [expr {double([lindex $best 1]) / [$block getDbUnitsPerMicron]}]]
  incr index
}
set report [open $stage_dir/macro_clocks.rpt w]
puts $report [join $hung "\n"]
close $report
puts "cts: [llength $hung] register files hung on the register tree"
# The top's trunk has its buffers by design, and a buffer on one of its pairs would unbalance
# the blocks. repair_clock_nets stops on a dont_touch net, so the top leaves it out.
if {[env_list HARDENED_BLOCKS] eq {}} {
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
}

# Timing on the built tree
read_clocked_mode func
set_parasitics
if {[env_list HARDENED_BLOCKS] ne {}} {
  delay_register_taps $block_clocks
  detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
  trim_register_taps
}
detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
estimate_parasitics -placement
report_cts -out_file $stage_dir/cts_buffers.rpt
report_stage cts_tree
report_corners cts_tree

# Setup, then hold
# Hold is repaired with scan_en free, so that the shift paths into SI are repaired in the
# same pass as the functional ones. Case analysis holds scan_en in both modes at sign-off,
# so its own paths are cut for the pass.
set_loop_margin
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_port_hold
repair_hold_rounds
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage cts
report_corners cts
report_loop cts
write_stage
