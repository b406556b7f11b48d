#!/usr/bin/env python3
# ==============================================================================
# check_lanes.py
# Search schedule at every LANES, and peak-floor cases
# ==============================================================================

import argparse
import collections
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.check_peak_floor import check_peak_floor
from model.ernak_model import (DOPPLER_BINS, HYPOTHESES, PSS_COUNT, PSS_LENGTH,
                               WINDOW_WORDS, schedule_cycles, slot_schedule,
                               window_cycle_limit)

LANES_RANGE = range(12, 21)

# The energies of the last slot are squared and written after it.
DRAIN_CYCLES = 200


def check_lanes(lanes, last_sample=WINDOW_WORDS - 1, mask=True):
    """Return the list of faults in the schedule at this LANES."""
    faults = []
    written = collections.Counter()
    total = 0

    for slot in slot_schedule(lanes, last_sample, mask):
        name = "pass %d bin %d" % (slot["pass"], slot["doppler"])
        total += len(slot["cycles"])

        # Slot length
        if len(slot["cycles"]) != lanes + PSS_LENGTH:
            faults.append("%s: %d cycles, expected %d"
                          % (name, len(slot["cycles"]), lanes + PSS_LENGTH))

        # Reads inside the window
        for kind, address in slot["cycles"]:
            if address is not None and not 0 <= address < WINDOW_WORDS:
                faults.append("%s: read of sample %d" % (name, address))

        # Lane operands
        read = set(slot["reads"])
        for lane, operands in slot["operands"].items():
            expected = [slot["first"] + lane + t for t in range(PSS_LENGTH)]
            if operands != expected:
                faults.append("%s: lane %d does not accumulate samples %d to %d"
                              % (name, lane, expected[0], expected[-1]))
            elif not set(operands) <= read:
                faults.append("%s: lane %d uses a sample that was not read" % (name, lane))

        # Energy writes
        addresses = collections.Counter((pss, address) for pss, address, lane in slot["writes"])
        for (pss, address), count in addresses.items():
            if count > 1:
                faults.append("%s: energy word %d of PSS %d written %d times"
                              % (name, address, pss, count))
        for pss, address, lane in slot["writes"]:
            if slot["first"] + lane != address:
                faults.append("%s: lane %d writes energy word %d" % (name, lane, address))
            written[(pss, address, slot["doppler"])] += 1

    # One write per hypothesis and bin
    for pss in range(PSS_COUNT):
        for address in range(HYPOTHESES):
            for doppler in range(DOPPLER_BINS):
                count = written[(pss, address, doppler)]
                if count != 1:
                    faults.append("energy word %d of PSS %d bin %d written %d times per window"
                                  % (address, pss, doppler, count))

    if total != schedule_cycles(lanes):
        faults.append("window of %d cycles, expected %d" % (total, schedule_cycles(lanes)))
    if total + DRAIN_CYCLES > window_cycle_limit(lanes):
        faults.append("window of %d + %d cycles over the limit of %d"
                      % (total, DRAIN_CYCLES, window_cycle_limit(lanes)))

    return faults, total


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the search schedule at LANES 12 to 20 and the peak floor.")
    parser.add_argument("--stream-end-shift", type=int, default=0,
                        help="move the last streamed sample from 511 by this many samples")
    parser.add_argument("--no-mask", action="store_true",
                        help="do not mask lanes above hypothesis 255")
    arguments = parser.parse_args(argv)

    last_sample = WINDOW_WORDS - 1 + arguments.stream_end_shift
    failed = 0
    for lanes in LANES_RANGE:
        faults, total = check_lanes(lanes, last_sample, not arguments.no_mask)
        status = "FAIL" if faults else "PASS"
        detail = "; ".join(faults[:3]) + (" (%d faults)" % len(faults) if faults else "")
        print("LANES %2d  slot %3d  window %5d  limit %5d  %s  %s"
              % (lanes, lanes + PSS_LENGTH, total, window_cycle_limit(lanes), status, detail))
        failed += bool(faults)

    # Peak-list floor
    print()
    failed += check_peak_floor()

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
