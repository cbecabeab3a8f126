#!/usr/bin/env bash
# SRAM clock gating against release 1.1
#
# Usage: tests/equivalence_gating.sh antenna|demap [--budget SECONDS] [--read-unknown]
# A copy of the working tree's RTL takes tests/equivalence/sram_plain_clock.sv for every SRAM
# wrapper and is proved against release 1.1's RTL with the same functional changes: rtl/ of
# e69b9b8, the RTL part of that revision's eco/release-1.1.patch, then
# tests/equivalence/functional_changes.patch (counter clears, carried noise logs, SLOT write
# dropped at a core reset). Only the gating and the enable restructuring then differ.
# At LANES=1 both sides are read with DEMAP_LANES=1, and the reference also takes the one-lane
# store of 03aa73b (7 SRAMs in place of 13), which touches none of the patched files.
# --read-unknown proves the same copy, one way, against one whose SRAM read data is unknown after
# an edge without chip enable (tests/equivalence/sram_idle_unknown.sv).
# The work goes to CHECKS_DIR (default BUILD/checks).
set -u
cd "$(dirname "$0")/.."

release_rev=e69b9b8
release_patch=eco/release-1.1.patch
functional_patch=tests/equivalence/functional_changes.patch
one_lane_from=c1e0c2c
one_lane_to=03aa73b

level=${1:-}
shift || true
budget=900
read_unknown=
while [ $# -gt 0 ]; do
  case $1 in
    --budget) budget=$2; shift 2 ;;
    --read-unknown) read_unknown=1; shift ;;
    *) level=; break ;;
  esac
done
if [ "$level" != antenna ] && [ "$level" != demap ]; then
  echo "usage: tests/equivalence_gating.sh antenna|demap [--budget SECONDS] [--read-unknown]"
  echo "0 passed, 1 failed"
  exit 1
fi
lanes=${LANES:-2}
if [ "$lanes" != 1 ] && [ "$lanes" != 2 ]; then
  echo "LANES must be 1 or 2, not $lanes"
  echo "0 passed, 1 failed"
  exit 1
fi
defines=
[ "$lanes" = 2 ] || defines=DEMAP_LANES=$lanes
name=gating_${level}_lanes$lanes
[ -z "$read_unknown" ] || name=read_unknown_${level}_lanes$lanes
work=${CHECKS_DIR:-${BUILD:-build}/checks}/equivalence_$name
rm -rf "$work"
mkdir -p "$work"
echo "$name: lanes $lanes, work in $work"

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
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# List a folder's RTL for the level, packages first
sources() {
  local dir=$1
  echo "$dir/demap_pkg.sv"
  echo "$dir/demap_tables_pkg.sv"
  for file in "$dir"/*.sv; do
    case $(basename "$file") in
      demap_pkg.sv | demap_tables_pkg.sv) ;;
      demap.sv) [ "$level" = demap ] && echo "$file" ;;
      *) echo "$file" ;;
    esac
  done
}

# Copy the working tree's RTL with plain-clock SRAM wrappers
work=$(realpath "$work")
candidate=$work/candidate/rtl
mkdir -p "$candidate"
cp rtl/*.sv "$candidate/"
cp tests/equivalence/sram_plain_clock.sv "$candidate/sram_256x128.sv"

# Apply a patch from standard input to the reference folder, outside any repository
apply_patch() {
  (cd "$work/reference" && GIT_CEILING_DIRECTORIES=$work git apply --include='rtl/*' -)
}

# Take the reference: release 1.1, or the idle read data of the same copy
reference=$work/reference/rtl
mkdir -p "$reference"
if [ -n "$read_unknown" ]; then
  cp "$candidate"/*.sv "$reference/"
  cp tests/equivalence/sram_idle_unknown.sv "$reference/sram_256x128.sv"
  echo "reference: the same copy, SRAM read data unknown after an edge without chip enable"
else
  if ! files=$(git ls-tree --name-only "$release_rev" rtl/) || [ -z "$files" ]; then
    result 1 "no RTL at revision $release_rev"
    finish
  fi
  for file in $files; do
    git show "$release_rev:$file" > "$reference/$(basename "$file")"
  done
  if ! git show "$release_rev:$release_patch" | apply_patch; then
    result 1 "$release_patch of $release_rev does not apply"
    finish
  fi
  echo "reference: rtl/ of $release_rev with the RTL part of $release_patch"
  if ! apply_patch < "$functional_patch"; then
    result 1 "$functional_patch does not apply to release 1.1"
    finish
  fi
  echo "reference: with $functional_patch"
  if [ "$lanes" = 1 ]; then
    if ! git diff "$one_lane_from" "$one_lane_to" -- rtl/ | apply_patch; then
      result 1 "the one-lane store of $one_lane_to does not apply to the reference"
      finish
    fi
    echo "reference: with the one-lane store of $one_lane_to"
  fi
fi
mapfile -t reference_rtl < <(sources "$reference")
mapfile -t candidate_rtl < <(sources "$candidate")

# Prove
one_way=()
[ -z "$read_unknown" ] || one_way=(--one-way)
start=$SECONDS
EQUIVALENCE_DEFINES=$defines timeout $((2 * budget + 300)) tools/equivalence_gating.sh "${one_way[@]}" "$level" \
  "$work/proof" "$budget" "${reference_rtl[@]}" -- "${candidate_rtl[@]}" > "$work/equivalence.log" 2>&1
status=$?
grep -h '^equivalence: both' "$work/equivalence.log" | sed 's/^/  /'
grep -h '^result: ' "$work/equivalence.log" | cut -c9-400 | sed 's/^/  /'
result "$status" "$name ($((SECONDS - start)) s, exit $status)"
finish
