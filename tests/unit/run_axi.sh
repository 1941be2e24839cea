#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_axi.sh: tile fetch and write-out unit benches
# ----------------------------------------------------------------------

# Usage: tests/unit/run_axi.sh [SEED]. Builds in build/axi (AXI_BUILD) on
# CPUs 0-7 (UNIT_CPUS) and fails on the first bench that fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${AXI_BUILD:-$root/build/axi}
seed=${1:-1}
cpus=${UNIT_CPUS:-0-7}
jobs=$(taskset -c "$cpus" nproc)
mkdir -p "$work"
cd "$root"

# writer, at each lane count
for lanes in 1 2 3; do
    build=$work/obj_write_out$lanes
    taskset -c "$cpus" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tnr_write_out_tb \
        -GLANES="$lanes" -Mdir "$build" -o sim -f tests/unit/tnr_write_out.f \
        > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
    taskset -c "$cpus" "$build/sim" +verilator+seed+"$seed" > "$build.out" 2>&1 || { tail -20 "$build.out"; exit 1; }
    grep -E "^frame|PASS" "$build.out"
    grep -q "tnr_write_out_tb: PASS" "$build.out"
done

# corner projection against the reference model
python3 tests/unit/gen_corner_project.py "$work/corners.hex"
build=$work/obj_corner_project
taskset -c "$cpus" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tnr_corner_project_tb \
    -Mdir "$build" -o sim -f tests/unit/tnr_corner_project.f \
    > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
taskset -c "$cpus" "$build/sim" +vectors="$work/corners.hex" > "$build.out" 2>&1 || { tail -20 "$build.out"; exit 1; }
grep -E "corners checked|PASS" "$build.out"
grep -q "tnr_corner_project_tb: PASS" "$build.out"

# tile fetch, with footprints from the reference model
python3 tests/unit/gen_tile_fetch.py "$work/tile_fetch.hex"
build=$work/obj_tile_fetch
taskset -c "$cpus" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tnr_tile_fetch_tb \
    -Mdir "$build" -o sim -f tests/unit/tnr_tile_fetch.f \
    > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
taskset -c "$cpus" "$build/sim" +vectors="$work/tile_fetch.hex" +verilator+seed+"$seed" > "$build.out" 2>&1 \
    || { tail -20 "$build.out"; exit 1; }
grep -E "^case|^covered|PASS" "$build.out"
grep -q "tnr_tile_fetch_tb: PASS" "$build.out"
