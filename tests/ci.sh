#!/usr/bin/env bash
# Continuous integration steps
#
# The function checks don't depend on the layouts, so they run beside the flow, on cores 4 to 14,
# while the flow keeps to the cores of its make settings (0 to 3). Each step runs even when an
# earlier one failed, unless it needs that step's result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"
ci_start=$SECONDS

# Run one step and note its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    echo "PASS $name" >> "$results"
    return 0
  fi
  echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed "s/^/  $name: /"
  echo "FAIL $name" >> "$results"
  return 1
}

# Show the verdict lines of a sign-off step
verdicts() {
  grep -h -e '^PASS' -e '^FAIL' -e '^SIGNOFF' -e '^figures' "$log_dir/$1.log" | sed "s/^/  $1: /" || true
}

# Function checks
function_checks() {
  step model make model-check
  step bench tests/run_bench.sh both && grep -h 'FIGURE' build/tb/logs/verilator_case=workload.log | sed 's/^/  bench: /'
  step bench-lanes1 make bench LANES=1
  step reset-4state python3 tests/reset_4state.py
  step function-antenna signoff run signoff/antenna.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/antenna-function
  verdicts function-antenna
  step function-demap signoff run signoff/demap.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/demap-function
  verdicts function-demap
}
(
  taskset -cp 4-14 $BASHPID > /dev/null
  function_checks
) &
function_pid=$!

# Partition from synthesis to GDS and its routed views
if step place-antenna make antenna-place; then
  step early-antenna signoff run signoff/antenna.toml --early build/antenna/6_place.def --out build/signoff/antenna-early
  verdicts early-antenna
  step floorplan-antenna python3 flow/check_floorplan.py build/antenna/6_place.def
fi
if step finish-antenna make antenna-finish antenna-abstract; then
  step equivalence-antenna tests/equivalence.sh antenna synth final
  step scan-shift-antenna python3 tests/scan_shift.py antenna
  step slvt-antenna python3 flow/cell_report.py build/antenna/final.v --slvt-max 32
fi

# Top level from synthesis to GDS
if step place-demap make demap-place; then
  step early-demap signoff run signoff/demap.toml --early build/demap/6_place.def --out build/signoff/demap-early
  verdicts early-demap
  step floorplan-demap python3 flow/check_floorplan.py --lef build/antenna/abstract/antenna.lef build/demap/6_place.def
fi
if step finish-demap make demap-finish; then
  step equivalence-demap tests/equivalence.sh demap final --budget 900
  step scan-shift-demap python3 tests/scan_shift.py demap
  step slvt-demap python3 flow/cell_report.py build/demap/final.v --slvt-max 32
  step reset-4state-final python3 tests/reset_4state.py --top-netlist build/demap/final.v --netlist build/antenna/final.v
  step pin-file python3 flow/pin_file.py build/demap/final.def
  step flat-timing make flat-timing
fi

# Slack and router violations against the open list
step flow-slack python3 tests/check_flow.py build signoff/pending
sed 's/^/  /' "$log_dir/flow-slack.log"

wait "$function_pid"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $((SECONDS - ci_start)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
