#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_slice.sh: AXI4 register slice unit bench
# ----------------------------------------------------------------------

# Usage: tests/unit/run_slice.sh [SEED]. Builds in build/slice (SLICE_BUILD)
# on CPUs 0-7 (UNIT_CPUS) and fails when either simulator misses. SEED
# applies to the Verilator run.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SLICE_BUILD:-$root/build/slice}
seed=${1:-1}
cpus=${UNIT_CPUS:-0-7}
jobs=$(taskset -c "$cpus" nproc)
mkdir -p "$work"
cd "$root"

# Verilator
build=$work/obj_slice
taskset -c "$cpus" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tnr_axi_slice_tb \
    -Mdir "$build" -o sim -f tests/unit/tnr_axi_slice.f \
    > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
taskset -c "$cpus" "$build/sim" +verilator+seed+"$seed" > "$build.out" 2>&1 || { tail -20 "$build.out"; exit 1; }
grep -E "^WIDTH|PASS" "$build.out"
grep -q "^tnr_axi_slice_tb: PASS" "$build.out"

# The simulator, called as tools/tools.mk calls it for the other checks
log=$work/simulator.log
sources=$(tr '\n' ' ' < tests/unit/tnr_axi_slice.f)
make --no-print-directory -s -f tools/tools.mk CPUS="$cpus" \
    --eval "slice-simulator: ; \$(call simulate,$log,tnr_axi_slice_tb,,$sources)" slice-simulator \
    || { tail -20 "$log"; exit 1; }
grep -E "^WIDTH|PASS" "$log"
grep -q "^tnr_axi_slice_tb: PASS" "$log"
