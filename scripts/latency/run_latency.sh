#!/usr/bin/env bash
# Builds the latency harness with Verilator on an RTL directory and runs it.
# Usage: scripts/latency/run_latency.sh RTL_DIR BUILD_DIR LIMIT EXPECTED
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: run_latency.sh RTL_DIR BUILD_DIR LIMIT EXPECTED"
rtl=${1:?$usage}
build=${2:?$usage}
limit=${3:?$usage}
expected=${4:-}
mkdir -p "$build"

fail() {
  echo "latency FAIL: $1"
  exit 1
}

[[ "$expected" =~ ^[0-9]+$ ]] || fail "no expected latency given for $rtl"

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$rtl/attn_pkg.sv" ] || fail "no $rtl/attn_pkg.sv"

sources=("$rtl/attn_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/attn_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/fakeram_256x64.sv sim/fakeram7_256x32.sv scripts/reset_sim/ICGx1_ASAP7_75t_R.v
          scripts/latency/latency_tb.sv)

rm -rf "$build/obj"
timeout 600 verilator --binary --timing -j "${VERILATOR_JOBS:-4}" --top-module latency_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "the harness did not build (log in $build/build.log)"
}

timeout 300 "$build/obj/Vlatency_tb" "+limit=$limit" "+expected=$expected" > "$build/run.log" 2>&1
status=$?
grep -E '^latency_cycles|^tags|^latency (PASS|FAIL)' "$build/run.log"
[ $status -eq 124 ] && fail "the simulation ran out of time"
grep -q '^latency PASS' "$build/run.log" && ! grep -q '^latency FAIL' "$build/run.log" && exit 0
grep -q '^latency FAIL' "$build/run.log" || { tail -5 "$build/run.log"; fail "the simulation ended without a verdict"; }
exit 1
