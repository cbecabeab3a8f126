#!/usr/bin/env bash
# Equivalence of a netlist with its RTL by eqcheck
#
# Usage: tools/equivalence.sh TOP NETLIST WORK_DIR BUDGET_S SCAN RTL...
#        tools/equivalence.sh --stages TOP OUT_DIR SYNTH_NETLIST SYNTH_TCL SDC "BLACKBOXES" "KEEP" "LEAK_PRICES" RTL...
# SCAN is "stitched" for a netlist whose scan chains are connected, else "none".
# EQUIVALENCE_CPUS (taskset's list, default 12-14) and EQUIVALENCE_THREADS (default 3) set where and how wide it runs.
# EQUIVALENCE_DEFINES lists NAME=VALUE defines for the reference and the stages (DEMAP_LANES=1 at one lane).
# EQUIVALENCE_HINTS names a folder of synthesis stages (from --stages) that guides eqcheck; nothing in it is believed.
# The exit code is eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run.
# --stages runs the level's synthesis script again with "synthesize -stages" for each leakage price, until the
# netlist equals SYNTH_NETLIST, and leaves the stages in OUT_DIR/st: exit 0 with stages of that netlist, else 1.
set -u
threads=${EQUIVALENCE_THREADS:-3}
pinned="taskset -c ${EQUIVALENCE_CPUS:-12-14}"
defines=${EQUIVALENCE_DEFINES:-}

if [ "${1:-}" = --stages ]; then
  top=$2
  out=$3
  synth_netlist=$4
  synth_tcl=$5
  sdc=$6
  boxes=$7
  keep=$8
  prices=$9
  shift 9
  rm -rf "$out"
  mkdir -p "$out"
  sed -E 's/^(synthesize .*)$/\1 -stages $::env(SYNTH_STAGES)/' "$synth_tcl" > "$out/synth.tcl"
  if [ "$(grep -c -- '-stages \$::env(SYNTH_STAGES)$' "$out/synth.tcl")" -ne 1 ]; then
    echo "stages: no single synthesize line in $synth_tcl"
    exit 1
  fi
  for price in $prices; do
    rm -rf "$out/st"
    mkdir -p "$out/st"
    SYNTH_TOP=$top SYNTH_DIR=$out SYNTH_THREADS=$threads SYNTH_LEAK_PRICE=$price SYNTH_RTL="$*" SYNTH_SDC=$sdc \
      SYNTH_BLACKBOX="$boxes" SYNTH_KEEP="$keep" SYNTH_STAGES=$out/st SYNTH_DEFINES="$defines" \
      $pinned gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1 || { tail -5 "$out/synth.log"; exit 1; }
    if cmp -s <(grep -v 'generated-by' "$out/synth.v") <(grep -v 'generated-by' "$synth_netlist"); then
      echo "stages: leakage price $price gives $synth_netlist again"
      exit 0
    fi
  done
  echo "stages: no leakage price of '$prices' gives $synth_netlist again"
  exit 1
fi

top=$1
netlist=$2
work=$3
budget=$4
scan=$5
shift 5
platform=$FLOW_HOME/platforms/asap7

# Take the real path, since eqcheck refuses a path through a link
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work"/report.json "$work"/eqcheck.log
hints=${EQUIVALENCE_HINTS:-}
if [ -n "$hints" ]; then
  cp -r "$hints" "$work/in/st" || exit 5
fi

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

# Write the reference, without the scan outputs where the chains are stitched
remove=()
if [ "$scan" = stitched ]; then
  remove=(--remove-port scan_out)
fi
boxes=()
if [ "$top" = demap ]; then
  boxes=(--blackbox antenna)
fi
define_args=()
for define in $defines; do
  define_args+=(-D "$define")
done
echo "equivalence: reference of $top${defines:+ with $defines}"
if ! $pinned gatesyn ref --top "$top" "${lib_args[@]}" "${boxes[@]}" "${remove[@]}" "${define_args[@]}" --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  exit 5
fi
grep -v -E '^ *$|^#|^(wire|module|file|box|memory) ' "$work/in/findings.txt" | sed 's/^/  finding: /' | head -20

# Copy the netlist without fill and tap cells, and without scan_out where stitched
echo "equivalence: netlist copy"
python3 - "$netlist" "$work/in/net.v" "$scan" <<'EOF'
import re
import sys

source, target, scan = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
if scan == "stitched":
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no scan_out output in " + source)
open(target, "w").write(text)
EOF
[ $? -eq 0 ] || exit 5

# Write the job file
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  if [ "$top" = demap ]; then
    echo "clock: [clk_core, clk_reg]"
    echo "control_rule: off"
  else
    echo "clock: [clk_core]"
  fi
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  [ -z "$hints" ] || echo "hints: ['in/st']"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
echo "equivalence: eqcheck, at most $budget s"
cd "$work"
$pinned eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -15 run.log
echo "result: $(grep -h -o 'Verdict: .*' run.log | tail -n 1)"
exit $status
