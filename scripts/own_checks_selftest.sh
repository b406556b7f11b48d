#!/usr/bin/env bash
# ==============================================================================
# own_checks_selftest.sh
# Own timing and cell reports on broken inputs
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Report settings of the caller would reach every case.
unset CHECK_DB CHECK_SPEF CHECK_MODE CHECK_CORNER CHECK_MODES CHECK_CORNERS CHECK_CHAINS CHECK_SDC_DIR \
  CLOCK_REPORT HOLD_REPORT RISK_REPORT

WORK=${SELFTEST_WORK:-build/own_checks/selftest}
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

# One more buffer, under a name that no flow stage gives
set inst [lindex $flops 1]
set data_iterm [[$block findInst [$inst getName]] findITerm D]
set net [$data_iterm getNet]
set buffer [odb::dbInst_create $block $buffer_cell selftest_unnamed_buffer]
set box [[$block findInst [$inst getName]] getBBox]
place_at $buffer [$box xMin] [$box yMin]
set next [odb::dbNet_create $block selftest_unnamed_net]
$data_iterm disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $next
$data_iterm connect $next
odb::write_db $hold_db $::env(WORK)/hold.odb

# Delay cells on one SRAM clock pin, so its inputs miss hold, and one
# correlator flop moved onto a dfe_clk leaf, so its chain crosses trees
odb::read_db [set risk_db [odb::dbDatabase_create]] $::env(SOURCE_DB)
set block [[$risk_db getChip] getBlock]
set delay_cell [$risk_db findMaster HB4xp67_ASAP7_75t_L]
set macro [$block findInst u_serving_state.u_state_ram.u_macro]
set clock_iterm [$macro findITerm clk]
set net [$clock_iterm getNet]
set box [$macro getBBox]
$clock_iterm disconnect
for { set stage 0 } { $stage < 8 } { incr stage } {
  set buffer [odb::dbInst_create $block $delay_cell selftest_sram_delay_$stage]
  place_at $buffer [expr { [$box xMin] - 2000 }] [expr { [$box yMin] + 300 * $stage }]
  set next [odb::dbNet_create $block selftest_sram_delay_net_$stage]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_iterm connect $net
set dfe_leaf ""
set moved ""
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { $dfe_leaf eq "" && [string match u_dfe_frontend* [$inst getName]] } {
    set dfe_leaf [[$inst findITerm CLK] getNet]
  }
  if { $moved eq "" && [string match u_correlator* [$inst getName]] } {
    set moved $inst
  }
}
set clock_iterm [$moved findITerm CLK]
$clock_iterm disconnect
$clock_iterm connect $dfe_leaf
puts "moved [$moved getName] to [$dfe_leaf getName]"
odb::write_db $risk_db $::env(WORK)/risk.odb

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

# Copies of the SDCs with the clock-path slew limit at 60 ps and at 1000 ps.
# The database is the same in both cases, so only the limit decides.
for limit in 60 1000; do
  mkdir -p "$WORK/sdc_$limit"
  for mode in func shift; do
    sed -E "s/^set_max_transition -clock_path [0-9.]+ /set_max_transition -clock_path $limit /" \
      "constraints/$mode.sdc" > "$WORK/sdc_$limit/$mode.sdc"
    if ! grep -q "^set_max_transition -clock_path $limit " "$WORK/sdc_$limit/$mode.sdc"; then
      echo "SELFTEST FAIL constraints/$mode.sdc sets no clock-path slew limit to replace"
      exit 1
    fi
  done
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

# The log of an earlier case must also hold a line that matches PATTERN.
expect_line() {
  local name=$1
  local pattern=$2
  if grep -Eq "$pattern" "$WORK/$name.log"; then
    echo "SELFTEST PASS $name: $(grep -E "$pattern" "$WORK/$name.log" | head -1)"
  else
    echo "SELFTEST FAIL $name: no line matching '$pattern', see $WORK/$name.log"
    failures=$((failures + 1))
  fi
}

# The script must print a line that matches PATTERN and none that matches
# REJECT. Its exit status is not judged, since other checks may fail.
expect_clean() {
  local name=$1
  local pattern=$2
  local reject=$3
  local script=$4
  shift 4
  local log=$WORK/$name.log

  env REPORT_DIR="$WORK/$name" "$@" "${OPENROAD[@]}" "$script" > "$log" 2>&1 || true
  if grep -Eq "$pattern" "$log" && ! grep -Eq "$reject" "$log"; then
    echo "SELFTEST PASS $name: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "SELFTEST FAIL $name: '$pattern' missing or '$reject' present, see $log"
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
  CHECK_DB="$SOURCE_DB" CHECK_SDC_DIR="$WORK/sdc_60" CHECK_MODES=func CHECK_CORNERS=SS
expect_clean clock_slew_loose '^core_clk +core_clk +all +[0-9]+ +[0-9.]+ +0 +1000 +pass' \
  'CLOCK FAIL .*(slew|no slew)' scripts/clock_report.tcl \
  CHECK_DB="$SOURCE_DB" CHECK_SDC_DIR="$WORK/sdc_1000" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail clock_missing 'CLOCK FAIL' scripts/clock_report.tcl \
  CHECK_DB="$WORK/missing.odb" CHECK_MODES=func CHECK_CORNERS=SS
expect_fail hold_area 'HOLD FAIL hold buffers' scripts/hold_buffers.tcl \
  CHECK_DB="$WORK/hold.odb" CHECK_MODES=shift CHECK_CORNERS=FF
expect_line hold_area 'HOLD FAIL shift FF: buffer selftest_unnamed_buffer .* carries no name'
expect_fail hold_missing 'HOLD FAIL' scripts/hold_buffers.tcl \
  CHECK_DB="$WORK/missing.odb" CHECK_MODES=func CHECK_CORNERS=SS
expect_clean risk_control '^Hops between flops on different clock trees: 0$' \
  'RISK FAIL shift FF: SRAM u_serving_state' scripts/shift_risk.tcl CHECK_DB="$SOURCE_DB" CHECK_CORNERS=FF
expect_fail risk_sram 'RISK FAIL shift FF: SRAM u_serving_state.u_state_ram.u_macro: [0-9]+ input pins under zero' \
  scripts/shift_risk.tcl CHECK_DB="$WORK/risk.odb" CHECK_CHAINS="$(dirname "$SOURCE_DB")/scan_chains.txt" \
  CHECK_CORNERS=FF
expect_line risk_sram '^Hops between flops on different clock trees: [12]$'
expect_fail risk_chains 'RISK FAIL shift FF: chain list .* is not readable' scripts/shift_risk.tcl \
  CHECK_DB="$SOURCE_DB" CHECK_CHAINS="$WORK/missing_chains.txt" CHECK_CORNERS=FF
expect_fail cell_slvt 'CELL FAIL SLVT' scripts/cell_report.tcl CHECK_DB="$WORK/slvt.odb"
expect_fail cell_missing 'CELL FAIL' scripts/cell_report.tcl CHECK_DB="$WORK/missing.odb"

if [ "$failures" -ne 0 ]; then
  echo "SELFTEST FAIL $failures cases"
  exit 1
fi
echo "SELFTEST PASS"
