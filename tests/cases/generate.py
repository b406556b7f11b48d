#!/usr/bin/env python3
# ==============================================================================
# generate.py
# Testbench data from the reference model
# ==============================================================================

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import ernak_model as model  # noqa: E402

CASES = os.path.dirname(os.path.abspath(__file__))

# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

# The DFE stream repeats every SIGNAL_PERIOD output samples, and the bench
# spaces windows by the same amount, so every window sees the same cells at
# the same timing hypotheses. A period starts at output sample FIRST_ALIGNED,
# early enough for the first window after reset.
SIGNAL_PERIOD   = 1026
FIRST_ALIGNED   = 96
OUTPUT_SAMPLES  = 6144
HOLD_SAMPLES    = 16
OUTPUT_RATE     = 7.68e6
CORRELATOR_RATE = 3.84e6
SEED            = 7411

DOPPLER_BASE_HZ = -18000.0
DOPPLER_STEP_HZ = 12000.0

# Cells: PSS identity, timing hypothesis, residual Doppler (Hz), amplitude
CELLS = [
    (0, 48, 6300.0, 1.00),
    (1, 121, -17500.0, 0.82),
    (2, 187, -6400.0, 0.78),
]

# The bursts are delayed by one sample so that each cell keeps one strongest
# timing hypothesis for either parity of the window start, which holds all
# three cells in the top four.
BURST_DELAY   = 1.0

CELL_SCALE    = 124.0
NOISE_RMS     = 340.0
ANTENNA_PHASE = [0.0, 2.1]
ANTENNA_GAIN  = [1.0, 0.8]

WORKLOAD_GAIN = 2
ENERGY_GAIN   = 3

# Workload accumulates four windows, so its peak bin is kept below saturation.
# The energy run saturates its strongest bins to exercise the clamp and the
# peak list's order among equal values.
WORKLOAD_PEAK_TARGET = 52000
ENERGY_SATURATED_MIN = 6

GOLDEN_LANES_MASKED = 13
GOLDEN_RANDOM_SHIFT = 6

# Peak-list case: all three PSS at timing hypothesis 0 and Doppler bin 0,
# PSS 1 the weakest. These are the first three candidates of a window, so the
# third one enters a list of two above its last entry. The bursts are moved
# PEAK_ADVANCE samples early to cancel the front end's delay.
PEAK_CELLS = [
    (0, 1.00),
    (1, 0.75),
    (2, 0.90),
]
PEAK_DOPPLER_HZ  = DOPPLER_BASE_HZ
PEAK_ADVANCE     = 7
PEAK_NOISE_RMS   = 200.0
PEAK_GAIN        = ENERGY_GAIN
PEAK_TARGET      = 60000


def phase_increment(hertz):
    return int(round(hertz / CORRELATOR_RATE * 2.0 ** 32)) & model.MASK32


def pss_burst(identity, delay=BURST_DELAY):
    """PSS of one identity at 7.68 Msps, 512 samples, the 3.84 Msps grid doubled."""
    m = np.arange(127)
    t = np.arange(512) - delay
    d = np.array(model.pss_sequence(identity), dtype=float)
    return np.exp(2j * np.pi * np.outer(t, m - 64) / 512) @ d


def baseband():
    """Complex samples of both antennas over one period, shape (2, SIGNAL_PERIOD)."""
    random = np.random.RandomState(SEED)
    t = np.arange(SIGNAL_PERIOD)
    signal = np.zeros((2, SIGNAL_PERIOD), dtype=complex)

    for identity, timing, doppler, amplitude in CELLS:
        burst = np.zeros(SIGNAL_PERIOD, dtype=complex)
        start = 2 * timing
        burst[start:start + 512] = pss_burst(identity)
        burst *= np.exp(2j * np.pi * doppler * t / OUTPUT_RATE)
        cell_phase = random.uniform(0, 2 * np.pi)
        for antenna in range(2):
            rotation = ANTENNA_GAIN[antenna] * np.exp(1j * (cell_phase + ANTENNA_PHASE[antenna] * (identity + 1)))
            signal[antenna] += CELL_SCALE * amplitude * rotation * burst

    noise = random.normal(0.0, NOISE_RMS / math.sqrt(2), size=(2, 2, SIGNAL_PERIOD))
    signal += noise[:, 0] + 1j * noise[:, 1]
    return signal


def peak_baseband():
    """Complex samples of the peak-list case over one period."""
    random = np.random.RandomState(SEED + 2)
    t = np.arange(SIGNAL_PERIOD)
    signal = np.zeros((2, SIGNAL_PERIOD), dtype=complex)

    for identity, amplitude in PEAK_CELLS:
        burst = np.zeros(SIGNAL_PERIOD, dtype=complex)
        burst[0:512] = pss_burst(identity, 0.0)
        burst *= np.exp(2j * np.pi * PEAK_DOPPLER_HZ * t / OUTPUT_RATE)
        cell_phase = random.uniform(0, 2 * np.pi)
        for antenna in range(2):
            rotation = ANTENNA_GAIN[antenna] * np.exp(1j * (cell_phase + ANTENNA_PHASE[antenna] * (identity + 1)))
            signal[antenna] += CELL_SCALE * amplitude * rotation * burst

    signal = np.roll(signal, -PEAK_ADVANCE, axis=1)
    noise = random.normal(0.0, PEAK_NOISE_RMS / math.sqrt(2), size=(2, 2, SIGNAL_PERIOD))
    signal += noise[:, 0] + 1j * noise[:, 1]
    return signal


