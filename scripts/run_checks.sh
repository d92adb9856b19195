#!/usr/bin/env bash
# Project checks of the final levels
# Each check runs to its end and is judged by its exit status. A failing check
# whose key stands in signoff/pending is open, not failed; a listed check that
# passes is a stale row and fails, so the list stays true.
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/checks/logs
mkdir -p "$log_dir"
summary=build/checks/summary.txt
: > "$summary"
failed=0
open=0

# Start one check under its key, in the background
# The checks read only the final databases and the sign-off runs, and each
# writes a folder of its own, so they run side by side.
rm -f "$log_dir"/*.status
keys=()
run_check() {
  local key=$1
  shift
  echo "== check $key: $*"
  (
    start=$(date +%s)
    "$@" > "$log_dir/$key.log" 2>&1
    status=$?
    echo "$status $(($(date +%s) - start))" > "$log_dir/$key.status"
  ) &
  keys+=("$key")
}

# Judge each check once every one has ended, in the order they were started
judge_checks() {
  wait
  local key status seconds listed verdict
  for key in "${keys[@]}"; do
    status=1
    seconds=0
    if [ -s "$log_dir/$key.status" ]; then
      read -r status seconds < "$log_dir/$key.status"
    fi
    listed=0
    if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      listed=1
    fi
    if [ "$status" -eq 0 ] && [ "$listed" -eq 0 ]; then
      verdict=PASS
    elif [ "$status" -eq 0 ]; then
      verdict="FAIL (passes but is listed in signoff/pending)"
      failed=$((failed + 1))
    elif [ "$listed" -eq 1 ]; then
      verdict=OPEN
      open=$((open + 1))
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf "%-24s %-8s %5d s  %s\n" "$key" "$verdict" "$seconds" "$log_dir/$key.log" | tee -a "$summary"
    tail -3 "$log_dir/$key.log" | sed 's/^/    /'
  done
}

openroad_check() {
  openroad -no_init -exit -threads 4 "$@"
}

# Simulations
run_check xreset scripts/run_xreset.sh
run_check xreset_final scripts/run_xreset.sh --netlist build/fbc/6_final.v build/fbc_enc/6_final.v
run_check isolation_final scripts/run_isolation.sh --netlist build/fbc/6_final.v build/fbc_enc/6_final.v
run_check scan_shift_fbc_enc scripts/run_scan_shift.sh fbc_enc --stage 6_final
run_check scan_shift_fbc scripts/run_scan_shift.sh fbc --stage 6_final

# Layout figures
for level in fbc_enc fbc; do
  run_check slvt_$level env DB=build/$level/6_final.odb openroad -no_init -exit -threads 4 scripts/check_slvt.tcl
  run_check floorplan_$level env LEVEL=$level SDC=constraints/${level}_flow.sdc STAGE=6_final \
    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
done
run_check utilization openroad_check scripts/check_utilization.tcl

# Flat and scan capture timing, clock insertion and drop maps from the sign-off runs
run_check flat_timing sta -no_init -exit scripts/flat_timing.tcl
run_check capture_timing sta -no_init -exit scripts/capture_timing.tcl
run_check clock_insertion sta -no_init -exit scripts/check_clock.tcl
run_check ir_maps python3 scripts/ir_maps.py

judge_checks
echo "checks: $failed failed, $open open"
[ "$failed" -eq 0 ]
