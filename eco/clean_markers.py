#!/usr/bin/env python3
# ==============================================================================
# clean_markers.py
# Nets and keep-out boxes for a cleanup round of the ECO route
# ==============================================================================
"""Read the router's marker report of a cleanup round.

    clean_markers.py REPORT ROUTED_LIST LIMIT NETS_OUT BOXES_OUT ROUTED_OUT

REPORT is the output of drt::check_drc (eco/eco1_drc.tcl). ROUTED_LIST
names every net that the ECO has routed so far. A marker counts when one of
its nets is on that list; markers between held nets alone are release
1.0's wiring, which the ECO leaves as it is (the sign-off routing check
judges it there).

For each counted marker, its routed nets are routed again. A held net of a
counted marker is routed again too while the list of routed nets stays
within LIMIT (the ECO's target on rerouted nets less a margin); otherwise
the marker's box, grown by 2 nm, becomes a keep-out box on its layer. The
nets go to NETS_OUT, the boxes to BOXES_OUT (layer and corners in database
units), and the routed list with the new nets to ROUTED_OUT. The script
prints 'MARKERS n' with the count of counted markers, and fails on a report
line that it cannot read.
"""
import re
import sys

BLOCK = re.compile(
    r"violation type: (?P<kind>.*)\n\s*srcs:(?P<srcs>.*)\n\s*bbox = "
    r"\((?P<x0>[-0-9.]+), (?P<y0>[-0-9.]+)\) - \((?P<x1>[-0-9.]+), (?P<y1>[-0-9.]+)\) "
    r"on Layer (?P<layer>\S+)")


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    report, routed_list, limit, nets_out, boxes_out, routed_out = sys.argv[1:]
    limit = int(limit)
    text = open(report).read()
    markers = list(BLOCK.finditer(text))
    if len(markers) != text.count("violation type:"):
        sys.exit(f"clean_markers: {text.count('violation type:') - len(markers)} markers of {report} "
                 f"could not be read")
    routed = [line.strip() for line in open(routed_list) if line.strip()]
    routed_set = set(routed)
    counted = []
    for marker in markers:
        nets = [src[4:] for src in marker.group("srcs").split() if src.startswith("net:")]
        if any(net in routed_set for net in nets):
            counted.append((marker, nets))
    again = set()
    added = []
    boxes = []
    for marker, nets in counted:
        held = [net for net in nets if net not in routed_set and net not in added]
        again.update(net for net in nets if net in routed_set)
        if held and len(routed) + len(added) + len(held) <= limit:
            added.extend(held)
            again.update(held)
            continue
        if any(net not in routed_set and net not in added for net in nets):
            x0, y0, x1, y1 = (round(float(marker.group(k)) * 1000) for k in ("x0", "y0", "x1", "y1"))
            boxes.append(f"{marker.group('layer')} {x0 - 2} {y0 - 2} {x1 + 2} {y1 + 2}")
    with open(nets_out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(again)))
    with open(boxes_out, "w") as handle:
        handle.write("".join(f"{box}\n" for box in boxes))
    with open(routed_out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in routed + added))
    print(f"MARKERS {len(counted)} ({len(markers)} in the report), {len(again)} nets to route again, "
          f"{len(added)} of them held until now, {len(boxes)} keep-out boxes, "
          f"{len(routed) + len(added)} nets routed by the ECO")


if __name__ == "__main__":
    main()
