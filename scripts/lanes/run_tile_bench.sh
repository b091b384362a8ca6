#!/usr/bin/env bash
# Builds the tile testbench with Verilator on an RTL directory and runs it on the tile cases.
# Usage: scripts/lanes/run_tile_bench.sh RTL_DIR BUILD_DIR CASE...
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: run_tile_bench.sh RTL_DIR BUILD_DIR CASE..."
rtl=${1:?$usage}
build=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
mkdir -p "$build"

fail() {
  echo "tile bench FAIL: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$rtl/attn_pkg.sv" ] || fail "no $rtl/attn_pkg.sv"

rm -rf "$build/obj"
timeout 600 verilator --binary --timing -j "${VERILATOR_JOBS:-4}" --top-module score_tile_tb -Wno-fatal -Wno-lint \
  -Wno-style -Mdir "$build/obj" "$rtl/attn_pkg.sv" "$rtl/clock_gate.sv" "$rtl"/tile_*.sv "$rtl/score_tile.sv" \
  scripts/reset_sim/ICGx1_ASAP7_75t_R.v tb/fp32_check.sv tb/score_tile_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "the bench did not build (log in $build/build.log)"
}

status=0
for name in "$@"; do
  timeout 120 "$build/obj/Vscore_tile_tb" "+test=$name" > "$build/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$build/$name.log" && ! grep -q '^BENCH FAIL' "$build/$name.log"; then
    echo "tile bench PASS: $name, $(grep '^bench:' "$build/$name.log")"
  else
    grep '^BENCH FAIL' "$build/$name.log" || tail -5 "$build/$name.log"
    echo "tile bench FAIL: $name (log in $build/$name.log)"
    status=1
  fi
done
exit $status
