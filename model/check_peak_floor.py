#!/usr/bin/env python3
# ==============================================================================
# check_peak_floor.py
# Peak-list floor cases of the reference model
# ==============================================================================

import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.ernak_model import (BIN_MAX, DOPPLER_BINS, HYPOTHESES, MASK64, PEAK_ENTRIES,
                               PSS_COUNT, WINDOW_WORDS, EnergyStore, correlation_array,
                               energies)

LANES        = 12
ENERGY_SHIFT = 20

# A window of zero samples gives zero energies, so every candidate is the bin
# value loaded into the store.
ZERO_WINDOW = [0] * WINDOW_WORDS


def offered(before, window, fresh, lanes=LANES, energy_shift=ENERGY_SHIFT):
    """Candidates of one window in offer order: pass, Doppler bin, tau, PSS."""
    energy = energies(correlation_array(window, 0, 0, lanes), energy_shift)
    candidates = []
    for first in range(0, HYPOTHESES, lanes):
        for doppler in range(DOPPLER_BINS):
            for tau in range(first, min(first + lanes, HYPOTHESES)):
                for pss in range(PSS_COUNT):
                    e = int(energy[pss, tau, doppler])
                    if fresh and doppler == 0:
                        value = e
                    else:
                        value = min(((before[pss][tau] >> (16 * doppler)) & 0xFFFF) + e, BIN_MAX)
                    candidates.append((value, pss, tau, doppler))
    return candidates


def expected_peaks(candidates, floor):
    """Stable sort of the candidates that reach the floor, first four."""
    kept = [entry for entry in candidates if entry[0] >= floor]
    return sorted(kept, key=lambda entry: -entry[0])[:PEAK_ENTRIES]


def search(before, window, fresh, floor=None):
    """Peak list and store words after one window from the given store."""
    store = EnergyStore()
    store.words = [row[:] for row in before]
    if floor is None:
        peaks = store.search_window(window, 0, 0, ENERGY_SHIFT, fresh, LANES)
    else:
        peaks = store.search_window(window, 0, 0, ENERGY_SHIFT, fresh, LANES, floor)
    return peaks, store.words


def bin_store(bins, fill=0):
    """Store words with every bin at fill except the (pss, tau, d) given."""
    word = sum(fill << (16 * doppler) for doppler in range(DOPPLER_BINS))
    words = [[word] * HYPOTHESES for _ in range(PSS_COUNT)]
    for (pss, tau, doppler), value in bins.items():
        shift = 16 * doppler
        words[pss][tau] = (words[pss][tau] & ~(0xFFFF << shift)) | (value << shift)
    return words


def check_peak_floor(seed=3):
    """Run the floor cases, print one line each, return the failure count."""
    rng = np.random.default_rng(seed)
    failures = 0

    def report(name, passed, detail=""):
        nonlocal failures
        failures += not passed
        print("%-44s %s  %s" % (name, "PASS" if passed else "FAIL", detail))

    # Random window and store, bins kept clear of saturation
    window = [int(w) for w in rng.integers(0, 2 ** 63, WINDOW_WORDS, dtype=np.uint64)]
    random_store = [[int(w) & 0x3FFF3FFF3FFF3FFF for w in rng.integers(0, 2 ** 63, HYPOTHESES)]
                    for _ in range(PSS_COUNT)]
    candidates = offered(random_store, window, False)
    top = max(entry[0] for entry in candidates)
    base_peaks, base_words = search(random_store, window, False, 0)

    # Floor above every candidate
    peaks, words = search(random_store, window, False, top + 1)
    report("floor above every candidate", peaks == [],
           "floor %d, %d entries" % (top + 1, len(peaks)))
    report("floor leaves the energy store alone", words == base_words,
           "floor %d against floor 0" % (top + 1))

    # Floor equal to a value
    bins = {(1, 5, 0): 900, (0, 40, 2): 700, (2, 3, 1): 500, (0, 200, 3): 500, (2, 100, 1): 300}
    hand_store = bin_store(bins)
    peaks, _ = search(hand_store, ZERO_WINDOW, False, 700)
    expected = [(900, 1, 5, 0), (700, 0, 40, 2)]
    report("floor equal to a value, hand-set bins", peaks == expected, str(peaks))
    peaks, _ = search(hand_store, ZERO_WINDOW, False, 500)
    expected = [(900, 1, 5, 0), (700, 0, 40, 2), (500, 2, 3, 1), (500, 0, 200, 3)]
    report("floor equal to two tied values", peaks == expected, str(peaks))
    ranked = sorted({entry[0] for entry in candidates}, reverse=True)
    floor = ranked[2]
    peaks, _ = search(random_store, window, False, floor)
    report("floor equal to the third value, random bins",
           peaks == expected_peaks(candidates, floor) and peaks[-1][0] == floor,
           "floor %d, %d entries" % (floor, len(peaks)))

    # Floor 65535 with saturated bins
    saturated = {(2, 7, 0): BIN_MAX, (0, 7, 1): BIN_MAX, (1, 130, 1): BIN_MAX,
                 (0, 30, 2): BIN_MAX, (1, 12, 3): BIN_MAX, (2, 255, 3): BIN_MAX}
    peaks, _ = search(bin_store(saturated, BIN_MAX - 1), ZERO_WINDOW, False, BIN_MAX)
    expected = [(BIN_MAX, 2, 7, 0), (BIN_MAX, 0, 7, 1), (BIN_MAX, 1, 12, 3), (BIN_MAX, 0, 30, 2)]
    report("floor 65535, six saturated bins", peaks == expected, str(peaks))
    all_ones = [[MASK64] * HYPOTHESES for _ in range(PSS_COUNT)]
    peaks, _ = search(all_ones, window, False, BIN_MAX)
    expected = [(BIN_MAX, 0, 0, 0), (BIN_MAX, 1, 0, 0), (BIN_MAX, 2, 0, 0), (BIN_MAX, 0, 1, 0)]
    report("floor 65535, every bin saturated", peaks == expected, str(peaks))

    # Floor 0 against the release 1.0 rule
    default_peaks, default_words = search(random_store, window, False)
    report("floor 0 as release 1.0, random bins",
           base_peaks == expected_peaks(candidates, 0) == default_peaks
           and base_words == default_words,
           str(base_peaks))
    zero_store = [[0] * HYPOTHESES for _ in range(PSS_COUNT)]
    peaks, _ = search(zero_store, ZERO_WINDOW, True, 0)
    default_peaks, _ = search(zero_store, ZERO_WINDOW, True)
    expected = [(0, 0, 0, 0), (0, 1, 0, 0), (0, 2, 0, 0), (0, 0, 1, 0)]
    report("floor 0 as release 1.0, zero energies", peaks == expected == default_peaks, str(peaks))

    return failures


if __name__ == "__main__":
    sys.exit(1 if check_peak_floor() else 0)
