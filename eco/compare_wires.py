#!/usr/bin/env python3
# ==============================================================================
# compare_wires.py
# Nets whose wiring differs between two DEF files
# ==============================================================================
"""Compare the routing of every net that two DEF files share.

    compare_wires.py OLD.def NEW.def [EXCLUDE_LIST]
    compare_wires.py --selftest OLD.def NEW.def [EXCLUDE_LIST]

Nets named in EXCLUDE_LIST (one a line, the nets that an ECO routed again)
are left out. The routing of a net is its statement in the NETS section
from the first '+ ROUTED' on, with white space normalized. The script
prints the count of shared nets, of nets with equal wiring and of nets
whose wiring differs, with the first few names, and exits 1 when a net
differs or when either file has no NETS section.

With --selftest the comparison runs on a copy of NEW's nets in which the
first x coordinate of the first compared net with wiring is moved by one
track (18 database units), and the self-test passes only if that
comparison fails and names the net.
"""
import re
import sys


def read_nets(path):
    nets = {}
    in_nets = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None:
                match = re.match(r"^- (\S+)", stripped)
                if not match:
                    continue
                name = match.group(1)
                parts = [stripped]
            else:
                parts.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(" ".join(parts).split())
                start = text.find("+ ROUTED")
                nets[name] = text[start:] if start >= 0 else ""
                name = None
    if not in_nets:
        sys.exit(f"compare_wires: {path} has no NETS section")
    return nets


def compare(old, new, exclude):
    shared = sorted((set(old) & set(new)) - exclude)
    differ = [net for net in shared if old[net] != new[net]]
    return shared, differ


def main():
    args = sys.argv[1:]
    selftest = bool(args) and args[0] == "--selftest"
    if selftest:
        args = args[1:]
    if len(args) not in (2, 3):
        sys.exit(__doc__)
    old = read_nets(args[0])
    new = read_nets(args[1])
    exclude = set()
    if len(args) == 3:
        with open(args[2]) as handle:
            exclude = {line.strip() for line in handle if line.strip()}
    if selftest:
        target = next(net for net in sorted((set(old) & set(new)) - exclude)
                      if re.search(r"\( (\d+) ", new[net]))
        match = re.search(r"\( (\d+) ", new[target])
        new[target] = (new[target][:match.start(1)] + str(int(match.group(1)) + 18)
                       + new[target][match.end(1):])
        _, differ = compare(old, new, exclude)
        if differ == [target]:
            print(f"PASS: the wiring comparison fails on net {target} with one coordinate moved")
            return 0
        print(f"FAIL: the wiring comparison gave {len(differ)} differing nets for one moved coordinate of {target}")
        return 1
    shared, differ = compare(old, new, exclude)
    verdict = "FAIL" if differ else "PASS"
    print(f"WIRES {verdict} shared nets {len(shared)} (routed nets left out), "
          f"equal wiring {len(shared) - len(differ)}, differing {len(differ)}")
    for net in differ[:10]:
        print(f"  differs: {net}")
    if differ:
        for net in differ[:1]:
            print(f"  old: {old[net][:600]}")
            print(f"  new: {new[net][:600]}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
