#!/usr/bin/env bash
# Flushes every scan chain of a placed database in Icarus Verilog, with the kit's cell models.
# Usage: scripts/scan_flush/run_scan_flush.sh score_tile|attn_engine DATABASE BUILD_DIR [CHAIN:STAGE]
# With CHAIN:STAGE, that flop's scan input is cut in a copy of the netlist, which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run_scan_flush.sh LEVEL DATABASE BUILD_DIR [CHAIN:STAGE]}
database=${2:?usage: run_scan_flush.sh LEVEL DATABASE BUILD_DIR [CHAIN:STAGE]}
build=${3:?usage: run_scan_flush.sh LEVEL DATABASE BUILD_DIR [CHAIN:STAGE]}
cut=${4:-}
mkdir -p "$build"

fail() {
  echo "scan-flush FAIL: $level: $1"
  exit 1
}

case "$level" in
  score_tile)
    chains=0-1
    defines=()
    models=()
    ;;
  attn_engine)
    chains=16-23
    defines=(-DSCAN_FLUSH_TOP)
    models=(sim/fakeram_256x64.sv sim/fakeram7_256x32.sv scripts/scan_flush/score_tile_stub.v)
    ;;
  *)
    fail "unknown level"
    ;;
esac

for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no placed database $database"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$kit"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit"

# netlist of the placed database
netlist="$build/$level.v"
rm -f "$netlist" "$build/chains.txt" "$build/scan_flush.vvp"
SCAN_FLUSH_DB="$database" SCAN_FLUSH_NETLIST="$netlist" timeout 300 \
  openroad -no_init -no_splash -exit -threads 1 scripts/scan_flush/write_netlist.tcl > "$build/netlist.log" 2>&1
[ -s "$netlist" ] || fail "openroad wrote no netlist (log in $build/netlist.log)"

# The kit's models are RVT only. The other threshold flavours are the same cells
# under another suffix, so each flavour in use gets a renamed copy.
python3 scripts/scan_flush/chains.py "$netlist" --chains "$chains" --masters "$build/masters.txt" \
  > "$build/trace.log" 2>&1
cat "$build/trace.log"
[ -s "$build/masters.txt" ] || fail "the chains could not be traced"
cells=()
for flavour in $(sed -n 's/.*_ASAP7_75t_\([A-Z]*\)$/\1/p' "$build/masters.txt" | sort -u); do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit"/asap7sc7p5t_*.v > "$build/cells_$flavour.v"
  cells+=("$build/cells_$flavour.v")
done

# chain table, stubs for cells without pins, and the cut copy
options=(--table "$build/chains.txt" --stubs "$build/stubs.v" --models "${cells[@]}" "${models[@]}")
simulated="$netlist"
if [ -n "$cut" ]; then
  simulated="$build/${level}_cut.v"
  options+=(--cut "$cut" --cut-out "$simulated")
fi
python3 scripts/scan_flush/chains.py "$netlist" --chains "$chains" "${options[@]}" > "$build/chains.log" 2>&1 ||
  { grep -v -F -x -f "$build/trace.log" "$build/chains.log"; fail "the chains could not be traced"; }
grep -F "cut the scan input" "$build/chains.log"

timeout 600 iverilog -g2012 "${defines[@]}" -o "$build/scan_flush.vvp" -s scan_flush_tb \
  scripts/scan_flush/scan_flush_tb.sv "$simulated" "${cells[@]}" "${models[@]}" "$build/stubs.v" \
  > "$build/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$build/compile.log" | tail -20; fail "Icarus could not compile the flush (log in $build/compile.log)"; }

timeout 900 vvp -n "$build/scan_flush.vvp" "+chains=$build/chains.txt" > "$build/run.log" 2>&1
status=$?
grep -E '^scan-flush' "$build/run.log" | sed "s/^scan-flush\( [A-Z]*\)\?:/scan-flush\1: $level:/"
[ $status -eq 124 ] && fail "the simulation ran out of time"
grep -q '^scan-flush PASS' "$build/run.log" && ! grep -q '^scan-flush FAIL' "$build/run.log" && exit 0
grep -q '^scan-flush FAIL' "$build/run.log" || { tail -5 "$build/run.log"; fail "the simulation ended without a verdict"; }
exit 1
