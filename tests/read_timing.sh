#!/usr/bin/env bash
# SRAM read timing behind the clock gates
#
# Usage: tests/read_timing.sh [PATCH]
# Applies PATCH (default tests/read_timing/read_after_enable.patch) to a copy of rtl/ and tb/ and
# runs every bench run in both simulators at the lane count in LANES (default 2). The patch adds
# assertions that each SRAM's read data is taken only after an edge at which its chip enable was
# high. They look one edge back, so they are kept out of rtl/: sign-off's gate-level runs start the
# RTL parts from random register values, and a look back there fires before the reset has come
# through. Work goes to CHECKS_DIR (default BUILD/checks, BUILD default build).
set -u
cd "$(dirname "$0")/.."

patch_file=${1:-tests/read_timing/read_after_enable.patch}
lanes=${LANES:-2}
work=${CHECKS_DIR:-${BUILD:-build}/checks}/read_timing_lanes$lanes
rm -rf "$work"
mkdir -p "$work/src"
echo "read timing: lanes $lanes, patch $patch_file, work in $work"

# Copy the sources and add the assertions
cp -r rtl tb "$work/src/"
if ! patch -d "$work/src" -p1 --quiet < "$patch_file"; then
  echo "FAIL  the patch does not apply to rtl/"
  echo "0 passed, 1 failed"
  exit 1
fi
count=$(grep -c "read_after_enable: assert property" "$work/src/rtl/estimate_store.sv" "$work/src/rtl/llr_buffer.sv" \
  | awk -F: '{ total += $2 } END { print total }')
echo "assertions added: $count"

# Run the bench on the copy
LANES=$lanes BENCH_SOURCES="$work/src" BENCH_BUILD="$work/bench" tests/run_bench.sh both | tee "$work/bench.log"
status=${PIPESTATUS[0]}
if [ "$count" -ne 2 ] || [ "$status" -ne 0 ] || ! tail -n 1 "$work/bench.log" | grep -q ' 0 failed$'; then
  echo "FAIL  read timing at $lanes lanes"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS  read timing at $lanes lanes"
echo "1 passed, 0 failed"
