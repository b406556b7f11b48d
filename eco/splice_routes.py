#!/usr/bin/env python3
# ==============================================================================
# splice_routes.py
# Routed nets of the ECO spliced into a DEF
# ==============================================================================

import sys


def fail(message):
    print(f"SPLICE FAIL {message}")
    sys.exit(1)


def read_nets(path):
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = lines.index("END NETS")
    except (StopIteration, ValueError):
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            fail(f"{path} line {index + 1} does not start a net: {line[:80]}")
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
            if last >= end:
                fail(f"{path}: net {name} has no end")
        entries[name] = lines[index:last + 1]
        order.append(name)
        index = last + 1
    return lines, start, end, order, entries


def main():
    if len(sys.argv) != 5:
        print("usage: splice_routes.py DEF_IN DEF_ROUTED NET_LIST DEF_OUT")
        sys.exit(2)
    def_in, def_routed, net_list, def_out = sys.argv[1:]

    lines, start, end, order, entries = read_nets(def_in)
    _, _, _, routed_order, routed = read_nets(def_routed)
    names = [name for name in open(net_list).read().split() if name]

    if sorted(order) != sorted(routed_order):
        fail(f"the two DEF files hold different nets ({len(order)} and {len(routed_order)})")
    for name in names:
        if name not in entries:
            fail(f"routed net {name} is not in {def_in}")
        if "+ ROUTED" not in " ".join(routed[name]):
            fail(f"net {name} has no wiring in {def_routed}")
        entries[name] = routed[name]

    out = lines[:start + 1]
    for name in order:
        out.extend(entries[name])
    out.extend(lines[end:])
    open(def_out, "w").write("\n".join(out))
    print(f"SPLICE {len(names)} routed nets taken into {len(order)} nets")


main()
