#!/usr/bin/env bash
# Continuous integration steps
#
# The two-lane block, the one-lane derivative and the 1.2 GHz grade are each built from synthesis
# through detailed routing. Each step runs even when an earlier one failed, unless it needs that
# step's result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results_all=build/ci/results.txt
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

# Start a results file of one group of steps
group() {
  log_dir=$1
  results=$log_dir/results-$2.txt
  mkdir -p "$log_dir"
  : > "$results"
}

# Function checks of one product's levels
# Arguments: level suffix, sign-off output folder
function_level() {
  local suffix=$1 out=$2
  step function-antenna$suffix signoff run signoff/antenna$suffix.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out "$out/antenna$suffix-function"
  verdicts function-antenna$suffix
  step function-demap$suffix signoff run signoff/demap$suffix.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out "$out/demap$suffix-function"
  verdicts function-demap$suffix
}

# Bench runs of every product
# Arguments: cores
bench_runs() {
  export GRADE= SIM4_CPUS=$1
  group build/ci bench
  step bench tests/run_bench.sh both && grep -h 'FIGURE' build/tb/logs/verilator_case=workload.log | sed 's/^/  bench: /'
  step bench-lanes1 make bench LANES=1
  step bench-grade1g2 make bench GRADE=1g2 \
    && grep -h 'FIGURE' build/tb-grade1g2/logs/verilator_case=workload.log | sed 's/^/  bench-grade1g2: /'
  step reset-4state python3 tests/reset_4state.py
  step reset-4state-lanes1 env LANES=1 BUILD=build/lanes1 python3 tests/reset_4state.py
  step reset-4state-grade1g2 env GRADE=1g2 BUILD=build/grade1g2 python3 tests/reset_4state.py
  step read-timing make read-timing
  step read-timing-lanes1 make read-timing LANES=1 BUILD=build/lanes1
}

# One product's levels from synthesis to GDS, with the checks on each layout
# Arguments: lane count, speed grade (empty or 1g2), build folder, level suffix, cores
flow_chain() {
  local lanes=$1 grade=$2 build=$3 suffix=$4 cpus=$5
  export BUILD=$build LANES=$lanes GRADE=$grade SIM4_CPUS=$cpus EQUIVALENCE_CPUS=$cpus
  group "$build/ci" flow
  local run_make=(make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$cpus")
  local lane_suffix=
  [ "$lanes" = 1 ] && lane_suffix=_1l

  # Partition, with its early check beside the back end
  if step place-antenna$suffix "${run_make[@]}" antenna-place; then
    step early-antenna$suffix taskset -c "$cpus" signoff run signoff/antenna$suffix.toml --early "$build/antenna/6_place.def" \
      --out "$build/signoff/antenna$suffix-early" &
    local early_antenna=$!
    step floorplan-antenna$suffix python3 flow/check_floorplan.py "$build/antenna/6_place.def"
  fi
  if step finish-antenna$suffix "${run_make[@]}" antenna-finish antenna-abstract; then
    step spares-antenna$suffix python3 flow/check_floorplan.py "$build/antenna/6_place.def" \
      --chains "$build/antenna/scan_chains.txt" --routed "$build/antenna/9_route.def"
    step equivalence-antenna$suffix tests/equivalence.sh antenna synth final
    step scan-shift-antenna$suffix python3 tests/scan_shift.py antenna --cpus "$cpus"
    step slvt-antenna$suffix python3 flow/cell_report.py "$build/antenna/final.v" --slvt-max 32
  fi
  [ -n "${early_antenna:-}" ] && wait "$early_antenna"

  # Top level, with its early check and scan shift beside the other steps
  if step place-demap$suffix "${run_make[@]}" demap-place; then
    step early-demap$suffix taskset -c "$cpus" signoff run signoff/demap$suffix.toml --early "$build/demap/6_place.def" \
      --out "$build/signoff/demap$suffix-early" &
    local early_demap=$!
    step floorplan-demap$suffix python3 flow/check_floorplan.py --lef "$build/antenna/abstract/antenna.lef" \
      "$build/demap/6_place.def"
  fi
  if step finish-demap$suffix "${run_make[@]}" demap-finish; then
    step scan-shift-demap$suffix python3 tests/scan_shift.py demap --cpus "$cpus" &
    local scan_demap=$!
    step spares-demap$suffix python3 flow/check_floorplan.py --lef "$build/antenna/abstract/antenna.lef" \
      "$build/demap/6_place.def" --chains "$build/demap/scan_chains.txt" --routed "$build/demap/9_eco.def"
    step equivalence-demap$suffix tests/equivalence.sh demap final --budget 900
    step slvt-demap$suffix python3 flow/cell_report.py "$build/demap/final.v" --slvt-max 32
    step reset-4state-final$suffix python3 tests/reset_4state.py --top-netlist "$build/demap/final.v" \
      --netlist "$build/antenna/final.v"
    step pin-file$suffix python3 flow/pin_file.py "$build/demap/final.def" --pin-file "doc/pins$lane_suffix.txt" \
      --placement "flow/top_pins$lane_suffix.txt"
    step flat-timing$suffix "${run_make[@]}" flat-timing
    wait "$scan_demap"
  fi
  [ -n "${early_demap:-}" ] && wait "$early_demap"

  # Slack and router violations against the open list
  step flow-slack$suffix python3 tests/check_flow.py "$build" signoff/pending
  sed "s/^/  flow-slack$suffix: /" "$log_dir/flow-slack$suffix.log"

  # Synthesized and routed netlists against the signed-off ones, byte for byte
  local listed=
  [ "$lanes" = 1 ] && listed=lanes1/
  [ -n "$grade" ] && listed=grade$grade/
  step netlist-hashes$suffix python3 tests/check_netlist_hashes.py --build build "${listed}antenna/*" "${listed}demap/*"
}

# Model and cases first, since the model rewrites files that the other groups read
group build/ci model
step model make model-check

# Groups on cores of their own, of four threads or three sign-off jobs each: the two-lane flow on
# 0 to 3, the bench runs and then the grade's flow on 4 to 7, the one-lane flow and then the grade's
# function checks on 8 to 11, and the function checks of the 1.05 GHz products on 12 to 14. The
# function checks don't depend on the layouts.
(
  taskset -cp 0-3 $BASHPID > /dev/null
  flow_chain 2 "" build "" 0-3
) &
two_lanes=$!

(
  taskset -cp 4-7 $BASHPID > /dev/null
  bench_runs 4-7
  flow_chain 2 1g2 build/grade1g2 _1g2 4-7
) &
grade=$!

(
  taskset -cp 8-11 $BASHPID > /dev/null
  flow_chain 1 "" build/lanes1 _1l 8-11
  group build/grade1g2/ci function
  function_level _1g2 build/grade1g2/signoff
) &
one_lane=$!

(
  taskset -cp 12-14 $BASHPID > /dev/null
  group build/ci function
  function_level "" build/signoff
  function_level _1l build/lanes1/signoff
) &
functions=$!
wait "$two_lanes" "$grade" "$one_lane" "$functions"

cat build/ci/results-model.txt build/ci/results-bench.txt build/ci/results-function.txt build/ci/results-flow.txt \
  build/lanes1/ci/results-flow.txt build/grade1g2/ci/results-flow.txt build/grade1g2/ci/results-function.txt \
  > "$results_all"
passed=$(grep -c '^PASS' "$results_all")
failed=$(grep -c '^FAIL' "$results_all")
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: $(grep '^FAIL' "$results_all" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $((SECONDS - ci_start)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
