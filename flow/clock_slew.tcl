# Clock leaf buffers whose register clock pins pass CLOCK_SLEW_TARGET at the typical corner
source flow/common.tcl

load_liberty TT
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

set leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(CLOCK_SLEW_TARGET)} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [format %.1f $slew]
    }
  }
}
set file [open $::env(CLOCK_LEAVES) w]
dict for {name slew} $leaves {
  puts $file "$name $slew"
}
close $file
puts "clock_slew: [dict size $leaves] leaf buffers drive clock pins over $::env(CLOCK_SLEW_TARGET) ps at the typical corner"
