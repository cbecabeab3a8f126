#!/usr/bin/env bash
# Four-state simulation of a bench top with poppy, on three cores unless SIM4_CPUS says otherwise
#
# Usage: tools/sim4_top.sh TOP FILELIST BUILD_DIR rtl|netlist [PLUSARGS...]
# A netlist runs with the cells' specify blocks off, so in zero delay.
# SIM4_CPUS (default 12-14) sets the cores for taskset and SIM4_THREADS (default 3) the
# simulation and build threads.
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
cpus=${SIM4_CPUS:-12-14}
threads=${SIM4_THREADS:-3}
exec taskset -c "$cpus" poppy sim -f "$filelist" --top "$top" --threads "$threads" --build-threads "$threads" --cache "$build/simulator_cache" "${options[@]}" "$@"
