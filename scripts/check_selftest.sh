#!/bin/bash
# Every own check run on its bad input from tests/cases must fail with its own message
set -u

cases=tests/cases
work=build/rsc_slice/selftest
scan_db=build/rsc_slice/scan/2_scan.odb
floorplan_db=build/rsc_slice/floorplan/3_floorplan.odb
placed_db=build/rsc_slice/global_place/6_global_place.odb
for db in $scan_db $floorplan_db $placed_db; do
  if [ ! -f $db ]; then
    echo "check_selftest: $db is missing; run make ci-flow first"
    exit 1
  fi
done
mkdir -p $work

failures=0
expect_failure() {
  local name=$1 expected=$2
  shift 2
  if "$@" > $work/$name.log 2>&1; then
    echo "FAIL  $name: the check passed"
    failures=$((failures + 1))
  elif grep -qF -- "$expected" $work/$name.log; then
    echo "pass  $name: stopped with '$expected'"
  else
    echo "FAIL  $name: stopped without '$expected' (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

openroad=(openroad -no_init -no_splash -threads $FLOW_THREADS -exit)

# Constraints
constraints() {
  env STAGE_DIR=$work INPUT=$scan_db MODE=func SDC_FUNC=$cases/$1.sdc "${openroad[@]}" flow/constraints.tcl
}
expect_failure sdc_unknown_port "names objects that do not exist" constraints sdc_unknown_port
expect_failure sdc_unknown_pin "names objects that do not exist" constraints sdc_unknown_pin
expect_failure sdc_no_output_delay "missing set_output_delay" constraints sdc_no_output_delay

# Macros
floorplan() {
  env STAGE_DIR=$work INPUT=$scan_db OUTPUT=$work/$1.odb FLOORPLAN_SCRIPT=$cases/$1.tcl "${openroad[@]}" flow/floorplan.tcl
}
expect_failure macro_overlap "overlaps" floorplan macro_overlap
expect_failure macro_off_grid "is off the" floorplan macro_off_grid
expect_failure macro_orientation "has orientation MX" floorplan macro_orientation
expect_failure macro_outside "lies outside the core" floorplan macro_outside

# Supplies
grid() {
  env STAGE_DIR=$work INPUT=$floorplan_db OUTPUT=$work/$1.odb GRID_SCRIPT=$cases/$1.tcl "${openroad[@]}" flow/grid.tcl
}
expect_failure grid_macro_unconnected "CHECK FAILED (supplies): VDD" grid grid_macro_unconnected
expect_failure supply_pin_floating "VDD is on no net" grid supply_pin_floating

# Floorplan of the placed slice
for pair in pins_south:pins utilization:utilization orientation:orientation channel:pin_channels \
            halo:keep_outs layers:routing_layers scan_chains:scan slvt:slvt; do
  expect_failure settings_${pair%%:*} "FAIL  ${pair#*:}" scripts/check_floorplan $cases/settings_${pair%%:*}.mk $placed_db
done

# Reset stages of the top's handshake outputs
expect_failure reset_sync_first_stage "FAIL  pd0_ready" \
  scripts/check_reset_stages --swap rtl/reset_sync.sv $cases/reset_sync_first_stage.sv designs/rsc_top.json

if [ $failures -ne 0 ]; then
  echo "check_selftest: $failures checks did not fail as they should"
  exit 1
fi
echo "check_selftest: every check failed on its bad input"
