#!/usr/bin/env bash
# Equivalence of two RTL versions by eqcheck
#
# Usage: tools/equivalence_gating.sh [--one-way] TOP WORK_DIR BUDGET_S REFERENCE_RTL... -- CANDIDATE_RTL...
# Each side is written twice by gatesyn: as a reference in word-level cells, and as generic gates
# from the "blast" stage of synthesis, which no cell mapping has touched. eqcheck then proves the
# candidate's gates against the reference's words and, unless --one-way, the reference's gates
# against the candidate's words, so that each side stands for the other.
# EQUIVALENCE_CPUS (default 12-14), EQUIVALENCE_THREADS (default 3) and EQUIVALENCE_DEFINES
# (NAME=VALUE ...) as for tools/equivalence.sh.
# The exit code is 0 only if every direction is proved, else 1 for a difference, 2 for no answer
# and 3 to 5 for a refused or failed run.
set -u
threads=${EQUIVALENCE_THREADS:-3}
pinned="taskset -c ${EQUIVALENCE_CPUS:-12-14}"
defines=${EQUIVALENCE_DEFINES:-}

one_way=
if [ "${1:-}" = --one-way ]; then
  one_way=1
  shift
fi
top=$1
work=$2
budget=$3
shift 3
reference_rtl=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  reference_rtl+=("$1")
  shift
done
shift
candidate_rtl=("$@")
if [ ${#reference_rtl[@]} -eq 0 ] || [ ${#candidate_rtl[@]} -eq 0 ]; then
  echo "usage: tools/equivalence_gating.sh [--one-way] TOP WORK_DIR BUDGET_S REFERENCE_RTL... -- CANDIDATE_RTL..."
  exit 5
fi
platform=$FLOW_HOME/platforms/asap7

# Take the real path, since eqcheck refuses a path through a link
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work"/*.log "$work"/*.json "$work"/*.yaml

# Libraries as synthesis reads them, the SRAM last
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz)
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
define_args=()
for define in $defines; do
  define_args+=(-D "$define")
done
boxes=()
box_args=()
if [ "$top" = demap ]; then
  boxes=(antenna)
  box_args=(--blackbox antenna)
fi

# Script that stops synthesis after bit blasting and writes the generic gates
cat > "$work/gates.tcl" <<'EOF'
set_thread_count $::env(GATES_THREADS)
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
set_register_policy keep
set_keep_registers
foreach box $::env(GATES_BLACKBOX) {
  read_rtl -blackbox $box
}
set defines {}
foreach define $::env(GATES_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(GATES_TOP) {*}$defines {*}$::env(GATES_RTL)
synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
EOF

# Write one side as words and as gates
write_side() {
  local side=$1
  shift
  echo "equivalence: $side of $top${defines:+ with $defines}"
  if ! $pinned gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${define_args[@]}" \
      --threads "$threads" --findings "$work/in/$side.findings" -o "$work/in/$side.v" "$@" > "$work/$side.ref.log" 2>&1; then
    tail -20 "$work/$side.ref.log"
    return 5
  fi
  grep -v -E '^ *$|^#|^(wire|module|file|box|memory) ' "$work/in/$side.findings" | sed "s/^/  $side finding: /" | head -20
  if ! GATES_THREADS=$threads GATES_LIBS="${libs[*]}" GATES_BLACKBOX="${boxes[*]}" GATES_DEFINES="$defines" \
      GATES_TOP=$top GATES_RTL="$*" GATES_OUT=$work/in/$side.gates.v \
      $pinned gatesyn "$work/gates.tcl" > "$work/$side.gates.log" 2>&1 || [ ! -s "$work/in/$side.gates.v" ]; then
    tail -20 "$work/$side.gates.log"
    return 5
  fi
}
write_side reference "${reference_rtl[@]}" || exit 5
write_side candidate "${candidate_rtl[@]}" || exit 5
if cmp -s "$work/in/reference.v" "$work/in/candidate.v"; then
  echo "equivalence: both sides give the same reference text"
fi

# Prove the gates of one side against the words of the other
prove() {
  local name=$1 golden=$2 gates=$3
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/$gates.gates.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "fine_cells: both"
    if [ "$top" = demap ]; then
      echo "clock: [clk_core, clk_reg]"
      echo "control_rule: off"
    else
      echo "clock: [clk_core]"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: $name.json"
    echo "log_file: $name.eqcheck.log"
  } > "$work/$name.yaml"
  echo "equivalence: $name, gates of the $gates against the $golden, at most $budget s"
  (cd "$work" && $pinned eqcheck --config "$name.yaml" > "$name.log" 2>&1)
  local status=$?
  tail -n 6 "$work/$name.log" | sed "s/^/  $name: /"
  echo "result: $name: $(grep -h -o 'Verdict: .*' "$work/$name.log" | tail -n 1)"
  return $status
}

prove forward reference candidate
forward=$?
backward=0
if [ -z "$one_way" ]; then
  prove backward candidate reference
  backward=$?
fi

# Report the worse of the two exit codes, a difference before no answer
for status in 1 2 5 4 3; do
  if [ "$forward" -eq "$status" ] || [ "$backward" -eq "$status" ]; then
    exit "$status"
  fi
done
[ "$forward" -eq 0 ] && [ "$backward" -eq 0 ] || exit 5
exit 0
