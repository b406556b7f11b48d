#!/usr/bin/env bash
# ==============================================================================
# bench_lanes.sh
# Every bench run at 12 and 20 lanes
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${BENCH_LANES_WORK:-build/bench_lanes}
JOBS=${BENCH_LANES_JOBS:-4}
SIZES=(12 20)

for tool in verilator make python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH LANES FAIL $tool not found"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Sources at one size: RTL_FOLDER LANES FOLDER
# ------------------------------------------------------------------------------

# Replaces the one line that PATTERN matches in FILE by PREFIX and VALUE.
# Anything but exactly one match stops the check.
set_line() {
  local file=$1
  local pattern=$2
  local replacement=$3
  local count

  count=$(grep -c "$pattern" "$file")
  if [ "$count" != 1 ]; then
    echo "BENCH LANES FAIL $file has $count lines matching '$pattern', expected 1"
    return 1
  fi
  sed -i "s/$pattern/$replacement/" "$file"
  if ! grep -q "$replacement" "$file"; then
    echo "BENCH LANES FAIL $file was not changed to '$replacement'"
    return 1
  fi
}

prepare() {
  local rtl=$1
  local lanes=$2
  local folder=$3

  rm -rf "$folder/rtl" "$folder/tb"
  mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  cp -r tb "$folder/tb"
  set_line "$folder/rtl/ernak_mgs.sv" '^  parameter int LANES = [0-9]*$' \
    "  parameter int LANES = $lanes" || return 1
  set_line "$folder/tb/ernak_mgs_tb.sv" '^  localparam int  LANES             = [0-9]*;$' \
    "  localparam int  LANES             = $lanes;" || return 1
}

# ------------------------------------------------------------------------------
# Build: FOLDER THREADS
# ------------------------------------------------------------------------------

