#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Supply bump feed points for the IR analysis
# ==============================================================================

# Prints the [power] sources of signoff/ernak_mgs.common.toml. Bumps stand in rows
# 25 um apart, VDD and VSS alternating along each row and from row to row, so
# each rail has a 50 um pitch in x and in y. A bump is a 16 um pad over one
# M9 strap of its rail, which it feeds at three points across the pad.

# M9 strap centres of each rail (um), from the power grid of flow/pdn.tcl:
# 1.6 um straps, 25.2 um pitch per rail, the two rails 3.2 um apart.
VDD_STRAPS = [7.36 + 25.2 * k for k in range(9)]
VSS_STRAPS = [4.16 + 25.2 * k for k in range(9)]
ROWS = [10.32 + 25.0 * k for k in range(7)]
PAD_POINTS = (-6.0, 0.0, 6.0)


def bumps(rail):
    points = []
    for row, y in enumerate(ROWS):
        # Even rows take the even straps of VDD and the odd straps of VSS,
        # odd rows the other way round.
        if rail == "VDD":
            straps = VDD_STRAPS[row % 2::2]
        else:
            straps = VSS_STRAPS[(row + 1) % 2::2]
        for x in straps:
            points.extend((x, y + offset) for offset in PAD_POINTS)
    return points


def main():
    print("[power]")
    for rail in ("VDD", "VSS"):
        points = bumps(rail)
        print(f"sources.{rail} = [")
        for x, y in points:
            print(f'  ["M9", {x:7.2f}, {y:7.2f}],')
        print("]")


if __name__ == "__main__":
    main()
