# Floorplan: die, rows, tracks, macros, keep-outs and pins
source flow/common.tcl

load_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc find_macros {expression} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $expression [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

source $::env(FLOORPLAN_SCRIPT)

check_macros

# Keep-outs
# Rows are cut around the macros, and row pieces under ROW_MIN_WIDTH are removed. The top
# keeps the 6 um rows of its channels for the clock trunk's buffers, and tapcell gives each
# of them taps.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Tie cells
set primary [lindex $::env(SYNTH_FLAVOURS) 0]
repair_tie_fanout TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary/H

report_stage floorplan
write_stage
