#!/bin/sh
# Runs scripts/CHECK.tcl in sta (netlists) or openroad (database=) with each KEY=VALUE as CHECK_KEY
check=$1
shift
tool=sta
work=
for setting in "$@"; do
  case $setting in
    *=*) ;;
    *) echo "$check: FAIL argument '$setting' is not KEY=VALUE"; exit 1 ;;
  esac
  key=$(echo "${setting%%=*}" | tr a-z A-Z)
  export "CHECK_$key=${setting#*=}"
  [ "$key" = DATABASE ] && tool=openroad
  [ "$key" = WORK ] && work=${setting#*=}
done
if [ -z "$work" ]; then
  echo "$check: FAIL no work= folder given"
  exit 1
fi
mkdir -p "$work"
log=$work/$check${CHECK_CORNER:+_$CHECK_CORNER}.log
$tool -no_init -no_splash -threads "${FLOW_THREADS:-2}" -exit "$(dirname "$0")/$check.tcl" > "$log" 2>&1
status=$?

# Only a verdict line from a session that ended cleanly counts.
if ! grep -q "^$check: " "$log"; then
  echo "$check: FAIL $tool stopped without a verdict (exit $status), last lines of $log:"
  tail -n 5 "$log"
  exit 1
fi
grep -E "^$check: |^  " "$log"
[ $status -eq 0 ] && grep -q "^$check: pass" "$log"
