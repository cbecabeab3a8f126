#!/usr/bin/env bash
# Sign-off of the two-lane block, the one-lane derivative and the 1.2 GHz grade
#
# Builds each product's levels to GDS, runs the sign-off command at each and then the project's
# own checks on the same layouts. SIGNOFF_PRODUCTS picks the products (default "block lanes1
# grade1g2"), which run side by side on cores of their own. SIGNOFF_RECORD=1 has the sign-off runs
# write their figures to runs/signoff.csv, and SIGNOFF_RELEASE=1 adds a release run of every level
# on the same layouts, since a release run can't record. Each level's layout is also the start of a
# metal-only trial change, which sign-off's frozen check compares with it. Each step runs even when
# an earlier one failed, unless it needs that step's result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

options=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  options+=(--record)
fi
release=${SIGNOFF_RELEASE:-0}
products=${SIGNOFF_PRODUCTS:-block lanes1 grade1g2}
for product in $products; do
  case $product in
    block | lanes1 | grade1g2) ;;
    *)
      echo "signoff: unknown product $product, not one of block, lanes1 and grade1g2"
      echo "0 passed, 1 failed"
      exit 1
      ;;
  esac
done
mkdir -p build/signoff

# Whether a product is to be signed off
selected() {
  [[ " $products " == *" $1 "* ]]
}

# A two-lane top takes about 23 GB in sign-off and the machine has 47 GB, so the block's and the
# grade's top-level runs take turns under this lock. The one-lane top's (about 10 GB) goes beside
# either, so at most two top-level runs go at once.
top_lock=build/signoff/top-signoff.lock

# Run one step of a chain and note its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
    echo "PASS $name" >> "$results"
    return 0
  fi
  echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed "s/^/  $name: /"
  echo "FAIL $name" >> "$results"
  return 1
}

# Show the lines of a step's log that carry its result
show() {
  grep -h -E "$2" "$log_dir/$1.log" | sed "s/^/  $1: /" || true
}

# One product's levels, sign-off and own checks
# Arguments: lane count, speed grade (empty or 1g2), build folder, level suffix, flow cores, sign-off cores
chain() {
  local lanes=$1 grade=$2 build=$3 suffix=$4 cpus=$5 signoff_cpus=$6
  local jobs
  jobs=$(taskset -c "$signoff_cpus" nproc)
  local lane_suffix=
  [ "$lanes" = 1 ] && lane_suffix=_1l
  local pins=doc/pins$lane_suffix.txt placement=flow/top_pins$lane_suffix.txt
  export BUILD=$build LANES=$lanes GRADE=$grade SIM4_CPUS=$cpus EQUIVALENCE_CPUS=$cpus
  log_dir=$build/signoff/logs
  results=$log_dir/results.txt
  mkdir -p "$log_dir"
  : > "$results"

  # Partition to GDS and its views, then its sign-off beside the top's flow
  if step flow-antenna$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$cpus" \
      antenna-finish antenna-abstract; then
    step floorplan-antenna$suffix python3 flow/check_floorplan.py "$build/antenna/6_place.def" \
      --chains "$build/antenna/scan_chains.txt" --routed "$build/antenna/9_route.def"
    (
      step signoff-antenna$suffix taskset -c "$signoff_cpus" signoff run signoff/antenna$suffix.toml -j "$jobs" \
        "${options[@]}" --out "$build/signoff/antenna$suffix"
      show signoff-antenna$suffix '^(PASS|FAIL|SIGNOFF|figures)'
      step sram-clocking-antenna$suffix python3 tests/sram_clocking.py signoff/antenna$suffix.toml "$build/signoff/antenna$suffix"
      step spare-activity-antenna$suffix python3 tests/spare_activity.py "$build/signoff/antenna$suffix"
      step metal-trial-antenna$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$signoff_cpus" \
        antenna-metal-start antenna-metal-trial
      step frozen-antenna$suffix taskset -c "$signoff_cpus" signoff run signoff/antenna${suffix}_metal.toml --only frozen \
        -D build="$build/metal_trial" -D start="$build" --out "$build/signoff/antenna$suffix-metal"
      show frozen-antenna$suffix '^(PASS|FAIL|ERROR)'
      if [ "$release" = 1 ]; then
        step release-antenna$suffix taskset -c "$signoff_cpus" signoff run signoff/antenna$suffix.toml -j "$jobs" \
          --release --out "$build/signoff/antenna$suffix-release"
        show release-antenna$suffix '^(FAIL|SIGNOFF)'
      fi
    ) &
    local partition_signoff=$!
    step scan-shift-antenna$suffix python3 tests/scan_shift.py antenna --cpus "$cpus"
    step equivalence-antenna$suffix tests/equivalence.sh antenna synth final

    # Top to GDS, and its sign-off, after the partition's, beside the own checks
    if step flow-demap$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$cpus" demap-finish; then
      step floorplan-demap$suffix python3 flow/check_floorplan.py --lef "$build/antenna/abstract/antenna.lef" \
        "$build/demap/6_place.def" --chains "$build/demap/scan_chains.txt" --routed "$build/demap/9_eco.def"
      wait "$partition_signoff"
      (
        # Take the two-lane tops' lock
        if [ "$lanes" = 2 ]; then
          echo "signoff: demap$suffix waiting for the two-lane tops' sign-off lock"
          flock 9
          echo "signoff: demap$suffix took the sign-off lock"
        fi
        step signoff-demap$suffix taskset -c "$signoff_cpus" \
          signoff run signoff/demap$suffix.toml -j "$jobs" "${options[@]}" --out "$build/signoff/demap$suffix"
        show signoff-demap$suffix '^(PASS|FAIL|SIGNOFF|figures)'
        step drop-sum$suffix python3 tests/drop_sum.py "$build/signoff/antenna$suffix/report.json" \
          "$build/signoff/demap$suffix/report.json"
        show drop-sum$suffix '^(PASS|FAIL)'
        step sram-clocking-demap$suffix python3 tests/sram_clocking.py signoff/demap$suffix.toml "$build/signoff/demap$suffix"
        step spare-activity-demap$suffix python3 tests/spare_activity.py "$build/signoff/demap$suffix"
        step metal-trial-demap$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$signoff_cpus" \
          demap-metal-start demap-metal-trial
        step frozen-demap$suffix taskset -c "$signoff_cpus" signoff run signoff/demap${suffix}_metal.toml --only frozen \
          -D build="$build/metal_trial" -D start="$build" --out "$build/signoff/demap$suffix-metal"
        show frozen-demap$suffix '^(PASS|FAIL|ERROR)'
        if [ "$release" = 1 ]; then
          step release-demap$suffix taskset -c "$signoff_cpus" \
            signoff run signoff/demap$suffix.toml -j "$jobs" --release --out "$build/signoff/demap$suffix-release"
          show release-demap$suffix '^(FAIL|SIGNOFF)'
        fi
        if [ "$lanes" = 2 ]; then
          echo "signoff: demap$suffix gave the sign-off lock back"
        fi
      ) 9> "$top_lock" &
      local top_signoff=$!
      step scan-shift-demap$suffix python3 tests/scan_shift.py demap --cpus "$cpus"
      step equivalence-demap$suffix tests/equivalence.sh demap final --budget 900

      # Four-state reset on the RTL, with the partition's netlist, and on both final netlists
      step reset-4state-rtl$suffix python3 tests/reset_4state.py
      step reset-4state-partition$suffix python3 tests/reset_4state.py --netlist "$build/antenna/final.v"
      step reset-4state-final$suffix python3 tests/reset_4state.py --top-netlist "$build/demap/final.v" \
        --netlist "$build/antenna/final.v"

      # Workload and back-pressure runs on both final netlists
      step gate-bench$suffix python3 tests/gate_bench.py --top-netlist "$build/demap/final.v" --netlist "$build/antenna/final.v"
      show gate-bench$suffix '^(FIGURE|DELAYS|RUN)'

      # Flat timing and the pin file of these layouts
      step flat-timing$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$cpus" flat-timing
      show flat-timing$suffix '^(PASS|FAIL|[0-9]+ passed)'
      step pin-file$suffix python3 flow/pin_file.py "$build/demap/final.def" --pin-file "$pins" --placement "$placement"

      # The hand-off constraints against the project's own, on the routed top
      step block-sdc$suffix make BUILD="$build" LANES="$lanes" GRADE="$grade" CPUS="$cpus" block-sdc-check
      show block-sdc$suffix '(passed|FAIL)'
      wait "$top_signoff"
    else
      wait "$partition_signoff"
    fi
  fi

  # SLVT share of each level's final netlist
  step slvt-antenna$suffix python3 flow/cell_report.py "$build/antenna/final.v" --slvt-max 32
  step slvt-demap$suffix python3 flow/cell_report.py "$build/demap/final.v" --slvt-max 32

  # Slack, router violations and bumps against the open list
  step flow-slack$suffix python3 tests/check_flow.py "$build" signoff/pending
  show flow-slack$suffix '.'
}

