#!/usr/bin/env bash
# Builds the tile or top testbench with Verilator on an RTL folder and runs it on the given cases.
# Usage: scripts/lanes/run_bench.sh score_tile|attn_engine RTL_DIR BUILD_DIR CASE...
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: run_bench.sh score_tile|attn_engine RTL_DIR BUILD_DIR CASE..."
level=${1:?$usage}
rtl=${2:?$usage}
build=${3:?$usage}
shift 3
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
mkdir -p "$build"

fail() {
  echo "$level bench FAIL: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$rtl/attn_pkg.sv" ] || fail "no $rtl/attn_pkg.sv"

case $level in
  score_tile)
    sources=("$rtl/attn_pkg.sv" "$rtl/clock_gate.sv" "$rtl"/tile_*.sv "$rtl/score_tile.sv")
    ;;
  attn_engine)
    sources=("$rtl/attn_pkg.sv")
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/attn_pkg.sv" ] || sources+=("$file")
    done
    sources+=(sim/fakeram_256x64.sv sim/fakeram7_256x32.sv)
    ;;
  *)
    fail "unknown level"
    ;;
esac
sources+=(scripts/reset_sim/ICGx1_ASAP7_75t_R.v tb/fp32_check.sv "tb/${level}_tb.sv")

rm -rf "$build/obj"
timeout 600 verilator --binary --timing -j "${VERILATOR_JOBS:-4}" --top-module "${level}_tb" -Wno-fatal -Wno-lint \
  -Wno-style -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  fail "the bench did not build (log in $build/build.log)"
}

# A case is a test name with its plusargs, for example "random +seed=1".
status=0
for entry in "$@"; do
  read -r -a plusargs <<< "+test=$entry"
  log="$build/$(echo "$entry" | tr -c 'a-z0-9_\n' '_').log"
  timeout 300 "$build/obj/V${level}_tb" "${plusargs[@]}" > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "$level bench PASS: $entry, $(grep '^bench:' "$log")"
  else
    grep '^BENCH FAIL' "$log" || tail -5 "$log"
    echo "$level bench FAIL: $entry (log in $log)"
    status=1
  fi
done
exit $status
