#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_warp.sh: warp datapath unit benches
# ----------------------------------------------------------------------

# Usage: tests/unit/run_warp.sh [LANES ..]; cases from WARP_CASES.
# Builds in build/warp and fails on the first bench that fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WARP_BUILD:-$root/build/warp}
lanes_list=${*:-2}
cases=${WARP_CASES:-"identity translation rotation large unblended shear workload"}
stall=${WARP_STALL:-0}
gap=${WARP_GAP:-0}
reset_at=${WARP_RESET:-0}
mkdir -p "$work"

rtl="tnr_pkg tnr_clock_gate tnr_sram_clock_gate tnr_sram_128x64 tnr_recip_seed tnr_project_divide
     tnr_warp_lane tnr_warp_sequencer tnr_tap_window tnr_tap_fetch"
sources="$root/tests/unit/tnr_unit_cells.sv $root/tb/macros/fakeram7_128x64.sv"
for module in $rtl; do
    sources="$sources $root/rtl/$module.sv"
done

# tap fetch and lanes
python3 "$root/tests/unit/gen_tap_fetch.py" "$work/cases" $cases
for lanes in $lanes_list; do
    build=$work/obj_lanes$lanes
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tnr_tap_fetch_tb \
        -GLANES="$lanes" -Mdir "$build" -o sim $sources "$root/tests/unit/tnr_tap_fetch_tb.sv" \
        > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
    for name in $cases; do
        "$build/sim" +case="$work/cases/$name" +stall="$stall" +gap="$gap" +reset_at="$reset_at" | grep -E "LANES|passed|Error|error"
    done
done
