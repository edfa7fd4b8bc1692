# The slice grid with one register file's VDD pin taken off its net
source flow/rsc_slice_grid.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
