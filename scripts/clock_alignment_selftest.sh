#!/usr/bin/env bash
# ==============================================================================
# clock_alignment_selftest.sh
# The clock alignment report on constraints that break the alignment
# ==============================================================================

# The functional SDC gets a source latency of 500 ps on core_clk, so that
# the paths from dfe_clk to core_clk miss hold by several hundred ps. The
# report must then end with an error and name that miss.

set -euo pipefail
cd "$(dirname "$0")/.."

unset CHECK_MODE CHECK_CORNER CHECK_MODES CHECK_CORNERS CHECK_SDC_DIR ALIGN_REPORT

WORK=${SELFTEST_WORK:-build/own_checks/align_selftest}
SOURCE_DB=${SELFTEST_DB:-build/flow/results/asap7/ernak_mgs/base/6_final.odb}
SOURCE_SPEF=${SELFTEST_SPEF:-${SOURCE_DB%.odb}.spef}

for file in "$SOURCE_DB" "$SOURCE_SPEF" constraints/func.sdc; do
  if [ ! -r "$file" ]; then
    echo "ALIGN SELFTEST FAIL $file is not readable"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK/sdc"
cp constraints/func.sdc "$WORK/sdc/func.sdc"
echo 'set_clock_latency -source 500 [get_clocks core_clk]' >> "$WORK/sdc/func.sdc"

status=0
env CHECK_DB="$SOURCE_DB" CHECK_SPEF="$SOURCE_SPEF" CHECK_SDC_DIR="$WORK/sdc" \
  CHECK_MODES=func CHECK_CORNERS=FF REPORT_DIR="$WORK" \
  openroad -no_init -no_splash -threads 2 -exit scripts/clock_alignment.tcl \
  > "$WORK/report.log" 2>&1 || status=$?

if [ "$status" -eq 0 ]; then
  tail -20 "$WORK/report.log"
  echo "ALIGN SELFTEST FAIL the report passed core_clk 500 ps late"
  exit 1
fi
if ! grep -q '^ALIGN FAIL func FF: hold slack -[0-9.]* ps from dfe_clk to core_clk' "$WORK/report.log"; then
  tail -20 "$WORK/report.log"
  echo "ALIGN SELFTEST FAIL the report ended with status $status but did not name the dfe_clk to core_clk hold miss"
  exit 1
fi
grep '^ALIGN FAIL' "$WORK/report.log"
echo "ALIGN SELFTEST PASS the report rejects core_clk 500 ps late"
