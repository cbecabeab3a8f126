#!/usr/bin/env bash
# Sign-off of both levels
#
# Builds both levels to GDS, runs the sign-off command at each and then the project's own checks
# on the same layouts. SIGNOFF_RECORD=1 has the sign-off runs write their figures to
# runs/signoff.csv. Each step runs even when an earlier one failed, unless it needs that
# step's result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
passed=0
failed=0
failed_steps=()
log_dir=build/signoff/logs
mkdir -p "$log_dir"

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
    return 0
  fi
  echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed 's/^/  /'
  failed=$((failed + 1))
  failed_steps+=("$name")
  return 1
}

# Show the lines of a step's log that carry its result
show() {
  grep -h -E "$2" "$log_dir/$1.log" | sed 's/^/  /' || true
}

# Partition to GDS, its views and its sign-off
if step flow-antenna make antenna-finish antenna-abstract; then
  step signoff-antenna signoff run signoff/antenna.toml -j "$jobs" "${record[@]}" --out build/signoff/antenna
  show signoff-antenna '^(PASS|FAIL|SIGNOFF|figures)'
  step scan-shift-antenna python3 tests/scan_shift.py antenna
  step equivalence-antenna tests/equivalence.sh antenna synth final
  partition=1
fi

# Top to GDS and its sign-off
if [ -n "${partition:-}" ] && step flow-demap make demap-finish; then
  step signoff-demap signoff run signoff/demap.toml -j "$jobs" "${record[@]}" --out build/signoff/demap
  show signoff-demap '^(PASS|FAIL|SIGNOFF|figures)'
  step scan-shift-demap python3 tests/scan_shift.py demap
  step equivalence-demap tests/equivalence.sh demap final --budget 900

  # Four-state reset on the RTL, with the partition's netlist, and on both final netlists
  step reset-4state-rtl python3 tests/reset_4state.py
  step reset-4state-partition python3 tests/reset_4state.py --netlist build/antenna/final.v
  step reset-4state-final python3 tests/reset_4state.py --top-netlist build/demap/final.v --netlist build/antenna/final.v

  # Workload and back-pressure runs on both final netlists
  step gate-bench python3 tests/gate_bench.py --top-netlist build/demap/final.v --netlist build/antenna/final.v
  show gate-bench '^(FIGURE|DELAYS|RUN)'

  # Flat timing and the pin file of these layouts
  step flat-timing make flat-timing
  show flat-timing '^(PASS|FAIL|[0-9]+ passed)'
  step pin-file python3 flow/pin_file.py build/demap/final.def
fi

# SLVT share of each level's final netlist
step slvt-antenna python3 flow/cell_report.py build/antenna/final.v --slvt-max 32
step slvt-demap python3 flow/cell_report.py build/demap/final.v --slvt-max 32

# Slack, router violations and bumps against the open list
step flow-slack python3 tests/check_flow.py build signoff/pending
show flow-slack '.'

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
