#!/usr/bin/env bash
# ==============================================================================
# eco1_clean.sh
# Cleanup rounds of the ECO route
# ==============================================================================

# The route stage routes the changed nets in a scratch copy in which every
# held net is a fixed special wire. The router keeps its spacing rule
# against those wires but not the corner-spacing and end-of-line rules, so
# the merged database of run eco1c held 218 router markers between routed
# and held nets (sign-off routing check) and 83 corner-spacing errors in
# the DRC deck. Each round here checks the database around the patch with
# the router's own checker (eco1_drc.tcl), routes again the nets of the
# markers that involve a routed net (eco1_route.tcl, with held nets of
# those markers routed too while the ECO's routed nets stay within
# ECO_CLEAN_LIMIT, and keep-out boxes at the other markers), and splices
# and merges the result as the route stage does. It stops when no such
# marker is left or after ECO_CLEAN_ROUNDS rounds, and then fails if one
# is left.
#
# Environment: ECO_FLOW_HOME, ECO_FLOW_CONFIG, ECO_FLOW_WORK, ECO_DONT_USE
# and ECO_CORES (the ORFS call, as for the other ECO stages), ECO_RESULTS,
# ECO_WORK, ECO_DIR, PYTHON, ECO_CLEAN_ROUNDS, ECO_CLEAN_LIMIT.

set -euo pipefail

orfs=(make --no-print-directory -C "$ECO_FLOW_HOME" DESIGN_CONFIG="$ECO_FLOW_CONFIG"
      WORK_HOME="$ECO_FLOW_WORK" "DONT_USE_CELLS=$ECO_DONT_USE" NUM_CORES="$ECO_CORES")

results=$ECO_RESULTS
work=$ECO_WORK
rounds=$ECO_CLEAN_ROUNDS
current=$results/5_9_eco1_merged.odb
routed=$work/routed_nets.txt
log=$work/clean_rounds.txt
: > "$log"

cp "$routed" "$work/clean_routed_0.txt"
for round in $(seq 1 $((rounds + 1))); do
  report=$results/5_9_eco1_clean_$round.rpt
  env ECO_INPUT_DB="$current" ECO_CELLS_FILE="$work/cells_shift.txt" ECO_DRC_REPORT="$report" \
    "${orfs[@]}" run RUN_SCRIPT="$ECO_DIR/eco1_drc.tcl" RUN_LOG_NAME_STEM="5_9_eco1_check_$round"
  summary=$($PYTHON "$ECO_DIR/clean_markers.py" "$report" "$work/clean_routed_$((round - 1)).txt" \
    "$ECO_CLEAN_LIMIT" "$work/clean_nets_$round.txt" "$work/clean_boxes_$round.txt" \
    "$work/clean_routed_$round.txt")
  echo "check $round: $summary" | tee -a "$log"
  count=$(echo "$summary" | awk '/^MARKERS/ { print $2 }')
  if [ "$count" = 0 ]; then
    break
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "clean: $count markers of routed nets are left after $rounds rounds" | tee -a "$log"
    exit 1
  fi
  env ECO_INPUT_DB="$current" ECO_CELLS_FILE="$work/cells_shift.txt" \
    ECO_REROUTE_NETS="$work/clean_nets_$round.txt" ECO_BLOCKAGES="$work/clean_boxes_$round.txt" \
    ECO_DEF_IN="$results/5_9_eco1_clean_in_$round.def" ECO_DEF_ROUTED="$results/5_9_eco1_clean_routed_$round.def" \
    ECO_ROUTED_NETS="$work/clean_round_nets_$round.txt" \
    "${orfs[@]}" run RUN_SCRIPT="$ECO_DIR/eco1_clean_route.tcl" RUN_LOG_NAME_STEM="5_9_eco1_clean_route_$round"
  $PYTHON "$ECO_DIR/splice_routes.py" "$results/5_9_eco1_clean_in_$round.def" \
    "$results/5_9_eco1_clean_routed_$round.def" "$work/clean_round_nets_$round.txt" \
    "$results/5_9_eco1_clean_spliced_$round.def"
  env ECO_DEF_SPLICED="$results/5_9_eco1_clean_spliced_$round.def" \
    ECO_OUTPUT_DB="$results/5_9_eco1_clean_$round.odb" \
    "${orfs[@]}" run RUN_SCRIPT="$ECO_DIR/eco1_route_merge.tcl" RUN_LOG_NAME_STEM="5_9_eco1_clean_merge_$round"
  rm -f "$results"/5_9_eco1_clean_in_$round.def "$results"/5_9_eco1_clean_routed_$round.def
  current=$results/5_9_eco1_clean_$round.odb
done

cp "$current" "$results/5_9_eco1_clean.odb"
cp "$work/clean_routed_$round.txt" "$work/routed_nets_clean.txt"
echo "clean: $(wc -l < "$work/routed_nets_clean.txt") nets routed by the ECO, database $(basename "$current")" | tee -a "$log"