# The SRAM and clock-gate models are those of the four-state reset check.
build() {
  local folder=$1
  local threads=$2
  local obj=$folder/obj

  rm -rf "$obj"
  if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
       --top-module ernak_mgs_tb --Mdir "$obj" --prefix Vbench -o bench -I"$folder/tb" \
       "$folder"/tb/models/xcheck_sram.sv "$folder"/tb/models/xcheck_models.sv \
       "$folder"/tb/models/fakeram7_128x64.sv "$folder"/rtl/*.sv \
       "$folder"/tb/ernak_mgs_tb_pkg.sv "$folder"/tb/ernak_mgs_tb.sv \
       > "$folder/build.log" 2>&1; then
    echo "BENCH LANES FAIL verilator in $folder, see $folder/build.log"
    return 1
  fi

  # The bench's main process becomes one function of several MB, which takes
  # gcc over ten minutes at -O1. Files that large are compiled at -O0, since
  # the design's own code lies elsewhere. They read the plain header, because
  # the precompiled one is built at -O1.
  : > "$obj/plain.mk"
  for source in $(find "$obj" -maxdepth 1 -name 'Vbench*.cpp' -size +2M -printf '%f\n'); do
    printf '%s: private override %s\n' \
      "${source%.cpp}.o" "OPT_FAST = -O0" \
      "${source%.cpp}.o" "VK_PCH_I_FAST = -include Vbench__pch.h" >> "$obj/plain.mk"
  done
  if ! make -s -C "$obj" -f Vbench.mk -f plain.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
       >> "$folder/build.log" 2>&1; then
    echo "BENCH LANES FAIL compile in $folder, see $folder/build.log"
    return 1
  fi
}

# Both sizes side by side, sharing the threads
build_all() {
  local threads=$(( JOBS / $# > 0 ? JOBS / $# : 1 ))
  local pids=()
  local status=0

  for folder in "$@"; do
    build "$folder" "$threads" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# ------------------------------------------------------------------------------
# One run: FOLDER LANES PLUSARGS
# ------------------------------------------------------------------------------

# A run passes with exit 0, BENCH PASS as its last verdict line and no BENCH
# FAIL or Verilator error. Runs are started from the project root, where the
# bench reads its data, with the first clock's period as sign-off gives it.
run_one() {
  local folder=$1
  local lanes=$2
  local plusargs=$3
  local name
  local log
  local status=0
  local verdict
  local seconds
  local first

  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$folder/run.$name.log
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns="$PERIOD_NS" > "$log" 2>&1 || status=$?
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" \
     && ! grep -q '^%\(Error\|Fatal\)' "$log"; then
    echo "BENCH LANES PASS $lanes $name ${seconds:-?} s"
    return 0
  fi
  first=$(grep -m 1 '^BENCH FAIL\|^%\(Error\|Fatal\)' "$log")
  echo "BENCH LANES FAIL $lanes $name: ${first:-no verdict (exit $status)}; see $log"
  return 1
}
export -f run_one

# ------------------------------------------------------------------------------
# Runs: VERDICT_FILE then pairs of FOLDER LANES, then -- and the plusargs
# ------------------------------------------------------------------------------

# Every run at every size must leave exactly one verdict line, so a run that
# died without one is a fail as well.
run_all() {
  local verdicts=$1
  shift
  local targets=()
  local runs
  local missing=0

  while [ "$1" != "--" ]; do
    targets+=("$1 $2")
    shift 2
  done
  shift
  runs=("$@")

  for target in "${targets[@]}"; do
    for plusargs in "${runs[@]}"; do
      printf '%s\0%s\0%s\0' ${target} "$plusargs"
    done
  done | xargs -0 -n 3 -P "$JOBS" bash -c 'run_one "$0" "$1" "$2"' > "$verdicts"

  sort -k4,4 -k5 "$verdicts"
  for target in "${targets[@]}"; do
    for plusargs in "${runs[@]}"; do
      local lanes=${target#* }
      local name
      name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
      if [ "$(grep -c "^BENCH LANES \(PASS\|FAIL\) $lanes $name[: ]" "$verdicts")" != 1 ]; then
        echo "BENCH LANES FAIL $lanes $name: no verdict line"
        missing=1
      fi
    done
  done
  [ "$missing" -eq 0 ] && ! grep -q '^BENCH LANES FAIL' "$verdicts"
}

design_value() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)"
}

if ! PERIOD_NS=$(design_value 'd["clocks"][0]["period_ns"]'); then
  echo "BENCH LANES FAIL design.json gives no clock period"
  exit 1
fi
export PERIOD_NS
mapfile -t RUNS < <(design_value '"\n".join(d["bench"]["plusargs"])')
if [ "${#RUNS[@]}" -eq 0 ]; then
  echo "BENCH LANES FAIL design.json lists no bench runs"
  exit 1
fi

# ------------------------------------------------------------------------------
# Check, or self-test on the report sender without the held ABORTED flag
# ------------------------------------------------------------------------------

case "${1:-}" in
  "")
    targets=()
    folders=()
    for lanes in "${SIZES[@]}"; do
      prepare rtl "$lanes" "$WORK/$lanes" || exit 1
      targets+=("$WORK/$lanes" "$lanes")
      folders+=("$WORK/$lanes")
    done
    build_all "${folders[@]}" || exit 1
    if ! run_all "$WORK/verdicts.txt" "${targets[@]}" -- "${RUNS[@]}"; then
      echo "BENCH LANES FAIL"
      exit 1
    fi
    echo "BENCH LANES PASS ${#RUNS[@]} runs at ${SIZES[*]} lanes"
    ;;

  --selftest)
    # The sender of release 1.0 took bit 12 straight from the search control,
    # which clears it after every report, sent or not.
    base=$WORK/selftest
    rm -rf "$base/rtl"
    mkdir -p "$base"
    cp -r rtl "$base/rtl"
    file=$base/rtl/core_registers.sv
    sed -i -e '/^  \/\/ The search control clears ABORTED after every report/,/^  end$/d' \
           -e '/^  logic report_take;$/d' -e '/^  logic aborted_held;$/d' \
           -e '/^  assign report_take = /d' \
           -e 's/report_status\[12\] || aborted_held, report_status\[11:0\]/report_status[12:0]/' "$file"
    if grep -q 'aborted_held\|report_take' "$file" || ! grep -q 'overrun, report_status\[12:0\]}' "$file"; then
      echo "BENCH LANES SELFTEST FAIL: the held ABORTED flag could not be taken out of $file"
      exit 1
    fi

    targets=()
    folders=()
    for lanes in "${SIZES[@]}"; do
      prepare "$base/rtl" "$lanes" "$base/$lanes" || exit 1
      targets+=("$base/$lanes" "$lanes")
      folders+=("$base/$lanes")
    done
    build_all "${folders[@]}" || exit 1
    run_all "$base/verdicts.txt" "${targets[@]}" -- "+test=report_abort"

    # Each size must fail on a REPORT_STATUS check, after a complete run
    status=0
    for lanes in "${SIZES[@]}"; do
      log=$base/$lanes/run.test=report_abort.log
      if grep -q "^BENCH LANES FAIL $lanes test=report_abort: BENCH FAIL" "$base/verdicts.txt" \
         && grep -q '^BENCH FAIL .*REPORT_STATUS' "$log" && grep -q '^BENCH FAIL [0-9]* errors' "$log"; then
        echo "BENCH LANES SELFTEST PASS $lanes: $(grep -m 1 '^BENCH FAIL .*REPORT_STATUS' "$log")"
      else
        echo "BENCH LANES SELFTEST FAIL $lanes: report_abort did not fail on REPORT_STATUS; see $log"
        status=1
      fi
    done
    exit $status
    ;;

  *)
    echo "usage: $0 [--selftest]" >&2
    exit 2
    ;;
esac
