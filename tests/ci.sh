#!/usr/bin/env bash
# Continuous integration steps
#
# Each step runs even when an earlier one failed, unless it needs that step's
# result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
    return 0
  fi
  echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed 's/^/  /'
  failed=$((failed + 1))
  failed_steps+=("$name")
  return 1
}

# Show the verdict lines of a sign-off step
verdicts() {
  grep -h -e '^PASS' -e '^FAIL' -e '^SIGNOFF' -e '^figures' "$log_dir/$1.log" | sed 's/^/  /' || true
}

step model make model-check
step bench tests/run_bench.sh both && grep -h 'FIGURE' build/tb/logs/verilator_case=workload.log | sed 's/^/  /'
step bench-lanes1 make bench LANES=1
step reset-4state python3 tests/reset_4state.py
step function-antenna signoff run signoff/antenna.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/antenna-function
verdicts function-antenna
step function-demap signoff run signoff/demap.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/demap-function
verdicts function-demap

# Partition from synthesis to GDS and its routed views
if step place-antenna make antenna-place; then
  step early-antenna signoff run signoff/antenna.toml --early build/antenna/6_place.def --out build/signoff/antenna-early
  verdicts early-antenna
  step floorplan-antenna python3 flow/check_floorplan.py build/antenna/6_place.def
fi
if step finish-antenna make antenna-finish antenna-abstract; then
  step equivalence-antenna tests/equivalence.sh antenna synth final
  step scan-shift-antenna python3 tests/scan_shift.py antenna
fi

# Top level from synthesis to GDS
if step place-demap make demap-place; then
  step early-demap signoff run signoff/demap.toml --early build/demap/6_place.def --out build/signoff/demap-early
  verdicts early-demap
  step floorplan-demap python3 flow/check_floorplan.py --lef build/antenna/abstract/antenna.lef build/demap/6_place.def
fi
if step finish-demap make demap-finish; then
  step scan-shift-demap python3 tests/scan_shift.py demap
  step reset-4state-final python3 tests/reset_4state.py --top-netlist build/demap/final.v --netlist build/antenna/final.v
  step pin-file python3 flow/pin_file.py build/demap/final.def
  step flat-timing make flat-timing
fi

# Slack and router violations against the open list
step flow-slack python3 tests/check_flow.py build signoff/pending
sed 's/^/  /' "$log_dir/flow-slack.log"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
