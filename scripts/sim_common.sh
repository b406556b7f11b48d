# ==============================================================================
# sim_common.sh
# Cell models and verdicts shared by the Icarus checks
# ==============================================================================

# TAG is the first word of the caller's result lines (SCAN or XCHECK).

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_FILES=(asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020
            asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101
            asap7sc7p5t_SIMPLE_RVT_TT_201020 empty)

# ------------------------------------------------------------------------------
# Tools: TAG TOOL...
# ------------------------------------------------------------------------------

require_tools() {
  local tag=$1
  shift
  for tool in "$@"; do
    if ! command -v "$tool" > /dev/null; then
      echo "$tag FAIL $tool not found"
      exit 1
    fi
  done
}

# ------------------------------------------------------------------------------
# Cell models: TAG WORK
# ------------------------------------------------------------------------------

# The PDK models cover the R cells only, so the L and SL names are made from
# them by renaming. The copies stay in the work folder.
cell_models() {
  local tag=$1
  local work=$2
  local library=$work/cells
  mkdir -p "$library"
  CELL_MODELS=()
  for file in "${CELL_FILES[@]}"; do
    if [ ! -f "$CELL_DIR/$file.v" ]; then
      echo "$tag FAIL cell model $CELL_DIR/$file.v not found"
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
# Reset check verdict: NAME LOG STATUS
# ------------------------------------------------------------------------------

# Prints the bench's verdict line and returns 0 only for a PASS line from a
# simulation that ended cleanly.
xcheck_verdict() {
  local name=$1
  local log=$2
  local status=$3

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
