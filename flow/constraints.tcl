# One mode's constraints read on the scan netlist
source flow/common.tcl

load_stage
set mode $::env(MODE)
read_mode $mode

# OpenSTA passes no rising edge through a clock gate whose SE is held high, so in shift mode
# the data behind gated registers reads as unconstrained here (signoff times it). Shift is
# held to every other setup check.
if {$mode eq "shift"} {
  check_constrained $mode {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
  set result "check_setup clean but for unconstrained endpoints"
} else {
  check_constrained $mode
  set result "check_setup clean"
}

set report [open $stage_dir/$mode.rpt w]
puts $report "$mode: $::env(SDC_[string toupper $mode]) read, every name matched, $result"
close $report
