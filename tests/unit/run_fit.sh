#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_fit.sh: fit engine unit benches
# ----------------------------------------------------------------------

# Usage: tests/unit/run_fit.sh [--full]. Builds in build/fit and fails on
# the first bench that fails. --full adds the 512-pair fits.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FIT_BUILD:-$root/build/fit}
mkdir -p "$work"
cd "$root"

# fit engine against the model's fit
python3 tests/unit/gen_fit.py "$work/fit.vec" "$@" > "$work/fit_cases.txt"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tnr_fit_tb \
    -Mdir "$work/obj_fit" -o sim -f tests/unit/tnr_fit.f \
    > "$work/obj_fit.log" 2>&1 || { tail -20 "$work/obj_fit.log"; exit 1; }
"$work/obj_fit/sim" +vectors="$work/fit.vec" | tee "$work/fit.log" | grep -E "cycles|passed"

# scorer counts with words at their extremes
python3 tests/unit/gen_scorer.py "$work/scorer.vec" --lists 60
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tnr_scorer_tb \
    -Mdir "$work/obj_scorer" -o sim -f tests/unit/tnr_scorer.f \
    > "$work/obj_scorer.log" 2>&1 || { tail -20 "$work/obj_scorer.log"; exit 1; }
"$work/obj_scorer/sim" +vectors="$work/scorer.vec" | tee "$work/scorer.log" | grep -E "lists|passed"

# link receiver and read ports
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tnr_corr_store_tb \
    -Mdir "$work/obj_store" -o sim -f tests/unit/tnr_corr_store.f \
    > "$work/obj_store.log" 2>&1 || { tail -20 "$work/obj_store.log"; exit 1; }
"$work/obj_store/sim" | tee "$work/store.log" | grep -E "checks|passed"
