#!/usr/bin/env bash
# Equivalence of a level's netlists with the RTL
#
# Usage: tests/equivalence.sh LEVEL [--rtl-rev REV] [--budget SECONDS] [NETLIST ...]
# NETLIST is "synth", "final" or a path. Without any, the level's synth.v and final.v are checked.
# With --rtl-rev the RTL, the SDC and the synthesis script are taken from that git revision, else from the working tree.
# With --eco DIR the level's netlists and patched RTL are an ECO's: DIR/synth.v, DIR/final.v and DIR/src/rtl.
# The top is proved with hints: the stages of its synthesis, made again by tools/equivalence.sh --stages from
# the same inputs and kept only if that run gives the top's synth.v again. Without them its proof finds no answer.
# A proof without an answer (the checker's exit 2, also at the budget) fails like a difference.
# BUILD (default build) holds the level's netlists, and LANES (default 2) is the lane count that the
# reference and the top's stages are built for. LANES=1 needs a build folder of its own, such as
# build/lanes1. GRADE=1g2 proves the 1.2 GHz grade at two lanes, with the define DEMAP_1G2 and its
# own SDC, in build/grade1g2 unless BUILD names another folder of its own. The work goes to
# CHECKS_DIR (default BUILD/checks).
set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
rtl_rev=
eco=
budget=1800
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-rev) rtl_rev=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --eco) eco=${2%/}; shift 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done
if [ "$level" != antenna ] && [ "$level" != demap ]; then
  echo "usage: tests/equivalence.sh antenna|demap [--rtl-rev REV] [--budget SECONDS] [synth|final|PATH ...]"
  echo "0 passed, 1 failed"
  exit 1
fi
[ ${#netlists[@]} -gt 0 ] || netlists=(synth final)

# Build folder, lane count and speed grade
lanes=${LANES:-2}
grade=${GRADE:-}
if [ "$lanes" != 1 ] && [ "$lanes" != 2 ]; then
  echo "LANES must be 1 or 2, not $lanes"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -n "$grade" ] && { [ "$grade" != 1g2 ] || [ "$lanes" != 2 ]; }; then
  echo "GRADE is empty or 1g2, and 1g2 is built at two lanes only (GRADE=$grade, LANES=$lanes)"
  echo "0 passed, 1 failed"
  exit 1
fi
build_root=${BUILD:-build${grade:+/grade$grade}}
if [ "$lanes" != 2 ] && [ "$(realpath -m "$build_root")" = "$(realpath -m build)" ]; then
  echo "LANES=$lanes needs a build folder of its own, such as BUILD=build/lanes$lanes"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -n "$grade" ]; then
  case $(realpath -m "$build_root") in
    "$(realpath -m build)" | "$(realpath -m build/lanes1)")
      echo "GRADE=$grade needs a build folder of its own, such as BUILD=build/grade$grade"
      echo "0 passed, 1 failed"
      exit 1
      ;;
  esac
fi
defines=
[ "$lanes" = 2 ] || defines=DEMAP_LANES=$lanes
[ -z "$grade" ] || defines=DEMAP_1G2
sdc_name=$level${grade:+_$grade}.sdc
checks=${CHECKS_DIR:-$build_root/checks}
level_dir=$build_root/$level
build=$checks/equivalence_$level
if [ -n "$eco" ]; then
  level_dir=$eco
  build=$checks/equivalence_$(basename "$eco")
fi
mkdir -p "$build"
echo "lanes: $lanes${grade:+, grade $grade}, netlists from $level_dir, work in $build"

passed=0
failed=0
result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

# Collect the RTL, packages first
rtl_dir=rtl
[ -z "$eco" ] || rtl_dir=$eco/src/rtl
if [ -n "$rtl_rev" ]; then
  rtl_dir=$build/rtl_$rtl_rev
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  if ! files=$(git ls-tree --name-only "$rtl_rev" rtl/); then
    result 1 "RTL of revision $rtl_rev"
    echo "$passed passed, $failed failed"
    exit 1
  fi
  for file in $files; do
    git show "$rtl_rev:$file" > "$rtl_dir/$(basename "$file")"
  done
  git show "$rtl_rev:constraints/$sdc_name" > "$rtl_dir/$sdc_name"
  git show "$rtl_rev:tools/synth.tcl" > "$rtl_dir/synth.tcl"
  echo "RTL taken from revision $rtl_rev"
fi
rtl=("$rtl_dir/demap_pkg.sv" "$rtl_dir/demap_tables_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case $(basename "$file") in
    demap_pkg.sv | demap_tables_pkg.sv) ;;
    demap.sv) [ "$level" = demap ] && rtl+=("$file") ;;
    *) rtl+=("$file") ;;
  esac
done

# Stages of the top's synthesis as hints, as the flow's synthesis runs it (flow/flow.mk, tools/tools.mk)
hints=
if [ "$level" = demap ]; then
  sdc=constraints/$sdc_name
  synth_tcl=tools/synth.tcl
  if [ -n "$rtl_rev" ]; then
    sdc=$rtl_dir/$sdc_name
    synth_tcl=$rtl_dir/synth.tcl
  fi
  start=$SECONDS
  if [ -f "$level_dir/synth.v" ] && EQUIVALENCE_DEFINES=$defines tools/equivalence.sh --stages "$level" "$build/stages" "$level_dir/synth.v" \
      "$synth_tcl" "$sdc" antenna "" "0.04 0.2 0.6 2" "${rtl[@]}" > "$build/stages.log" 2>&1; then
    hints=$build/stages/st
  fi
  echo "$level hints ($((SECONDS - start)) s): $(tail -n 1 "$build/stages.log" 2>/dev/null)"
fi

# Check each netlist
for netlist in "${netlists[@]}"; do
  scan=stitched
  case $netlist in
    synth) path=$level_dir/synth.v; scan=none ;;
    final) path=$level_dir/final.v ;;
    *) path=$netlist; grep -q 'SDFH' "$path" 2>/dev/null || scan=none ;;
  esac
  name=$(basename "$path" .v)
  if [ ! -f "$path" ]; then
    result 1 "$level $name: no netlist at $path"
    continue
  fi

  # Tell where synthesis read other RTL than the one compared
  stamp=$level_dir/synth.sum
  if [ "$path" = "$level_dir/synth.v" ] && [ -f "$stamp" ]; then
    changed=$(grep ' [^ ]*rtl/' "$stamp" | while read -r sum file; do
      [ "$(sha256sum < "$rtl_dir/$(basename "$file")" 2>/dev/null | cut -d' ' -f1)" = "$sum" ] || echo "$(basename "$file")"
    done | tr '\n' ' ')
    [ -z "$changed" ] || echo "note: $stamp lists other versions of: $changed"
  fi

  # Copy the netlist, since the flow may rewrite it during the check
  work=$build/$name
  mkdir -p "$work"
  cp "$path" "$work/netlist.v"
  echo "$level $name: $path, scan $scan, budget $budget s"
  start=$SECONDS
  EQUIVALENCE_HINTS=$hints EQUIVALENCE_DEFINES=$defines timeout $((budget + 120)) tools/equivalence.sh "$level" "$work/netlist.v" "$work/proof" "$budget" "$scan" "${rtl[@]}" \
    > "$work/equivalence.log" 2>&1
  status=$?
  verdict=$(grep -h '^result: ' "$work/equivalence.log" | tail -n 1 | cut -c9-200)
  [ -n "$verdict" ] || verdict=$(tail -n 3 "$work/equivalence.log" | tr '\n' ' ' | cut -c1-160)
  result "$status" "$level $name ($((SECONDS - start)) s, exit $status): $verdict"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
