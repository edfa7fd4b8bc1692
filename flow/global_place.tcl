# Timing-driven global placement
source flow/common.tcl

load_stage
read_mode func
set_parasitics
source flow/port_registers.tcl

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
set primary [lindex $::env(SYNTH_FLAVOURS) 0]
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_$primary -buffer_name scan_en_buffer

if {[env_list BROADCAST_PINS] ne {}} {
  source flow/broadcast.tcl
}

global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The broadcast buffers were fixed only for global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^broadcast_(tap|head)_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released} {
  puts "global_place: $released broadcast buffers released to legalization"
}

# Port buffers at their pins
# Global placement pulls a port buffer towards its logic, and repair_design leaves the wire
# from buffer to port alone: the top's output ports saw transitions of up to 2.9 ns, on the
# scan outputs of the southern slices and on the tied-off descriptor bits. Each buffer on a
# port net, and the tie cell behind it, is moved to the core's edge next to its pin.
proc move_to_pin {inst pin_x pin_y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
}

if {[env_list PORT_BUFFERS_AT_PINS] eq "yes"} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "global_place: port [$bterm getName] has no placed pin"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      move_to_pin $inst $pin_x $pin_y
      incr moved
      set feed [[$inst findITerm A] getNet]
      if {[$bterm getIoType] eq "OUTPUT" && $feed ne "NULL" && [llength [$feed getITerms]] == 2} {
        set driver [[$feed getFirstOutput] getInst]
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
          move_to_pin $driver $pin_x $pin_y
        }
      }
    }
  }
  puts "global_place: $moved port buffers moved to their pins"
}
estimate_parasitics -placement

report_stage global_place
write_stage
