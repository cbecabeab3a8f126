#!/usr/bin/env bash
# Release 1.5 on one lane count's routed top
#
# Usage: tests/release15.sh LANES BUILD CPUS SIGNOFF_CPUS [READY_FILE]
# Makes the counter clear in metal on release 1.4's routed top in BUILD, proves and checks the
# changed netlist and layout on CPUS, and runs sign-off on SIGNOFF_CPUS once the checks are done
# and READY_FILE exists (make signoff passes the mark of the release 1.4 top's last sign-off run,
# so that two top-level runs of one lane count never go at once). With READY_FILE "-" the sign-off
# starts right after the change, beside the checks, on cores that they don't share. SIGNOFF_RECORD=1 and
# SIGNOFF_RELEASE=1 act as in tests/signoff.sh. Each step runs even when an earlier one failed,
# unless it needs that step's result. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: tests/release15.sh LANES BUILD CPUS SIGNOFF_CPUS [READY_FILE]"
  echo "0 passed, 1 failed"
  exit 1
fi
lanes=$1 build=$2 cpus=$3 signoff_cpus=$4 ready=${5:-}
suffix=$([ "$lanes" = 1 ] && echo _1l)
pins=doc/pins$suffix.txt
placement=flow/top_pins$suffix.txt
r15=$build/demap_r15
cases=$r15/src/tests/cases$([ "$lanes" = 1 ] && echo /lanes1)
jobs=$(taskset -c "$signoff_cpus" nproc)
options=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && options+=(--record)
export BUILD=$build LANES=$lanes SIM4_CPUS=$cpus EQUIVALENCE_CPUS=$cpus
run_make=(make BUILD="$build" LANES="$lanes" CPUS="$cpus")
log_dir=$build/signoff/logs
results=$log_dir/results-r15.txt
mkdir -p "$log_dir"
: > "$results"

# Run one step and note its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "release15: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "release15: $name passed in $((SECONDS - start)) s"
    echo "PASS $name" >> "$results"
    return 0
  fi
  echo "release15: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log" | sed "s/^/  $name: /"
  echo "FAIL $name" >> "$results"
  return 1
}

# Show the lines of a step's log that carry its result
show() {
  grep -h -E "$2" "$log_dir/$1.log" | sed "s/^/  $1: /" || true
}

finish() {
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# The change on a copy of the routed top, with the patched sources and their synthesis
step metal-start-demap$suffix "${run_make[@]}" demap-metal-start || finish
step flow-r15$suffix "${run_make[@]}" release15-sources release15-cases demap-release15-synth demap-release15 || finish
show flow-r15$suffix '(uses|longest|violations|faults|llr_ready|nets on|final)'

# Sign-off, then the spare activity in its workload
run_signoff() {
  step signoff-r15$suffix taskset -c "$signoff_cpus" signoff run "signoff/demap${suffix}_r15.toml" -j "$jobs" \
    "${options[@]}" --out "$build/signoff/demap$suffix-r15"
  show signoff-r15$suffix '^(PASS|FAIL|ERROR|SIGNOFF|figures)'
  step spare-activity-r15$suffix python3 tests/spare_activity.py "$build/signoff/demap$suffix-r15" \
    --used "$r15/used_spares.txt" --netlist "$r15/final.v"
  if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    step release-r15$suffix taskset -c "$signoff_cpus" signoff run "signoff/demap${suffix}_r15.toml" -j "$jobs" \
      --release --out "$build/signoff/demap$suffix-r15-release"
    show release-r15$suffix '^(FAIL|ERROR|SIGNOFF)'
  fi
}

# Own checks of the change
run_checks() {
  # Proof and layout checks of the change
  step equivalence-r15$suffix tests/equivalence.sh demap --eco "$r15" final --budget 1800
  step floorplan-r15$suffix python3 flow/check_floorplan.py --lef "$build/antenna/abstract/antenna.lef" "$r15/final.def" \
    --used "$r15/used_spares.txt"
  show floorplan-r15$suffix '^region'
  step mask-layers-r15$suffix taskset -c "$cpus" python3 flow/mask_layers.py "$build/demap/final.gds" "$r15/final.gds" \
    --layers "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/KLayout/asap7.lyp" --threads 2
  show mask-layers-r15$suffix '^(changed|PASS|FAIL)'
  step pin-file-r15$suffix python3 flow/pin_file.py "$r15/final.def" --pin-file "$pins" --placement "$placement"
  step slvt-r15$suffix python3 flow/cell_report.py "$r15/final.v" --slvt-max 32

  # Bench of the patched sources, and the changed netlist in simulation
  step bench-r15$suffix "${run_make[@]}" release15-bench
  step scan-shift-r15$suffix python3 tests/scan_shift.py demap --netlist "$r15/final.v" --build "$build/checks/scan_demap_r15" \
    --cpus "$cpus"
  step reset-4state-r15$suffix python3 tests/reset_4state.py --top-netlist "$r15/final.v" --netlist "$build/antenna/final.v" \
    --build "$build/checks/reset_4state_r15"
  step gate-bench-r15$suffix python3 tests/gate_bench.py --top-netlist "$r15/final.v" --netlist "$build/antenna/final.v" \
    --sources "$r15/src" --build "$build/checks/gate_bench_r15"
  show gate-bench-r15$suffix '^(FIGURE|DELAYS|RUN)'
  step gate-clear-r15$suffix python3 tests/gate_bench.py --top-netlist "$r15/final.v" --netlist "$build/antenna/final.v" \
    --sources "$r15/src" --build "$build/checks/gate_clear_r15" \
    --run "+case=overflow +clear=saturated +cases=$cases" --run "+case=seq_error +clear=timing +cases=$cases" \
    --run "+test=reset_core +clear=core_reset" --run "+test=reset_reg +clear=reg_reset"
  show gate-clear-r15$suffix '^RUN'

  # Flat timing with the changed top, the hand-off views and the block SDC on them
  # The metal change moves the mean register clock arrival by a few fs to about 1 ps, so the
  # changed top has hand-off constraints of its own (constraints/demap*_r15_block_MODE_CORNER.sdc).
  step flat-timing-r15$suffix "${run_make[@]}" flat-timing FLAT_TOP_DIR="$r15" FLAT_DIR="$build/flat_r15"
  show flat-timing-r15$suffix '^(PASS|FAIL|[0-9]+ passed)'
  step views-r15$suffix "${run_make[@]}" views VIEWS_TOP_DIR="$r15" VIEWS_DIR="$build/views_r15" \
    BLOCK_SDC_NAME="demap${suffix}_r15_block"
  step block-sdc-r15$suffix "${run_make[@]}" block-sdc-check VIEWS_TOP_DIR="$r15" VIEWS_DIR="$build/views_r15" \
    BLOCK_SDC_DIR="$build/checks/block_sdc_r15" BLOCK_SDC_NAME="demap${suffix}_r15_block"
  show block-sdc-r15$suffix '(passed|FAIL)'
}

if [ "$ready" = - ]; then
  run_signoff &
  signoff_run=$!
  run_checks
  wait "$signoff_run"
else
  run_checks
  if [ -n "$ready" ]; then
    echo "release15: waiting for $ready"
    while [ ! -e "$ready" ]; do
      sleep 20
    done
  fi
  run_signoff
fi
finish
