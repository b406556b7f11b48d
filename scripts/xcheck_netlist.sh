#!/usr/bin/env bash
# ==============================================================================
# xcheck_netlist.sh
# Four-state reset check of a gate netlist in Icarus
# ==============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh" || exit 1

SIM_TIMEOUT=${XCHECK_SIM_TIMEOUT:-3600}
CUT_FLOP='u_ring_reset_sync.stage2'

usage() {
  echo "usage: $0 [--selftest] NETLIST [WORK_DIR]" >&2
  exit 2
}

# ------------------------------------------------------------------------------
# One simulation: NAME NETLIST WORK [DEFINE]
# ------------------------------------------------------------------------------

simulate() {
  local name=$1
  local netlist=$2
  local work=$3
  local define=${4:-}
  local log=$work/$name.log
  local status=0

  mkdir -p "$work"
  if ! iverilog -g2012 -I "$ROOT/tb" -o "$work/$name.vvp" -s xcheck_netlist_tb ${define:+-D$define} \
       "$ROOT/tb/models/xcheck_sram.sv" "$ROOT/tb/models/xcheck_netlist_macros.sv" \
       "$ROOT/tb/xcheck_netlist_tb.sv" "$netlist" "${CELL_MODELS[@]}" > "$work/$name.compile.log" 2>&1; then
    echo "XCHECK FAIL $name: compilation failed, see $work/$name.compile.log"
    return 1
  fi
  timeout "$SIM_TIMEOUT" vvp -n "$work/$name.vvp" > "$log" 2>&1 || status=$?
  xcheck_verdict "$name" "$log" "$status"
}

# ------------------------------------------------------------------------------
# Faulty netlist
# ------------------------------------------------------------------------------

# The output of the ring reset synchronizer is moved to a new net, so its old
# net is left undriven and the ring domain never leaves an unknown state.
cut_reset() {
  local netlist=$1
  local output=$2
  python3 - "$netlist" "$output" "$CUT_FLOP" <<'PY'
import re
import sys

netlist_path, output_path, flop = sys.argv[1:4]
text = open(netlist_path).read()
match = re.search(r"^\s*SDF\S+\s+\\" + re.escape(flop) + r"\S*\s*\(", text, re.M)
if not match:
    sys.exit(f"no instance {flop} in {netlist_path}")
end = text.find(";", match.end())
statement, count = re.subn(r"\.QN\(\s*(\\\S+|[^\s()]+)\s*\)", ".QN(xcheck_cut_open)",
                           text[match.start():end])
if count != 1:
    sys.exit(f"cannot move QN of {flop}")
open(output_path, "w").write(text[:match.start()] + statement + text[end:])
print(f"cut the QN net of {flop}")
PY
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

require_tools XCHECK python3 iverilog vvp timeout

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || usage
netlist=$(realpath -e "$1" 2> /dev/null) || { echo "XCHECK FAIL netlist $1 not found"; exit 1; }
work=$(realpath -m "${2:-$ROOT/build/xcheck_netlist}")
mkdir -p "$work"
cell_models XCHECK "$work"

if [ "$mode" = check ]; then
  simulate reset "$netlist" "$work"
  exit $?
fi

# Self-test: core reset held high, and the ring reset synchronizer cut. The two
# simulations run side by side.
if ! cut_reset "$netlist" "$work/cut_reset.v" > "$work/cut_reset.txt" 2>&1; then
  cat "$work/cut_reset.txt"
  echo "XCHECK SELFTEST FAIL: could not build the netlist with the ring reset cut"
  exit 1
fi
simulate hold_core_reset "$netlist" "$work" XCHECK_HOLD_CORE_RESET > "$work/hold_core_reset.txt" &
hold_job=$!
simulate cut_ring_reset "$work/cut_reset.v" "$work" > "$work/cut_ring_reset.txt"
cut_status=$?
wait $hold_job
hold_status=$?
cat "$work/hold_core_reset.txt" "$work/cut_ring_reset.txt"

failures=0
[ "$hold_status" -ne 0 ] || { echo "XCHECK SELFTEST: the check passed with core_rst_n held high"; failures=$((failures + 1)); }
[ "$cut_status" -ne 0 ]  || { echo "XCHECK SELFTEST: the check passed with the ring reset synchronizer cut"; failures=$((failures + 1)); }
if [ "$failures" -ne 0 ]; then
  echo "XCHECK SELFTEST FAIL"
  exit 1
fi
echo "XCHECK SELFTEST PASS: the check fails with core_rst_n held high and with the ring reset cut"
