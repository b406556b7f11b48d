#!/usr/bin/env bash
# ==============================================================================
# stage_key.sh
# Flow stage reuse keyed on input content
# ==============================================================================

# ORFS decides by file dates, and a new checkout is newer than every saved
# database. Each finished stage stores a hash of the files that it and the
# stages before it read. "refresh" touches the saved results of every stage
# whose hash still matches, in stage order, so make reuses them; the first
# stage that differs, and everything after it, is left to make to rebuild.
#
#   stage_key.sh store STAGE
#   stage_key.sh refresh

set -euo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/ernak_mgs/base
LOGS=build/flow/logs/asap7/ernak_mgs/base
REPORTS=build/flow/reports/asap7/ernak_mgs/base
STAGES=(synth floorplan place cts shift_hold grt route eco final)

# ------------------------------------------------------------------------------
# Inputs and outputs by stage
# ------------------------------------------------------------------------------

inputs_of() {
  case $1 in
    synth)      echo rtl/*.sv constraints/func.sdc flow/config.mk flow/flow.mk ;;
    floorplan)  echo flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl flow/parasitics.tcl ;;
    place)      echo flow/scan_stitch.tcl flow/supply_connect.tcl flow/repair_limits.tcl ;;
    cts)        echo flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl ;;
    shift_hold) echo flow/shift_hold.tcl constraints/shift.sdc ;;
    grt)        echo flow/grt_post.tcl flow/grt_shift.tcl ;;
    route)      echo ;;
    eco)        echo flow/eco.tcl ;;
    final)      echo ;;
  esac
}

prefix_of() {
  case $1 in
    synth)      echo "1_ mem.json clock_period.txt" ;;
    floorplan)  echo 2_ ;;
    place)      echo "3_ scan_chains.txt" ;;
    cts)        echo "4_1 4_cts" ;;
    shift_hold) echo 4_2 ;;
    grt)        echo "5_1 route.guide" ;;
    route)      echo "5_2 5_3" ;;
    eco)        echo "5_4 5_route" ;;
    final)      echo "6_" ;;
  esac
}

key_of() {
  local stage=$1
  local files=()
  for s in "${STAGES[@]}"; do
    files+=($(inputs_of "$s"))
    [ "$s" = "$stage" ] && break
  done
  sha256sum "${files[@]}" | sha256sum | cut -d' ' -f1
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

case ${1:-} in
  store)
    key_of "$2" > "$RESULTS/$2.key"
    ;;
  refresh)
    [ -d "$RESULTS" ] || exit 0
    for stage in "${STAGES[@]}"; do
      key_file=$RESULTS/$stage.key
      if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$(key_of "$stage")" ]; then
        echo "stage_key: $stage and later stages are rebuilt"
        break
      fi
      # One date for the whole stage, since make takes equal dates as up to
      # date but reads a few nanoseconds between files as newer.
      sleep 1
      stamp=$(date +%s)
      for prefix in $(prefix_of "$stage"); do
        find "$RESULTS" "$LOGS" "$REPORTS" -maxdepth 1 -name "$prefix*" -exec touch -d "@$stamp" {} +
      done
      touch -d "@$stamp" "$key_file"
      echo "stage_key: $stage reused"
    done
    ;;
  *)
    echo "usage: stage_key.sh store STAGE | refresh" >&2
    exit 2
    ;;
esac