def signal_words(signal):
    """64-bit DFE words of one period: a0 I, a0 Q, a1 I, a1 Q, 16 bits each."""
    signal = np.roll(signal, FIRST_ALIGNED, axis=1)
    channels = [signal[0].real, signal[0].imag, signal[1].real, signal[1].imag]
    quantized = [np.clip(np.round(c), -32768, 32767).astype(np.int64) for c in channels]
    words = []
    for n in range(SIGNAL_PERIOD):
        word = 0
        for channel in range(4):
            word |= (int(quantized[channel][n]) & 0xFFFF) << (16 * channel)
        words.append(word)
    return words, quantized


def dfe_samples(quantized):
    """4-channel input samples n = 0 .. 16 x OUTPUT_SAMPLES - 1, each held 16 times."""
    count = HOLD_SAMPLES * OUTPUT_SAMPLES
    index = (np.arange(count) // HOLD_SAMPLES) % SIGNAL_PERIOD
    return np.stack([quantized[channel][index] for channel in range(4)], axis=1)


def output_word(sample):
    word = 0
    for channel in range(4):
        word |= (int(sample[channel]) & 0xFF) << (8 * channel)
    return word


# ------------------------------------------------------------------------------
# Parameter choice
# ------------------------------------------------------------------------------

def correlation_totals(words, base, step):
    correlation = model.correlation_array(words, base, step, 16)
    return (correlation.astype(np.int64) ** 2).sum(axis=-1)


def workload_shift(totals):
    for shift in range(32):
        if 4 * (int(totals.max()) >> shift) <= WORKLOAD_PEAK_TARGET:
            return shift
    raise SystemExit("no energy shift fits the workload")


def peak_shift(totals):
    for shift in range(32):
        if int(totals.max()) >> shift <= PEAK_TARGET:
            return shift
    raise SystemExit("no energy shift fits the peak-list case")


def check_peak_case(totals, shift):
    """The case is useful only if its first three candidates lead the window."""
    energy = np.minimum(totals >> shift, model.BIN_MAX)
    first = [int(energy[pss, 0, 0]) for pss in range(model.PSS_COUNT)]
    ranked = [int(v) for v in np.sort(energy.flatten())[::-1][:4]]
    if sorted(first, reverse=True) != ranked[:3]:
        raise SystemExit("peak-list case: hypothesis 0, bin 0 does not hold the three largest energies")
    if not (first[2] > first[1] and ranked[2] > ranked[3] and ranked[0] < model.BIN_MAX):
        raise SystemExit("peak-list case: energies %s and fourth %d are out of order" % (first, ranked[3]))


def energy_shift(totals):
    for shift in range(31, -1, -1):
        if int(((totals >> shift) >= model.BIN_MAX).sum()) >= ENERGY_SATURATED_MIN:
            return shift
    raise SystemExit("no energy shift saturates enough bins")


# ------------------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------------------

def hex_file(title, digits, values):
    lines = ["// Made by tests/cases/generate.py: %s" % title]
    lines += ["%0*x" % (digits, int(v) & ((1 << (4 * digits)) - 1)) for v in values]
    return "\n".join(lines) + "\n"


def store_words(store):
    return [store.words[pss][tau] for pss in range(model.PSS_COUNT)
            for tau in range(model.HYPOTHESES)]


def peak_words(peaks):
    return [model.peak_register(peaks[i] if i < len(peaks) else None)
            for i in range(model.PEAK_ENTRIES)]


def build():
    files = {}
    base = phase_increment(DOPPLER_BASE_HZ)
    step = phase_increment(DOPPLER_STEP_HZ)

    # Stimulus and front end
    signal = baseband()
    words, quantized = signal_words(signal)
    samples = dfe_samples(quantized)
    outputs = {gain: model.frontend(samples, gain) for gain in (WORKLOAD_GAIN, ENERGY_GAIN)}
    for gain, stream in outputs.items():
        if len(stream) != OUTPUT_SAMPLES:
            raise SystemExit("front end gave %d samples, expected %d" % (len(stream), OUTPUT_SAMPLES))

    peak_words_in, peak_quantized = signal_words(peak_baseband())
    peak_stream = model.frontend(dfe_samples(peak_quantized), PEAK_GAIN)
    if len(peak_stream) != OUTPUT_SAMPLES:
        raise SystemExit("front end gave %d samples, expected %d" % (len(peak_stream), OUTPUT_SAMPLES))

    files["signal.hex"] = hex_file("DFE input words, one period", 16, words)
    files["signal_peak.hex"] = hex_file("DFE input words of the peak-list case, one period", 16, peak_words_in)
    files["frontend_peak.hex"] = hex_file(
        "front-end output of the peak-list case at gain %d" % PEAK_GAIN, 8, [output_word(s) for s in peak_stream])
    for name, gain in (("workload", WORKLOAD_GAIN), ("energy", ENERGY_GAIN)):
        files["frontend_%s.hex" % name] = hex_file(
            "front-end output at gain %d" % gain, 8, [output_word(s) for s in outputs[gain]])

    # Shifts from a window at the nominal start
    window_workload = model.pack_window(outputs[WORKLOAD_GAIN], FIRST_ALIGNED)
    window_energy = model.pack_window(outputs[ENERGY_GAIN], FIRST_ALIGNED)
    shift_workload = workload_shift(correlation_totals(window_workload, base, step))
    shift_energy = energy_shift(correlation_totals(window_energy, base, step))

    # The peak-list case must hold for a window start one sample either side
    peak_totals = [correlation_totals(model.pack_window(peak_stream, FIRST_ALIGNED + offset), base, step)
                   for offset in (-1, 0, 1)]
    shift_peak = peak_shift(peak_totals[1])
    for totals in peak_totals:
        check_peak_case(totals, shift_peak)

    # Golden case: three windows through the reference energy store
    random = np.random.RandomState(SEED + 1)
    raw = random.randint(-127, 128, size=(512, 8))
    window_random = [sum((int(raw[k, byte]) & 0xFF) << (8 * byte) for byte in range(8))
                     for k in range(512)]
    golden = [
        # words, lanes, base, step, shift, fresh, store
        (window_workload, 16, base, step, shift_workload, 1, 0),
        (window_random, 16, (base + 0x01234567) & model.MASK32, 0x00F00F00, GOLDEN_RANDOM_SHIFT, 0, 0),
        (window_energy, GOLDEN_LANES_MASKED, base, step, shift_energy, 1, 1),
    ]
    stores = [model.EnergyStore(), model.EnergyStore()]
    golden_words = []
    golden_energy = []
    golden_peaks = []
    golden_params = []
    for window, lanes, doppler_base, doppler_step, shift, fresh, store in golden:
        peaks = stores[store].search_window(window, doppler_base, doppler_step, shift, bool(fresh), lanes)
        golden_words += window
        golden_energy += store_words(stores[store])
        golden_peaks += peak_words(peaks)
        golden_params += [lanes, doppler_base, doppler_step, shift, fresh, store, 0, 0]

    files["golden_words.hex"] = hex_file("golden windows, 512 words each", 16, golden_words)
    files["golden_energy.hex"] = hex_file("energy store after each golden window", 16, golden_energy)
    files["golden_peaks.hex"] = hex_file("peak registers after each golden window", 8, golden_peaks)
    files["golden_params.hex"] = hex_file(
        "golden window parameters: lanes, base, step, shift, fresh, store", 8, golden_params)

    # Constant tables for the bench's own derivation
    cosine, sine = model.nco_tables()
    files["nco.hex"] = hex_file("NCO tables, cosine in 15:8 and sine in 7:0", 4,
                                [((cosine[i] & 0xFF) << 8) | (sine[i] & 0xFF) for i in range(256)])
    signs = model.pss_signs()
    pss_bits = []
    for t in range(256):
        value = 0
        for identity in range(3):
            sign_i, sign_q = signs[identity][t]
            value |= (sign_i < 0) << (2 * identity)
            value |= (sign_q < 0) << (2 * identity + 1)
        pss_bits.append(value)
    files["pss.hex"] = hex_file("PSS signs, bit 2n set for sI negative, 2n+1 for sQ", 2, pss_bits)

    params = [
        0x45524E4B,
        SIGNAL_PERIOD,
        OUTPUT_SAMPLES,
        WORKLOAD_GAIN,
        shift_workload,
        base,
        step,
        ENERGY_GAIN,
        shift_energy,
        len(golden),
        FIRST_ALIGNED,
        PEAK_GAIN,
        shift_peak,
    ]
    files["params.hex"] = hex_file(
        "magic, period, samples, workload gain and shift, Doppler base and step, "
        "energy gain and shift, golden windows, first period start, peak-list gain and shift", 8, params)

    summary = {
        "shift_workload": shift_workload,
        "shift_energy": shift_energy,
        "shift_peak": shift_peak,
        "peaks_workload": golden_peaks[0:4],
        "peaks_energy": golden_peaks[8:12],
    }
    return files, summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench data files.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    files, summary = build()
    if arguments.verbose:
        for key, value in summary.items():
            print(key, [hex(v) for v in value] if isinstance(value, list) else value)

    different = []
    for name, text in sorted(files.items()):
        path = os.path.join(CASES, name)
        if arguments.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        different.append(name)
            except FileNotFoundError:
                different.append(name)
        else:
            with open(path, "w") as handle:
                handle.write(text)

    if different:
        print("generate.py: out of date: %s" % ", ".join(different))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
