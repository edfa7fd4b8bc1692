# Verdict loop margin
# The S3 loop must end with LOOP_MARGIN to spare for later changes. Placement and repair see
# it against the period less the margin, a limit that lives only in their sessions and never
# in the SDC, and their reports show the loop against that limit. OpenSTA takes many minutes
# to remove the limit again, so the later stages report it against the full period.

proc set_loop_margin {} {
  set patterns [env_list LOOP_REGISTERS]
  if {$patterns ne {}} {
    set loop [get_cells $patterns]
    set_max_delay [expr {$::env(CLOCK_PERIOD) - $::env(LOOP_MARGIN)}] -from $loop -to $loop
    set ::loop_limited 1
  }
}

proc report_loop {name} {
  global stage_dir
  set patterns [env_list LOOP_REGISTERS]
  if {$patterns eq {}} {
    return
  }
  set loop [get_cells $patterns]
  set worst [find_timing_paths -path_delay max -from $loop -to $loop -group_path_count 1]
  if {$worst eq {}} {
    error "report_loop: no path from $patterns to itself"
  }
  if {[info exists ::loop_limited]} {
    set line [format "verdict loop slack %.1f ps against the period less %s ps" \
      [sta::time_sta_ui [[lindex $worst 0] slack]] $::env(LOOP_MARGIN)]
  } else {
    set line [format "verdict loop slack %.1f ps against the period, %s ps wanted" \
      [sta::time_sta_ui [[lindex $worst 0] slack]] $::env(LOOP_MARGIN)]
  }
  puts $line
  set report [open $stage_dir/$name.rpt a]
  puts $report $line
  close $report
}
