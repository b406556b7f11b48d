#!/usr/bin/env bash
# ==============================================================================
# xcheck_reset.sh
# Four-state reset check of the RTL in Icarus
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

WORK=build/xcheck
SOURCES=(tb/models/xcheck_sram.sv tb/models/xcheck_models.sv tb/models/fakeram7_128x64.sv
         rtl/*.sv tb/xcheck_tb.sv)

# ------------------------------------------------------------------------------
# One simulation: NAME [DEFINE]
# ------------------------------------------------------------------------------

simulate() {
  local name=$1
  local define=${2:-}
  local log=$WORK/$name.log
  local status=0

  mkdir -p "$WORK"
  if ! iverilog -g2012 -I tb -o "$WORK/$name.vvp" -s xcheck_tb ${define:+-D$define} "${SOURCES[@]}" \
       > "$WORK/$name.compile.log" 2>&1; then
    echo "XCHECK FAIL $name: compilation failed, see $WORK/$name.compile.log"
    return 1
  fi
  vvp -n "$WORK/$name.vvp" > "$log" 2>&1 || status=$?
  xcheck_verdict "$name" "$log" "$status"
}

# ------------------------------------------------------------------------------
# Check, or self-test with core_rst_n held high
# ------------------------------------------------------------------------------

# The self-test leaves the core domain without a reset. The ring and dfe
# domains are not used for it, because their control state is also cleared
# by the core reset and settles from known inputs, so holding their pins high
# leaves no unknown output.
case "${1:-}" in
  "")
    simulate reset
    ;;
  --selftest)
    if simulate hold_core_reset XCHECK_HOLD_CORE_RESET; then
      echo "XCHECK SELFTEST FAIL: the check passed with core_rst_n held high"
      exit 1
    fi
    echo "XCHECK SELFTEST PASS: the check fails with core_rst_n held high"
    ;;
  *)
    echo "usage: $0 [--selftest]" >&2
    exit 2
    ;;
esac
