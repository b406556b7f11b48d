#!/usr/bin/env bash
# ==============================================================================
# stage_key.sh
# Flow stage reuse keyed on input content
# ==============================================================================

# ORFS decides by file dates, and a new checkout is newer than every saved
# database. Each finished stage stores a hash of the files that it and the
# stages before it read. "refresh" walks the stages in order while the hash
# still matches and the first database of the stage is not older than the
# one that it reads. The saved results of such a stage are touched only where
# they are older than its inputs, or when a stage before was touched, so make
# reuses them. The saved results of the first stage that fails either test,
# and of everything after it, are dated back so that make rebuilds them, and
# a database that was built again is never hidden. A key file is written only when the hash changes, so its date can
# serve as a prerequisite.
#
#   stage_key.sh store STAGE
#   stage_key.sh refresh

set -euo pipefail
export LC_ALL=C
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
    final)      echo flow/finish.mk flow/close.tcl flow/close_extract.tcl flow/close_names.tcl ;;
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
    final)      echo "5_5 6_" ;;
  esac
}

# Database that a stage reads from the stage before, and the first it writes
link_of() {
  case $1 in
    synth)      echo ;;
    floorplan)  echo "1_synth.odb 2_1_floorplan.odb" ;;
    place)      echo "2_floorplan.odb 3_1_place_gp_skip_io.odb" ;;
    cts)        echo "3_place.odb 4_1_cts.odb" ;;
    shift_hold) echo "4_1_cts.odb 4_2_shift_hold.odb" ;;
    grt)        echo "4_cts.odb 5_1_grt.odb" ;;
    route)      echo "5_1_grt.odb 5_2_route.odb" ;;
    eco)        echo "5_3_fillcell.odb 5_4_eco.odb" ;;
    final)      echo "5_route.odb 6_1_fill.odb" ;;
  esac
}

inputs_through() {
  for s in "${STAGES[@]}"; do
    inputs_of "$s"
    [ "$s" = "$1" ] && break
  done
}

key_of() {
  sha256sum $(inputs_through "$1") | sha256sum | cut -d' ' -f1
}

outputs_of() {
  for prefix in $(prefix_of "$1"); do
    find "$RESULTS" "$LOGS" "$REPORTS" -maxdepth 1 -name "$prefix*"
  done
  echo "$RESULTS/$1.key"
}

# Modification times to the nanosecond, as make compares them, written at a
# fixed width so that they sort as text
times_of() {
  [ $# -gt 0 ] || return 0
  find "$@" -maxdepth 0 -printf '%T@\n' | awk -F. '{ printf "%012d.%s\n", $1, $2 }' | sort
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

case ${1:-} in
  store)
    key=$(key_of "$2")
    if [ ! -f "$RESULTS/$2.key" ] || [ "$(cat "$RESULTS/$2.key")" != "$key" ]; then
      echo "$key" > "$RESULTS/$2.key"
    fi
    ;;
  refresh)
    [ -d "$RESULTS" ] || exit 0

    # Stages that can be reused, judged on the dates found
    reusable=()
    verdict=
    first_rebuilt=
    for stage in "${STAGES[@]}"; do
      key_file=$RESULTS/$stage.key
      if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$(key_of "$stage")" ]; then
        verdict="stage_key: $stage and later stages are rebuilt"
        first_rebuilt=$stage
        break
      fi
      link=($(link_of "$stage"))
      if [ ${#link[@]} -gt 0 ]; then
        if [ ! -f "$RESULTS/${link[0]}" ] || [ ! -f "$RESULTS/${link[1]}" ] ||
           [[ "$(times_of "$RESULTS/${link[1]}")" < "$(times_of "$RESULTS/${link[0]}")" ]]; then
          verdict="stage_key: ${link[1]} is missing or older than ${link[0]}, so $stage and later stages are rebuilt"
          first_rebuilt=$stage
          break
        fi
      fi
      reusable+=("$stage")
    done

    renewed=0
    for stage in "${reusable[@]}"; do
      outputs=($(outputs_of "$stage"))
      newest_input=$(times_of $(inputs_through "$stage") | tail -n 1)
      oldest_output=$(times_of "${outputs[@]}" | head -n 1)
      if [ $renewed = 0 ] && [[ ! "$oldest_output" < "$newest_input" ]]; then
        echo "stage_key: $stage reused"
        continue
      fi

      # One date for the whole stage, since make takes equal dates as up to
      # date but reads a few nanoseconds between files as newer.
      sleep 1
      touch -d "@$(date +%s)" "${outputs[@]}"
      renewed=1
      echo "stage_key: $stage reused, dates renewed"
    done
    [ -n "$verdict" ] || exit 0
    echo "$verdict"

    # ORFS takes no hook script as a prerequisite, so a stage whose key
    # changed would look up to date to make. Its saved results, and those of
    # every later stage, are dated back to the epoch, so make rebuilds them.
    aging=0
    for stage in "${STAGES[@]}"; do
      [ "$stage" = "$first_rebuilt" ] && aging=1
      [ $aging = 1 ] || continue
      for file in $(outputs_of "$stage"); do
        [ ! -e "$file" ] || touch -d @0 "$file"
      done
    done
    ;;
  *)
    echo "usage: stage_key.sh store STAGE | refresh" >&2
    exit 2
    ;;
esac
