#!/bin/bash
# Flat timing of both routed levels

set -u
platform=${PLATFORM_DIR:?}
out=${FLAT_DIR:-build/flat}
sdc=${FLAT_SDC:-constraints/demap.sdc}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss ff}
cpus=${CPUS:-0-3}
threads=${THREADS:-4}
partition_netlist=${PARTITION_NETLIST:-build/antenna/final.v}
partition_def=${PARTITION_DEF:-build/antenna/final.def}
partition_lef=${PARTITION_LEF:-build/antenna/abstract/antenna.lef}
top_netlist=${TOP_NETLIST:-build/demap/final.v}
top_def=${TOP_DEF:-build/demap/final.def}
script=$PWD/flow/flat_timing.tcl
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/flat_timing.txt
passed=0
failed=0

fail() {
  echo "FAIL $1"
  echo "FAIL $1" >> "$summary"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed" | tee -a "$summary"
  [ "$failed" -eq 0 ]
  exit
}

{
  echo "Flat timing of demap with four antenna copies"
  echo "constraints $sdc"
  for input in "$top_netlist" "$top_def" "$partition_netlist" "$partition_def"; do
    [ -f "$input" ] && echo "$(sha256sum "$input" | cut -c1-12)  $input"
  done
  echo
} > "$summary"

# Check the inputs
for input in "$sdc" "$top_netlist" "$top_def" "$partition_netlist" "$partition_def" "$partition_lef"; do
  [ -s "$input" ] || fail "missing input $input"
done
[ "$failed" -eq 0 ] || finish

# Extract each level whose DEF is newer than its parasitics
extract() {
  local level=$1 def=$2 lefs=$3
  local spef=$out/$level.spef
  if [ -s "$spef" ] && [ "$spef" -nt "$def" ]; then
    echo "parasitics: $level, kept"
    return 0
  fi
  echo "parasitics: $level from $def"
  local start=$SECONDS
  FLAT_STEP=extract PLATFORM_DIR=$platform FLAT_DEF=$def FLAT_LEFS="$lefs" FLAT_SPEF=$spef.new \
    taskset -c "$cpus" ${OPENROAD:-openroad} -threads "$threads" -exit -no_init "$script" \
    > "$out/extract_$level.log" 2>&1 && mv "$spef.new" "$spef" \
    || { tail -20 "$out/extract_$level.log"; rm -f "$spef.new"; return 1; }
  echo "  $(grep -h RCX-0045 "$out/extract_$level.log" | sed 's/.*\] //'), $((SECONDS - start)) s"
}
extract antenna "$partition_def" "" || fail "extraction of antenna"
extract demap "$top_def" "$(realpath "$partition_lef")" || fail "extraction of demap"
[ "$failed" -eq 0 ] || finish

# Time each mode and corner in a session of its own
printf "%-12s %6s %10s %10s %-6s %-6s\n" bus width setup hold corner mode >> "$summary"
for mode in $modes; do
  for corner in $corners; do
    session=$out/$mode/$corner
    mkdir -p "$session"
    rm -f "$session/slack.txt"
    echo "timing: $mode, $corner"
    start=$SECONDS
    SIGNOFF_MODE=$mode FLAT_STEP=time FLAT_CORNER=$corner FLAT_OUT=$session FLAT_SDC=$(realpath "$sdc") \
      PLATFORM_DIR=$platform FLAT_TOP_NETLIST=$(realpath "$top_netlist") FLAT_PARTITION_NETLIST=$(realpath "$partition_netlist") \
      FLAT_TOP_SPEF=$out/demap.spef FLAT_PARTITION_SPEF=$out/antenna.spef \
      taskset -c "$cpus" ${LAYPNR:-laypnr} -threads "$threads" -exit "$script" > "$session/timing.log" 2>&1
    status=$?
    grep -h "^flat: " "$session/timing.log" | sed 's/^flat: /  /'
    echo "  $((SECONDS - start)) s"
    if [ "$status" -ne 0 ] || [ ! -s "$session/slack.txt" ]; then
      tail -20 "$session/timing.log"
      fail "$mode $corner: the timing session stopped"
      continue
    fi

    # Fail a row with negative or missing slack
    while read -r bus width setup hold; do
      printf "%-12s %6s %10s %10s %-6s %-6s\n" "$bus" "$width" "$setup" "$hold" "$corner" "$mode" >> "$summary"
      if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s != "none" && h != "none" && s + 0 >= 0 && h + 0 >= 0) }'; then
        passed=$((passed + 1))
      else
        fail "$bus $mode $corner: setup $setup, hold $hold"
      fi
    done < "$session/slack.txt"
  done
done
finish
