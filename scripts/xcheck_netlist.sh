#!/usr/bin/env bash
# ==============================================================================
# xcheck_netlist.sh
# Four-state reset check of a gate netlist in Icarus
# ==============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_FILES=(asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020
            asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101
            asap7sc7p5t_SIMPLE_RVT_TT_201020 empty)
SIM_TIMEOUT=${XCHECK_SIM_TIMEOUT:-3600}
CUT_FLOP='u_ring_reset_sync.stage2'

usage() {
  echo "usage: $0 [--selftest] NETLIST [WORK_DIR]" >&2
  exit 2
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The PDK models cover the R cells only, so the L and SL names are made from
# them by renaming. The copies stay in the work folder.
cell_models() {
  local work=$1
  local library=$work/cells
  mkdir -p "$library"
  CELL_MODELS=()
  for file in "${CELL_FILES[@]}"; do
    if [ ! -f "$CELL_DIR/$file.v" ]; then
      echo "XCHECK FAIL cell model $CELL_DIR/$file.v not found"
      exit 1
    fi
    CELL_MODELS+=("$CELL_DIR/$file.v")
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$CELL_DIR/$file.v" > "$library/${file}_$vt.v"
      CELL_MODELS+=("$library/${file}_$vt.v")
    done
  done
}

# ------------------------------------------------------------------------------
# One simulation: NAME NETLIST WORK [DEFINE]
# ------------------------------------------------------------------------------

# Prints the bench's verdict line and returns 0 only for a PASS line from a
# simulation that ended cleanly.
simulate() {
  local name=$1
  local netlist=$2
  local work=$3
  local define=${4:-}
  local log=$work/$name.log
  local status=0

  mkdir -p "$work"
  if ! iverilog -g2012 -o "$work/$name.vvp" -s xcheck_netlist_tb ${define:+-D$define} \
       "$ROOT/tb/models/xcheck_netlist_macros.sv" "$ROOT/tb/xcheck_netlist_tb.sv" \
       "$netlist" "${CELL_MODELS[@]}" > "$work/$name.compile.log" 2>&1; then
    echo "XCHECK FAIL $name: compilation failed, see $work/$name.compile.log"
    return 1
  fi
  timeout "$SIM_TIMEOUT" vvp -n "$work/$name.vvp" > "$log" 2>&1 || status=$?

  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
    grep '^XCHECK PASS' "$log" | sed "s/^XCHECK PASS/XCHECK PASS $name:/"
    return 0
  fi
  if grep -q '^XCHECK FAIL' "$log"; then
    grep '^XCHECK FAIL' "$log" | head -1 | sed "s/^XCHECK FAIL/XCHECK FAIL $name:/"
  else
    echo "XCHECK FAIL $name: no verdict (exit $status), see $log"
  fi
  return 1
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

for tool in python3 iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL $tool not found"
    exit 1
  fi
done

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || usage
netlist=$(realpath -e "$1" 2> /dev/null) || { echo "XCHECK FAIL netlist $1 not found"; exit 1; }
work=$(realpath -m "${2:-$ROOT/build/xcheck_netlist}")
mkdir -p "$work"
cell_models "$work"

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
