#!/usr/bin/env bash
# ==============================================================================
# own_checks_selftest.sh
# Clock, hold-buffer and cell reports on broken databases
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

WORK=build/own_checks/selftest
SOURCE_DB=${SELFTEST_DB:-build/flow/results/asap7/ernak_mgs/base/6_final.odb}
OPENROAD=(openroad -no_init -no_splash -threads 2 -exit)
failures=0

if [ ! -r "$SOURCE_DB" ]; then
  echo "SELFTEST FAIL database $SOURCE_DB is not readable"
  exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# ------------------------------------------------------------------------------
# Broken databases
# ------------------------------------------------------------------------------

cat > "$WORK/break.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc logic_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  return $area
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Eight delay cells in the far corner on one correlator flop's clock, so
# the flop's arrival moves by some hundreds of ps over a long, slow wire.
foreach inst $flops {
  if { [string match u_correlator* [$inst getName]] } {
    set victim $inst
    break
  }
}
set clock_iterm [$victim findITerm CLK]
set net [$clock_iterm getNet]
$clock_iterm disconnect
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]
for { set stage 0 } { $stage < 8 } { incr stage } {
  set buffer [odb::dbInst_create $block $delay_cell selftest_clock_delay_$stage]
  place_at $buffer [expr { [$core xMax] - 2000 }] [expr { [$core yMax] - 2000 - 300 * $stage }]
  set next [odb::dbNet_create $block selftest_clock_delay_net_$stage]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_iterm connect $net
puts "delayed clock of [$victim getName]"
odb::write_db $db $::env(WORK)/skew.odb

# Hold buffers named as repair_timing names them, one before the D pin of
# every other flop, until they pass 12% of the standard-cell area.
odb::read_db [set hold_db [odb::dbDatabase_create]] $::env(SOURCE_DB)
set block [[$hold_db getChip] getBlock]
set buffer_cell [$hold_db findMaster BUFx12f_ASAP7_75t_R]
set buffer_area [expr { double([$buffer_cell getWidth]) * [$buffer_cell getHeight] }]
set base_area [logic_area $block]
set count 0
set index 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [incr index] % 2 } {
    continue
  }
  if { $count * $buffer_area > 0.12 * ($base_area + $count * $buffer_area) } {
    break
  }
  set data_iterm [$inst findITerm D]
  set net [$data_iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_cell hold[expr { 900000 + $count }]]
  set box [$inst getBBox]
  place_at $buffer [$box xMin] [$box yMin]
  set next [odb::dbNet_create $block net[expr { 900000 + $count }]]
  $data_iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $data_iterm connect $next
  incr count
}
puts "inserted $count hold buffers"
odb::write_db $hold_db $::env(WORK)/hold.odb

# SLVT in place of LVT and RVT until 40% of the cells are SLVT
odb::read_db [set vt_db [odb::dbDatabase_create]] $::env(SOURCE_DB)
set block [[$vt_db getChip] getBlock]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
    lappend cells $inst
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
foreach inst $cells {
  if { $slvt > 0.40 * [llength $cells] } {
    break
  }
  set name [[$inst getMaster] getName]
  if { [regsub {_(L|R)$} $name _SL swapped] } {
    set master [$vt_db findMaster $swapped]
    if { $master ne "NULL" && [$inst swapMaster $master] } {
      incr slvt
    }
  }
}
puts "swapped to $slvt SLVT of [llength $cells] cells"
odb::write_db $vt_db $::env(WORK)/slvt.odb
EOF

SOURCE_DB=$SOURCE_DB WORK=$WORK "${OPENROAD[@]}" "$WORK/break.tcl" > "$WORK/break.log" 2>&1 || {
  echo "SELFTEST FAIL broken databases not built, see $WORK/break.log"
  exit 1
}

# The SDCs with a clock-path slew limit, so the slew reading runs
mkdir -p "$WORK/sdc"
for mode in func shift; do
  cp "constraints/$mode.sdc" "$WORK/sdc/$mode.sdc"
  echo 'set_max_transition -clock_path 60 [all_clocks]' >> "$WORK/sdc/$mode.sdc"
done

# ------------------------------------------------------------------------------
# One case: NAME PATTERN SCRIPT [VARIABLE=VALUE ...]
# ------------------------------------------------------------------------------

# The script must exit non-zero and print a line that matches PATTERN.
expect_fail() {
  local name=$1
  local pattern=$2
  local script=$3
  shift 3
  local log=$WORK/$name.log
  local status=0

  env REPORT_DIR="$WORK/$name" "$@" "${OPENROAD[@]}" "$script" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "SELFTEST PASS $name: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "SELFTEST FAIL $name: exit $status, no line matching '$pattern', see $log"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

expect_fail clock_skew 'CLOCK FAIL func SS: core_clk skew' scripts/clock_report.tcl \
  CHECK_DB="$WORK/skew.odb" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail clock_insertion 'CLOCK FAIL shift FF: scan_clk \(core tree\) (insertion delay|skew)' \
  scripts/clock_report.tcl CHECK_DB="$WORK/skew.odb" CHECK_MODES=shift CHECK_CORNERS=FF
expect_fail clock_slew 'CLOCK FAIL func SS: [0-9]+ pins of the core_clk tree over' scripts/clock_report.tcl \
  CHECK_DB="$WORK/skew.odb" CHECK_SDC_DIR="$WORK/sdc" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail clock_missing 'CLOCK FAIL' scripts/clock_report.tcl \
  CHECK_DB="$WORK/missing.odb" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail hold_area 'HOLD FAIL hold buffers' scripts/hold_buffers.tcl \
  CHECK_DB="$WORK/hold.odb" CHECK_MODES=shift CHECK_CORNERS=FF
expect_fail hold_missing 'HOLD FAIL' scripts/hold_buffers.tcl \
  CHECK_DB="$WORK/missing.odb" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail cell_slvt 'CELL FAIL SLVT' scripts/cell_report.tcl CHECK_DB="$WORK/slvt.odb"
expect_fail cell_missing 'CELL FAIL' scripts/cell_report.tcl CHECK_DB="$WORK/missing.odb"

if [ "$failures" -ne 0 ]; then
  echo "SELFTEST FAIL $failures cases"
  exit 1
fi
echo "SELFTEST PASS"