# RTL proofs and read timing of the SRAM clock gating of the 1.05 GHz products, beside the flows
(
  export GRADE=
  log_dir=build/signoff/logs
  results=$log_dir/results-gating.txt
  mkdir -p "$log_dir"
  : > "$results"
  if selected block; then
    step equivalence-gating make equivalence-gating EQUIVALENCE_CPUS=14 EQUIVALENCE_THREADS=1
  fi
  if selected lanes1; then
    step equivalence-gating-1l make equivalence-gating LANES=1 EQUIVALENCE_CPUS=14 EQUIVALENCE_THREADS=1
  fi
  if selected block; then
    step read-timing taskset -c 14 make read-timing
  fi
  if selected lanes1; then
    step read-timing-1l taskset -c 14 make read-timing LANES=1 BUILD=build/lanes1
  fi
) &
chains=($!)

# Products on cores of their own: five for each two-lane product, whose flow and own checks take
# the first four, and four for the smaller one-lane derivative, which leaves core 14 to the gating
# proofs. A product signed off alone takes eight cores for its flow and twelve for sign-off.
result_files=(build/signoff/logs/results-gating.txt)
count=$(echo $products | wc -w)
if selected block; then
  if [ "$count" = 1 ]; then (chain 2 "" build "" 0-7 0-11) & else (chain 2 "" build "" 0-3 0-4) & fi
  chains+=($!)
  result_files+=(build/signoff/logs/results.txt)
fi
if selected grade1g2; then
  if [ "$count" = 1 ]; then (chain 2 1g2 build/grade1g2 _1g2 0-7 0-11) & else (chain 2 1g2 build/grade1g2 _1g2 5-8 5-9) & fi
  chains+=($!)
  result_files+=(build/grade1g2/signoff/logs/results.txt)
fi
if selected lanes1; then
  if [ "$count" = 1 ]; then (chain 1 "" build/lanes1 _1l 0-7 0-11) & else (chain 1 "" build/lanes1 _1l 10-13 10-13) & fi
  chains+=($!)
  result_files+=(build/lanes1/signoff/logs/results.txt)
fi
wait "${chains[@]}"

cat "${result_files[@]}" > build/signoff/results.txt
passed=$(grep -c '^PASS' build/signoff/results.txt)
failed=$(grep -c '^FAIL' build/signoff/results.txt)
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: $(grep '^FAIL' build/signoff/results.txt | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
