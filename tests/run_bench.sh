#!/usr/bin/env bash
# Build and run the top-level testbench in two simulators
#
# Usage: tests/run_bench.sh [verilator|4state|both] [run ...]
# The four-state simulator is called through tools/sim4.sh.
# A run is a plusargs string such as "+case=workload"; with none, every run is taken.
# LANES (default 2) sets the lane count through the define DEMAP_LANES; other than 2 it builds
# in build/tb-lanes<N> and the cases come from tests/cases/lanes<N>. GRADE=1g2 builds the 1.2 GHz
# grade (define DEMAP_1G2) in build/tb-grade1g2 and runs it on the two-lane cases with the period
# of its design file, 0.8325 ns: the bench toggles the clock every half period rounded to the
# picosecond, so this runs at 832 ps, where 0.833 would run at 834 ps, slower than the grade.
# BENCH_BUILD overrides the folder.
# BENCH_SOURCES names another folder that holds rtl/ and tb/; the cases still come from tests/cases
# unless BENCH_CASES names the folder that holds the case folders, which the bench takes as +cases.

set -u
cd "$(dirname "$0")/.."

sims=${1:-both}
shift || true
period_ns=0.952
lanes=${LANES:-2}
grade=${GRADE:-}
if [ -n "$grade" ]; then
  if [ "$grade" != 1g2 ] || [ "$lanes" != 2 ]; then
    echo "GRADE is 1g2, at two lanes" >&2
    exit 2
  fi
  period_ns=0.8325
  build=${BENCH_BUILD:-build/tb-grade$grade}
elif [ "$lanes" = 2 ]; then
  build=${BENCH_BUILD:-build/tb}
else
  build=${BENCH_BUILD:-build/tb-lanes$lanes}
fi
src=${BENCH_SOURCES:+${BENCH_SOURCES%/}/}
cases=${BENCH_CASES:++cases=${BENCH_CASES%/}}
mkdir -p "$build/logs"
echo "lanes: $lanes, grade: ${grade:-1.05 GHz}, clk_core: $period_ns ns, build: $build"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(
    "+case=workload"
    "+case=gaps"
    "+case=overflow +clear=saturated"
    "+case=config_change"
    "+case=slot_wrap"
    "+case=pilot_some"
    "+case=seq_error +clear=timing"
    "+case=core_reset"
    "+case=reg_reset"
    "+test=reset_core +clear=core_reset"
    "+test=reset_reg +clear=reg_reset"
    "+test=reset_both"
  )
  # The sign-off bench takes twelve runs at most, so these run here only
  if [ "$lanes" = 2 ]; then
    runs+=("+case=noise_commit")
  fi
  # reset_slot at four more distances of the core reset from the SLOT write's acknowledge, across
  # a clk_core period and up to 11 ns
  runs+=("+case=noise_cut" "+test=reset_slot" "+test=reset_slot +reset_after_ack_ps=350"
    "+test=reset_slot +reset_after_ack_ps=700" "+test=reset_slot +reset_after_ack_ps=5000"
    "+test=reset_slot +reset_after_ack_ps=11000")
fi

# List the sources, packages first
{
  [ "$lanes" = 2 ] || echo "+define+DEMAP_LANES=$lanes"
  [ -z "$grade" ] || echo "+define+DEMAP_1G2"
  echo "${src}rtl/demap_pkg.sv"
  echo "${src}rtl/demap_tables_pkg.sv"
  ls "$src"rtl/*.sv | grep -v -x -F -e "${src}rtl/demap_pkg.sv" -e "${src}rtl/demap_tables_pkg.sv"
  echo "${src}tb/models/fakeram_256x128.sv"
  echo "${src}tb/models/ICGx1_ASAP7_75t_R.sv"
  echo "${src}tb/demap_tb.sv"
} > "$build/files.f"

passed=0
failed=0

# Judge a log by its last bench line
check_log() {
  local name=$1 log=$2 seconds=$3 status=$4
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS  $name (${seconds}s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (${seconds}s, exit $status): $(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^Error' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
}

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g'
}

if [ "$sims" = verilator ] || [ "$sims" = both ]; then
  echo "verilator: building"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module demap_tb -Mdir "$build/verilator" -o demap_tb \
      -f "$build/files.f" > "$build/logs/verilator_build.log" 2>&1; then
    echo "FAIL  verilator build, see $build/logs/verilator_build.log"
    failed=$((failed + ${#runs[@]}))
  else
    total_start=$(date +%s.%N)
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log="$build/logs/verilator_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      "$build/verilator/demap_tb" $run $cases +period_ns=$period_ns > "$log" 2>&1
      status=$?
      seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
      check_log "verilator $name" "$log" "$seconds" "$status"
    done
    echo "verilator: all runs took $(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')s"
  fi
fi

if [ "$sims" = 4state ] || [ "$sims" = both ]; then
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    log="$build/logs/4state_$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    tools/sim4.sh "$build/files.f" "$build" $run $cases +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    check_log "4state $name" "$log" "$seconds" "$status"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
