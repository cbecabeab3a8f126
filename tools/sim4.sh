#!/usr/bin/env bash
# Four-state simulation of the testbench with poppy
#
# Usage: tools/sim4.sh FILELIST BUILD_DIR PLUSARGS...
set -u
filelist=$1
build=$2
shift 2
exec poppy sim -f "$filelist" --top demap_tb --threads 4 --build-threads 4 --cache "$build/poppy" "$@"
