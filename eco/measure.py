#!/usr/bin/env python3
# ==============================================================================
# measure.py
# Wall time and peak memory of one command
# ==============================================================================
"""Run a command and report its wall time and peak memory.

    measure.py NAME LOG COMMAND...

The peak memory is the largest resident set of the command or of any
process below it that was waited for (getrusage of the children, which
Linux keeps as a maximum down the tree). One line is appended to LOG and
printed; the exit status is the command's.
"""
import resource
import subprocess
import sys
import time


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    name, log = sys.argv[1], sys.argv[2]
    start = time.monotonic()
    status = subprocess.call(sys.argv[3:])
    wall = time.monotonic() - start
    peak_kib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    line = (f"{name}: wall {wall / 60:.1f} min, peak memory {peak_kib / 1048576:.2f} GB, "
            f"exit {status}, ended {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}")
    with open(log, "a") as handle:
        handle.write(line + "\n")
    print(f"stage: {line}")
    return status


if __name__ == "__main__":
    sys.exit(main())
