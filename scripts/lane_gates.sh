#!/usr/bin/env bash
# ==============================================================================
# lane_gates.sh
# Correlator lane clock-gate check of the RTL
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${LANE_GATE_RTL:-rtl}
WORK=${LANE_GATE_WORK:-build/lane_gates}
JOBS=${LANE_GATE_JOBS:-4}

for tool in verilator make python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "LANE GATES FAIL $tool not found"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Build: RTL_FOLDER WORK_FOLDER
# ------------------------------------------------------------------------------

# The SRAM and clock-gate models are those of the four-state reset check.
build() {
  local rtl=$1
  local work=$2

  mkdir -p "$work"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
       -j "$JOBS" --top-module lane_gate_tb --Mdir "$work/obj" -o bench -Itb \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       tb/models/xcheck_sram.sv tb/models/xcheck_models.sv tb/models/fakeram7_128x64.sv \
       "$rtl"/*.sv tb/ernak_mgs_tb_pkg.sv tb/ernak_mgs_tb.sv tb/lane_gate_tb.sv \
       > "$work/build.log" 2>&1; then
    echo "LANE GATES FAIL build, see $work/build.log"
    return 1
  fi
}

# ------------------------------------------------------------------------------
# One run: WORK_FOLDER PLUSARGS
# ------------------------------------------------------------------------------

# A run passes with exit 0, a last verdict line BENCH PASS and the count of
# gate checks printed.
run_one() {
  local work=$1
  local plusargs=$2
  local name
  local log
  local status=0

  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$name.log
  # shellcheck disable=SC2086
  "$work/obj/bench" $plusargs +period_ns=0.9042 > "$log" 2>&1 || status=$?
  local verdict
  local counts
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$log" | tail -1)
  counts=$(grep -o 'lane clock gates: .*' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" \
     && [ -n "$counts" ]; then
    echo "LANE GATES PASS $name: ${counts#lane clock gates: }"
    return 0
  fi
  local first
  first=$(grep -m 1 '^BENCH FAIL' "$log")
  echo "LANE GATES FAIL $name: ${first:-no verdict (exit $status)}; see $log"
  return 1
}
export -f run_one

# ------------------------------------------------------------------------------
# Runs: WORK_FOLDER PLUSARGS...
# ------------------------------------------------------------------------------

run_all() {
  local work=$1
  shift
  printf '%s\n' "$@" | xargs -P "$JOBS" -I {} bash -c 'run_one "$0" "$1"' "$work" {} > "$work/verdicts.txt"
  sort "$work/verdicts.txt"
  ! grep -q '^LANE GATES FAIL' "$work/verdicts.txt"
}

bench_runs() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
}

# ------------------------------------------------------------------------------
# Check, or self-test with the group 2 enable tied on
# ------------------------------------------------------------------------------

case "${1:-}" in
  "")
    build "$RTL_DIR" "$WORK" || exit 1
    mapfile -t runs < <(bench_runs)
    run_all "$WORK" "${runs[@]}"
    ;;
  --selftest)
    work=$WORK/selftest
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
    cp "$RTL_DIR"/*.sv "$work/rtl/"
    sed -i 's/^\(\s*\.running\s*\)(busy),/\1(busy | (g == 2)),/' "$work/rtl/correlator.sv"
    if ! grep -q '(busy | (g == 2))' "$work/rtl/correlator.sv"; then
      echo "LANE GATES SELFTEST FAIL: the enable of group 2 could not be tied on"
      exit 1
    fi
    build "$work/rtl" "$work" || exit 1
    if run_all "$work" "+test=workload"; then
      echo "LANE GATES SELFTEST FAIL: the check passed with the group 2 enable tied on"
      exit 1
    fi
    echo "LANE GATES SELFTEST PASS: the check fails with the group 2 enable tied on"
    ;;
  *)
    echo "usage: $0 [--selftest]" >&2
    exit 2
    ;;
esac
