#!/usr/bin/env bash
# Four-state reset simulation of attn_engine in Icarus Verilog, on an RTL directory.
# Usage: scripts/reset_sim/run_reset_sim.sh RTL_DIR BUILD_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:?usage: run_reset_sim.sh RTL_DIR BUILD_DIR}
build=${2:?usage: run_reset_sim.sh RTL_DIR BUILD_DIR}
mkdir -p "$build"

fail() {
  echo "reset-sim FAIL: $1"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$rtl/attn_pkg.sv" ] || fail "no $rtl/attn_pkg.sv"

# Icarus 13 does not read the RTL itself, since it rejects assignment patterns and whole
# assignments of unpacked arrays. Yosys elaborates the RTL first, and Icarus simulates
# the result with four-state values.
rm -f "$build/attn_engine_elaborated.v" "$build/reset_sim.vvp"
RESET_SIM_RTL="$rtl" RESET_SIM_OUT="$build/attn_engine_elaborated.v" \
  timeout 600 yosys -q -l "$build/elaborate.log" -c scripts/reset_sim/elaborate.tcl > /dev/null 2>&1 ||
  fail "yosys could not elaborate $rtl (log in $build/elaborate.log)"

timeout 600 iverilog -g2012 -o "$build/reset_sim.vvp" -s reset_sim_tb scripts/reset_sim/reset_sim_tb.sv \
  "$build/attn_engine_elaborated.v" sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
  scripts/reset_sim/ICGx1_ASAP7_75t_R.v > "$build/compile.log" 2>&1 ||
  { tail -20 "$build/compile.log"; fail "Icarus could not compile the simulation (log in $build/compile.log)"; }

timeout 600 vvp -n "$build/reset_sim.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^reset-sim' "$build/run.log"
[ $status -eq 124 ] && fail "the simulation ran out of time"
grep -q '^reset-sim PASS' "$build/run.log" && ! grep -q '^reset-sim FAIL' "$build/run.log" && exit 0
grep -q '^reset-sim FAIL' "$build/run.log" || { tail -5 "$build/run.log"; fail "the simulation ended without a verdict"; }
exit 1
