#!/usr/bin/env bash
# Four-state simulation of a bench top with poppy, on three cores
#
# Usage: tools/sim4_top.sh TOP FILELIST BUILD_DIR rtl|netlist [PLUSARGS...]
# A netlist runs with the cells' specify blocks off, so in zero delay.
set -u
top=$1
filelist=$2
build=$3
kind=$4
shift 4
options=()
if [ "$kind" = netlist ]; then
  options=(-nospecify)
fi
if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  exit 127
fi
exec taskset -c 12-14 poppy sim -f "$filelist" --top "$top" --threads 3 --build-threads 3 --cache "$build/poppy" "${options[@]}" "$@"
