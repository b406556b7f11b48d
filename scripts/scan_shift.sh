#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation of a gate netlist
# ==============================================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh" || exit 1

SIM_TIMEOUT=${SCAN_SIM_TIMEOUT:-1800}

usage() {
  echo "usage: $0 NETLIST CHAIN_FILE [WORK_DIR]" >&2
  echo "       $0 --selftest NETLIST CHAIN_FILE [WORK_DIR]" >&2
  exit 2
}

# ------------------------------------------------------------------------------
# Netlist and chain file inspection
# ------------------------------------------------------------------------------

# Modes:
#   inspect NETLIST CHAINS LENGTH_HEX  counts and chain ends, writes the lengths
#   cut NETLIST CHAINS CHAIN OUTPUT    netlist with one hop of CHAIN skipped
read -r -d '' NETLIST_TOOL <<'PY'
import re
import sys

CLOCKS = ("core_clk", "dfe_clk", "ring_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACROS = ("fakeram",)


def fail(message, code=1):
    print(f"INSPECT ERROR {message}")
    sys.exit(code)


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain file: {error}", 2)
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*", line)
        if not match:
            fail(f"chain file line {number} not understood: {line}", 2)
        index, clock, length, first, last = match.groups()
        index = int(index)
        if index in chains:
            fail(f"chain {index} listed twice", 2)
        chains[index] = dict(clock=clock, length=int(length),
                             first=first.replace("\\", ""), last=last.replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chain indices are not 0 to N-1: {sorted(chains)}", 2)
    return chains


class Netlist:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist: {error}", 2)
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, re.M)
        if modules != ["ernak_mgs"]:
            fail(f"expected one flat module ernak_mgs, found {modules}", 2)
        self.alias = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        body = self.text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if not match:
                    fail(f"assign not understood: {statement[:120]}", 2)
                self.union(match.group(1), match.group(2))
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                fail(f"statement not understood: {statement[:120]}", 2)
            master, name, pin_text = match.groups()
            name = name.lstrip("\\")
            if master.startswith(MACROS):
                self.instances[name] = (master, {})
                continue
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", pin_text))
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def union(self, first, second):
        self.alias[self.find(first)] = self.find(second)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net_of(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.find(net) if net else None

    # Walk back from a net through buffers, inverters and clock gates to a
    # port or to the pin of another cell.
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None, inversions)
            if net in self.driver:
                name, pin = self.driver[net]
                master = self.instances[name][0]
                if re.match(r"(BUF|HB)", master):
                    net = self.net_of(name, "A")
                    continue
                if re.match(r"INV", master):
                    inversions += 1
                    net = self.net_of(name, "A")
                    continue
                if through_gates and re.match(r"ICG", master):
                    net = self.net_of(name, "CLK")
                    continue
                return ("cell", name, inversions)
            return ("net", net, inversions)
        return ("loop", net, inversions)


def inspect(netlist_path, chains_path, hex_path):
    chains = read_chains(chains_path)
    netlist = Netlist(netlist_path)
    errors = []

    # Scan flops by clock pin
    domain = {}
    plain_flops = []
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("SDF"):
            kind, where, inversions = netlist.source(netlist.net_of(name, "CLK"), through_gates=True)
            if kind != "net" or where not in CLOCKS or inversions % 2:
                errors.append(f"clock of {name} traces to {kind} {where} with {inversions} inversions")
                continue
            domain[name] = where
        elif re.match(r"DFF", master):
            plain_flops.append(name)
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, for example {plain_flops[0]}")

    print("INSPECT  clock      netlist  chains")
    for clock in CLOCKS:
        counted = sum(1 for value in domain.values() if value == clock)
        listed = sum(chain["length"] for chain in chains.values() if chain["clock"] == clock)
        print(f"INSPECT  {clock:9s}  {counted:7d}  {listed:6d}")
        if counted != listed:
            errors.append(f"{clock} has {counted} scan flops but its chains list {listed}")
    for index, chain in chains.items():
        if chain["clock"] not in CLOCKS:
            errors.append(f"chain {index} names unknown clock {chain['clock']}")
    total = sum(chain["length"] for chain in chains.values())
    print(f"INSPECT  {'total':9s}  {len(domain):7d}  {total:6d}")
    if total != len(domain):
        errors.append(f"{len(domain)} scan flops but the chains list {total}")

    # Chain ends against the scan ports
    for index, chain in chains.items():
        for end in ("first", "last"):
            if chain[end] not in netlist.instances:
                errors.append(f"chain {index} {end} flop {chain[end]} is not in the netlist")
            elif domain.get(chain[end]) != chain["clock"]:
                errors.append(f"chain {index} {end} flop is clocked by {domain.get(chain[end])}, not {chain['clock']}")
        if chain["first"] in netlist.instances:
            kind, where, _ = netlist.source(netlist.net_of(chain["first"], "SI"))
            if (kind, where) != ("net", f"scan_in[{index}]"):
                errors.append(f"chain {index} first flop SI comes from {kind} {where}")
        kind, where, _ = netlist.source(netlist.find(f"scan_out[{index}]"))
        if (kind, where) != ("cell", chain["last"]):
            errors.append(f"scan_out[{index}] comes from {kind} {where}, not {chain['last']}")

    with open(hex_path, "w") as hex_file:
        for index in range(len(chains)):
            hex_file.write(f"{chains[index]['length']:x}\n")

    for error in errors[:20]:
        print(f"INSPECT ERROR {error}")
    if errors:
        print(f"INSPECT FAIL {len(errors)} errors")
        sys.exit(1)
    print(f"INSPECT PASS {len(domain)} scan flops in {len(chains)} chains")


# The last flop of the chain takes the SI net of the flop before it, so the
# chain loses one hop and keeps both of its ends.
def cut(netlist_path, chains_path, index, output_path):
    chains = read_chains(chains_path)
    netlist = Netlist(netlist_path)
    last = chains[index]["last"]
    kind, previous, _ = netlist.source(netlist.net_of(last, "SI"))
    if kind != "cell" or not netlist.instances[previous][0].startswith("SDF"):
        fail(f"no flop before {last}: {kind} {previous}", 2)
    new_net = netlist.instances[previous][1]["SI"]
    start = netlist.text.find(f"\\{last} ")
    end = netlist.text.find(";", start)
    statement = netlist.text[start:end]
    changed, count = re.subn(r"\.SI\(\s*(\\\S+|[^\s()]+)\s*\)", lambda _: f".SI({new_net} )", statement)
    if start < 0 or count != 1:
        fail(f"cannot rewrite SI of {last}", 2)
    with open(output_path, "w") as output:
        output.write(netlist.text[:start] + changed + netlist.text[end:])
    print(f"CUT chain {index}: {last} SI now {new_net}, skipping {previous}")


if sys.argv[1] == "inspect":
    inspect(sys.argv[2], sys.argv[3], sys.argv[4])
elif sys.argv[1] == "cut":
    cut(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
else:
    fail(f"unknown mode {sys.argv[1]}", 2)
PY

netlist_tool() {
  python3 -c "$NETLIST_TOOL" "$@"
}

# ------------------------------------------------------------------------------
# One check: NETLIST CHAINS WORK
# ------------------------------------------------------------------------------

# Prints the verdict and returns 0 on a pass, otherwise 1 when the counts or
# chain ends are wrong, plus 2 when the shift fails.
run_check() {
  local netlist=$1
  local chains=$2
  local work=$3
  local inspect_line
  local shift_line
  local status=0

  mkdir -p "$work"
  rm -f "$work/lengths.hex" "$work/shift.vvp"
  INSPECT_STATUS=1
  SHIFT_STATUS=1

  netlist_tool inspect "$netlist" "$chains" "$work/lengths.hex" > "$work/inspect.log" 2>&1
  [ $? -eq 0 ] && INSPECT_STATUS=0
  grep -E '^INSPECT  ' "$work/inspect.log"
  inspect_line=$(grep -E '^INSPECT (PASS|FAIL|ERROR)' "$work/inspect.log" | tail -1)
  [ -n "$inspect_line" ] || inspect_line="INSPECT FAIL no result, see $work/inspect.log"
  [ "$INSPECT_STATUS" -eq 0 ] || grep -E '^INSPECT ERROR' "$work/inspect.log" | head -5

  if [ ! -s "$work/lengths.hex" ]; then
    shift_line="SHIFT FAIL no chain lengths"
  elif ! iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
         "$ROOT/tb/scan_shift_tb.sv" "$ROOT/tb/models/scan_shift_macros.sv" \
         "$netlist" "${CELL_MODELS[@]}" > "$work/compile.log" 2>&1; then
    shift_line="SHIFT FAIL compilation failed, see $work/compile.log"
  else
    timeout "$SIM_TIMEOUT" vvp -n "$work/shift.vvp" +lengths="$work/lengths.hex" \
      > "$work/shift.log" 2>&1
    status=$?
    grep -E '^SHIFT chain' "$work/shift.log"
    shift_line=$(grep -E '^SHIFT (PASS|FAIL)' "$work/shift.log" | tail -1)
    if [ "$status" -ne 0 ]; then
      shift_line="SHIFT FAIL simulation ended with status $status, see $work/shift.log"
    elif [ -z "$shift_line" ]; then
      shift_line="SHIFT FAIL no verdict, see $work/shift.log"
    fi
  fi
  case "$shift_line" in
    "SHIFT PASS"*) SHIFT_STATUS=0 ;;
  esac

  if [ "$INSPECT_STATUS" -eq 0 ] && [ "$SHIFT_STATUS" -eq 0 ]; then
    echo "SCAN PASS ${shift_line#SHIFT PASS }, flop counts by clock and chain ends match"
    return 0
  fi
  echo "SCAN FAIL counts and ends: ${inspect_line#INSPECT }; shift: ${shift_line#SHIFT }"
  return $((INSPECT_STATUS + 2 * SHIFT_STATUS))
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each faulty input must make the shift itself fail, not only the count.
selftest() {
  local netlist=$1
  local chains=$2
  local work=$3
  local failures=0
  local cut_chain
  local grow
  local shrink
  local swap_one
  local swap_two

  mkdir -p "$work"
  cell_models SCAN "$work"

  cut_chain=$(awk 'END { print int(NR / 2) }' "$chains")
  if ! netlist_tool cut "$netlist" "$chains" "$cut_chain" "$work/cut.v" > "$work/cut.log" 2>&1; then
    cat "$work/cut.log"
    echo "SCAN SELFTEST FAIL could not build the cut netlist"
    return 1
  fi
  cat "$work/cut.log"

  # Two chains of one clock, one made a flop longer and one a flop shorter,
  # so the sum per clock still holds
  read -r grow shrink < <(awk '{ if ($2 in first) { print first[$2], $1; exit } first[$2] = $1 }' "$chains")
  awk -v grow="$grow" -v shrink="$shrink" \
    '$1 == grow { $3 += 1 } $1 == shrink { $3 -= 1 } { print }' "$chains" > "$work/wrong_length.txt"

  # Two chains of unequal length exchange their rows
  read -r swap_one swap_two < <(awk '{ length_of[$1] = $3; for (k in length_of) if (length_of[k] != $3) { print k, $1; exit } }' "$chains")
  awk -v one="$swap_one" -v two="$swap_two" \
    '{ if ($1 == one) $1 = two; else if ($1 == two) $1 = one; print }' "$chains" > "$work/swapped.txt"

  # Two simulations at a time
  run_check "$netlist" "$chains" "$work/clean" > "$work/clean.out" &
  local clean_job=$!
  run_check "$work/cut.v" "$chains" "$work/cut" > "$work/cut.out"
  local cut_status=$?
  wait $clean_job
  local clean_status=$?
  run_check "$netlist" "$work/wrong_length.txt" "$work/wrong_length" > "$work/wrong_length.out" &
  local length_job=$!
  run_check "$netlist" "$work/swapped.txt" "$work/swapped" > "$work/swapped.out"
  local swap_status=$?
  wait $length_job
  local length_status=$?

  echo "== clean netlist and chain file"
  cat "$work/clean.out"
  echo "== chain $cut_chain cut one hop short in the netlist"
  cat "$work/cut.out"
  echo "== chain $grow one flop long and chain $shrink one flop short in the chain file"
  cat "$work/wrong_length.out"
  echo "== chains $swap_one and $swap_two swapped in the chain file"
  cat "$work/swapped.out"

  [ "$clean_status" -eq 0 ]        || { echo "SCAN SELFTEST: the clean inputs did not pass"; failures=$((failures + 1)); }
  [ $((cut_status & 2)) -ne 0 ]    || { echo "SCAN SELFTEST: the shift passed with a hop cut"; failures=$((failures + 1)); }
  [ $((length_status & 2)) -ne 0 ] || { echo "SCAN SELFTEST: the shift passed with wrong lengths"; failures=$((failures + 1)); }
  [ "$swap_status" -eq 3 ]         || { echo "SCAN SELFTEST: the shift or the chain ends passed with swapped chains"; failures=$((failures + 1)); }

  if [ "$failures" -ne 0 ]; then
    echo "SCAN SELFTEST FAIL $failures of 4 cases wrong"
    return 1
  fi
  echo "SCAN SELFTEST PASS the clean inputs pass and the cut hop, wrong lengths and swapped chains fail"
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

require_tools SCAN python3 iverilog vvp timeout

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
[ $# -ge 2 ] && [ $# -le 3 ] || usage
netlist=$(realpath -e "$1" 2> /dev/null) || { echo "SCAN FAIL netlist $1 not found"; exit 1; }
chains=$(realpath -e "$2" 2> /dev/null) || { echo "SCAN FAIL chain file $2 not found"; exit 1; }
work=$(realpath -m "${3:-$ROOT/build/scan_shift}")

if [ "$mode" = selftest ]; then
  selftest "$netlist" "$chains" "$work/selftest"
  exit $?
fi
cell_models SCAN "$work"
run_check "$netlist" "$chains" "$work"
