# ==============================================================================
# ernak_model.py
# Bit-exact reference model of the Ernak-MGS datapath
# ==============================================================================

import functools
import math

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

__all__ = [
    "halfband_coefficients", "pss_sequence", "pss_reference", "pss_signs",
    "nco_tables", "decimate", "gain_clamp", "frontend", "pack_window",
    "pair_sums", "correlate_window", "correlation_array", "energies",
    "EnergyStore", "peak_register", "energy_register_words",
    "state_word_count", "serving_advance", "passes", "window_cycles",
    "window_cycle_limit", "schedule_cycles", "slot_schedule",
]

CIC_BITS         = 28
CIC_DECIMATION   = 8
CIC_SHIFT        = 12
WINDOW_SAMPLES   = 1024
WINDOW_WORDS     = 512
HYPOTHESES       = 256
PSS_LENGTH       = 256
PSS_COUNT        = 3
ANTENNAS         = 2
DOPPLER_BINS     = 4
BIN_MAX          = 65535
PEAK_ENTRIES     = 4
SIGN_TOLERANCE   = 1e-6
SLOT_CYCLES_BASE = 256
PASS_CYCLES      = 1088

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def _wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# ------------------------------------------------------------------------------
# Constant tables
# ------------------------------------------------------------------------------

def halfband_coefficients():
    """Half-band taps h[0..22], scale 2^15."""
    half = [-14, 0, 122, 0, -434, 0, 1151, 0, -2826, 0, 10193]
    return half + [16384] + half[::-1]


def pss_sequence(identity):
    """NR PSS d(m), m = 0..126, for N_ID2 = identity."""
    x = [0, 1, 1, 0, 1, 1, 1]
    while len(x) < 127:
        i = len(x) - 7
        x.append((x[i + 4] + x[i]) % 2)
    return [1 - 2 * x[(m + 43 * identity) % 127] for m in range(127)]


def pss_reference(identity):
    """Complex time-domain PSS on the 256-point grid at 3.84 Msps."""
    m = np.arange(127)
    t = np.arange(PSS_LENGTH)
    d = np.array(pss_sequence(identity), dtype=float)
    return np.exp(2j * np.pi * np.outer(t, m - 64) / PSS_LENGTH) @ d


@functools.lru_cache(maxsize=None)
def _sign_array():
    signs = np.empty((PSS_COUNT, PSS_LENGTH, 2), dtype=np.int64)
    for identity in range(PSS_COUNT):
        ref = pss_reference(identity)
        signs[identity, :, 0] = np.where(ref.real >= -SIGN_TOLERANCE, 1, -1)
        signs[identity, :, 1] = np.where(ref.imag >= -SIGN_TOLERANCE, 1, -1)
    signs.setflags(write=False)
    return signs


def pss_signs():
    """Three lists of 256 (sI, sQ) pairs of +1/-1."""
    return [[(int(pair[0]), int(pair[1])) for pair in _sign_array()[identity]]
            for identity in range(PSS_COUNT)]


def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


@functools.lru_cache(maxsize=None)
def _nco_arrays():
    angle = [2 * math.pi * i / 256 for i in range(256)]
    cosine = np.array([_round_half_away(127 * math.cos(a)) for a in angle], dtype=np.int64)
    sine = np.array([_round_half_away(127 * math.sin(a)) for a in angle], dtype=np.int64)
    cosine.setflags(write=False)
    sine.setflags(write=False)
    return cosine, sine


def nco_tables():
    """(C, S): 256-entry cosine and sine tables at amplitude 127."""
    cosine, sine = _nco_arrays()
    return [int(v) for v in cosine], [int(v) for v in sine]


# ------------------------------------------------------------------------------
# Front end
# ------------------------------------------------------------------------------

def _delayed_cumsum(values, modulus):
    out = np.zeros_like(values)
    out[1:] = np.cumsum(values[:-1]) % modulus
    return out


def _decimate_array(x):
    modulus = 1 << CIC_BITS
    samples = _wrap_signed(np.asarray(x, dtype=np.int64).reshape(-1), 16)
    samples = samples[:len(samples) // CIC_DECIMATION * CIC_DECIMATION]

    # Integrators in register form: each stage adds the old value of the stage
    # before it, so stages 2 to 4 see one extra sample of delay each.
    stage = np.cumsum(samples) % modulus
    for _ in range(3):
        stage = _delayed_cumsum(stage, modulus)
    v = stage[CIC_DECIMATION - 1::CIC_DECIMATION]

    # Combs
    c = v
    for _ in range(4):
        c = np.diff(c, prepend=0) % modulus
    u = _wrap_signed(c, CIC_BITS) >> CIC_SHIFT

    # Half-band, output s from u[2s + 1]
    count = len(u) // 2
    if count == 0:
        return np.zeros(0, dtype=np.int64)
    full = np.convolve(u, np.array(halfband_coefficients(), dtype=np.int64))
    return full[1:2 * count:2]


def decimate(x):
    """Half-band sums a[s] of one channel for every complete output s."""
    return [int(v) for v in _decimate_array(x)]


def gain_clamp(a, gain):
    """8-bit output y = clamp(a >>> (23 - gain), -127, 127)."""
    if not 0 <= gain <= 7:
        raise ValueError("gain must be 0 to 7")
    return max(-127, min(127, a >> (23 - gain)))


def frontend(samples, gain):
    """Decimate and scale 4-channel samples to 8-bit 4-tuples at 7.68 Msps."""
    if not 0 <= gain <= 7:
        raise ValueError("gain must be 0 to 7")
    channels = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    outputs = [np.clip(_decimate_array(channels[:, column]) >> (23 - gain), -127, 127)
               for column in range(4)]
    return [tuple(int(v) for v in row) for row in np.stack(outputs, axis=1)]


def pack_window(outputs, s0):
    """512 64-bit words holding outputs[s0 .. s0 + 1023]."""
    if s0 < 0 or len(outputs) < s0 + WINDOW_SAMPLES:
        raise ValueError("window runs past the outputs given")
    words = []
    for k in range(WINDOW_WORDS):
        word = 0
        for half in range(2):
            sample = outputs[s0 + 2 * k + half]
            for channel in range(4):
                word |= (int(sample[channel]) & 0xFF) << (32 * half + 8 * channel)
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Correlator
# ------------------------------------------------------------------------------

def pair_sums(words):
    """z[k] per word as an int64 array (512, 4): a0 I, a0 Q, a1 I, a1 Q."""
    if len(words) != WINDOW_WORDS:
        raise ValueError("a window has 512 words")
    raw = np.array([int(w) & MASK64 for w in words], dtype=np.uint64)
    data = raw.astype("<u8").view(np.int8).reshape(WINDOW_WORDS, 8).astype(np.int64)
    return data[:, 0:4] + data[:, 4:8]


def _check_lanes(lanes):
    if not 1 <= lanes <= HYPOTHESES:
        raise ValueError("lanes out of range")


def correlation_array(words, doppler_base, doppler_step, lanes):
    """Correlations as int64 array [pss, tau, d, (re0, im0, re1, im1)]."""
    _check_lanes(lanes)
    z = pair_sums(words)
    cosine, sine = _nco_arrays()
    signs = _sign_array()
    sign_i = signs[:, :, 0].T
    sign_q = signs[:, :, 1].T
    result = np.zeros((PSS_COUNT, HYPOTHESES, DOPPLER_BINS, 2 * ANTENNAS), dtype=np.int64)

    for first in range(0, HYPOTHESES, lanes):
        active = min(lanes, HYPOTHESES - first)
        stop = min(first + lanes + PSS_LENGTH - 1, WINDOW_WORDS)
        offset = np.arange(stop - first, dtype=np.int64)

        for doppler in range(DOPPLER_BINS):
            increment = (doppler_base + doppler * doppler_step) & MASK32
            index = ((increment * offset) & MASK32) >> 24
            c = cosine[index]
            s = sine[index]

            for antenna in range(ANTENNAS):
                zi = z[first:stop, 2 * antenna]
                zq = z[first:stop, 2 * antenna + 1]
                ri = np.clip((zi * c + zq * s + 128) >> 8, -63, 63)
                rq = np.clip((zq * c - zi * s + 128) >> 8, -63, 63)

                # re = sum sI rI + sQ rQ, im = sum sI rQ - sQ rI, the same
                # sums as the p/q lane form
                window_i = sliding_window_view(ri, PSS_LENGTH)[:active]
                window_q = sliding_window_view(rq, PSS_LENGTH)[:active]
                real = window_i @ sign_i + window_q @ sign_q
                imag = window_q @ sign_i - window_i @ sign_q
                result[:, first:first + active, doppler, 2 * antenna] = real.T
                result[:, first:first + active, doppler, 2 * antenna + 1] = imag.T

    return result


def correlate_window(words, doppler_base, doppler_step, lanes):
    """Mapping (pss, tau, d) -> (re0, im0, re1, im1)."""
    result = correlation_array(words, doppler_base, doppler_step, lanes)
    return {(pss, tau, d): tuple(int(v) for v in result[pss, tau, d])
            for pss in range(PSS_COUNT)
            for tau in range(HYPOTHESES)
            for d in range(DOPPLER_BINS)}


# ------------------------------------------------------------------------------
# Energy combiner
# ------------------------------------------------------------------------------

def energies(correlation, energy_shift):
    """e = min((re0^2 + im0^2 + re1^2 + im1^2) >> shift, 65535), array [pss, tau, d]."""
    if not 0 <= energy_shift <= 31:
        raise ValueError("energy_shift must be 0 to 31")
    total = (np.asarray(correlation, dtype=np.int64) ** 2).sum(axis=-1)
    return np.minimum(total >> energy_shift, BIN_MAX)


def _offer(peaks, candidate, floor=0):
    if candidate[0] < floor:
        return
    if len(peaks) == PEAK_ENTRIES and candidate[0] <= peaks[-1][0]:
        return
    position = len(peaks)
    while position > 0 and peaks[position - 1][0] < candidate[0]:
        position -= 1
    peaks.insert(position, candidate)
    del peaks[PEAK_ENTRIES:]


class EnergyStore:
    """Three 256 x 64 energy macros and the window search."""

    def __init__(self):
        self.words = [[0] * HYPOTHESES for _ in range(PSS_COUNT)]

    def search_window(self, words, doppler_base, doppler_step, energy_shift, fresh, lanes,
                      floor=0):
        """Search one window, update the store, return the peak list.

        floor is the PEAK_FLOOR that the search latched at its first window.
        """
        if not 0 <= floor <= BIN_MAX:
            raise ValueError("floor must be 0 to 65535")
        correlation = correlation_array(words, doppler_base, doppler_step, lanes)
        energy = energies(correlation, energy_shift)
        peaks = []

        for first in range(0, HYPOTHESES, lanes):
            last = min(first + lanes, HYPOTHESES)
            for doppler in range(DOPPLER_BINS):
                shift = 16 * doppler
                for tau in range(first, last):
                    for pss in range(PSS_COUNT):
                        e = int(energy[pss, tau, doppler])
                        old_word = int(self.words[pss][tau]) & MASK64

                        # Fresh window: slot 0 writes without reading
                        if fresh and doppler == 0:
                            value = e
                            new_word = e
                        else:
                            value = min(((old_word >> shift) & 0xFFFF) + e, BIN_MAX)
                            new_word = (old_word & ~(0xFFFF << shift)) | (value << shift)

                        self.words[pss][tau] = new_word & MASK64
                        _offer(peaks, (value, pss, tau, doppler), floor)

        return peaks


def peak_register(entry):
    """PEAKn register value for a peak-list entry, 0 for no entry."""
    if entry is None:
        return 0
    energy, pss, tau, doppler = entry
    return (1 << 31) | (doppler << 26) | (pss << 24) | (tau << 16) | energy


def energy_register_words(store, pss, tau):
    """(ENERGY_DATA_LO, ENERGY_DATA_HI) for one energy word."""
    if pss == 3:
        return 0, 0
    word = int(store.words[pss][tau]) & MASK64
    return word & MASK32, word >> 32


# ------------------------------------------------------------------------------
# Serving state
# ------------------------------------------------------------------------------

def state_word_count(state_words):
    """Snapshot length N from the STATE_WORDS register."""
    return max(2, min(128, state_words & 0xFF))


def serving_advance(words, timing_advance, phase_advance):
    """Saved state advanced over the gap."""
    result = [int(w) & MASK64 for w in words]
    result[0] = (result[0] + timing_advance) & MASK64
    frequency = result[1] >> 32
    phase = (result[1] + frequency * (phase_advance & 0xFFFFFF)) & MASK32
    result[1] = (frequency << 32) | phase
    return result


# ------------------------------------------------------------------------------
# Search schedule
# ------------------------------------------------------------------------------

def passes(lanes):
    """P = ceil(256 / lanes)."""
    _check_lanes(lanes)
    return -(-HYPOTHESES // lanes)


def window_cycles(lanes):
    """Nominal search cycles of one window, 1,088 x P."""
    return PASS_CYCLES * passes(lanes)


def window_cycle_limit(lanes):
    """Limit on window_cycles, floor(1.03 x 1,088 x P)."""
    return 103 * window_cycles(lanes) // 100


def schedule_cycles(lanes):
    """Slot cycles of one window, 4 x P x (lanes + 256)."""
    return DOPPLER_BINS * passes(lanes) * (lanes + SLOT_CYCLES_BASE)


def slot_schedule(lanes, last_sample=WINDOW_WORDS - 1, mask=True):
    """Cycle-level schedule of every slot of one window.

    Each slot is a dict with keys pass, doppler, first, cycles (list of
    (kind, read address or None)), reads (addresses read), masked (lane
    list), operands (lane -> the 256 sample addresses it accumulates, None
    where nothing was read) and writes (list of (pss, energy address, lane)).
    """
    _check_lanes(lanes)
    slots = []

    for number in range(passes(lanes)):
        first = number * lanes
        masked = [lane for lane in range(lanes) if mask and first + lane > HYPOTHESES - 1]

        for doppler in range(DOPPLER_BINS):
            cycles = []
            delay_line = [None] * lanes
            operands = {lane: [] for lane in range(lanes) if lane not in masked}

            # Stream, fill then accumulate
            for cycle in range(lanes + PSS_LENGTH - 1):
                address = first + cycle
                if address > last_sample:
                    address = None
                delay_line = delay_line[1:] + [address]
                kind = "fill" if cycle < lanes - 1 else "accumulate"
                cycles.append((kind, address))
                if kind == "accumulate":
                    for lane in operands:
                        operands[lane].append(delay_line[lane])

            cycles.append(("shadow", None))

            writes = [(pss, (first + lane) & 0xFF, lane)
                      for lane in operands for pss in range(PSS_COUNT)]
            reads = [address for kind, address in cycles if address is not None]
            slots.append({"pass": number, "doppler": doppler, "first": first,
                          "cycles": cycles, "reads": reads, "masked": masked,
                          "operands": operands, "writes": writes})

    return slots


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def _decimate_direct(x):
    modulus = 1 << CIC_BITS
    h = halfband_coefficients()
    i1 = i2 = i3 = i4 = 0
    v = []
    for n, sample in enumerate(x):
        i1, i2, i3, i4 = ((i1 + sample) % modulus, (i2 + i1) % modulus,
                          (i3 + i2) % modulus, (i4 + i3) % modulus)
        if n % 8 == 7:
            v.append(i4)
    c = v
    for _ in range(4):
        c = [(c[j] - (c[j - 1] if j > 0 else 0)) % modulus for j in range(len(c))]
    u = [_wrap_signed(value, CIC_BITS) >> CIC_SHIFT for value in c]
    return [sum(h[k] * u[2 * s + 1 - k] for k in range(23) if 2 * s + 1 - k >= 0)
            for s in range(len(u) // 2)]


def _correlate_direct(words, doppler_base, doppler_step, lanes, pss, tau, doppler):
    cosine, sine = nco_tables()
    signs = pss_signs()[pss]
    first = tau // lanes * lanes
    increment = (doppler_base + doppler * doppler_step) & MASK32
    result = []
    for antenna in range(ANTENNAS):
        re = im = 0
        for t in range(PSS_LENGTH):
            k = tau + t
            samples = []
            for half in range(2):
                for part in range(2):
                    shift = 32 * half + 16 * antenna + 8 * part
                    samples.append(_wrap_signed((words[k] >> shift) & 0xFF, 8))
            zi = samples[0] + samples[2]
            zq = samples[1] + samples[3]
            i = ((increment * (k - first)) & MASK32) >> 24
            ri = max(-63, min(63, (zi * cosine[i] + zq * sine[i] + 128) >> 8))
            rq = max(-63, min(63, (zq * cosine[i] - zi * sine[i] + 128) >> 8))
            p, q = ri + rq, ri - rq
            si, sq = signs[t]
            if si == sq:
                re += si * p
                im -= si * q
            else:
                re += si * q
                im += si * p
        result += [re, im]
    return tuple(result)


def _window_words(signal):
    outputs = []
    for k in range(WINDOW_WORDS):
        for _ in range(2):
            sample = []
            for antenna in range(ANTENNAS):
                value = signal[antenna][k]
                sample += [int(round(value.real)), int(round(value.imag))]
            outputs.append(tuple(sample))
    return pack_window(outputs, 0)


def _pss_window(identity, tau, increment):
    k = np.arange(WINDOW_WORDS)
    ref = pss_reference(identity)
    scale = 60 / np.max(np.abs(np.concatenate([ref.real, ref.imag])))
    base = np.zeros(WINDOW_WORDS, dtype=complex)
    base[tau:tau + PSS_LENGTH] = scale * ref
    rotation = np.exp(2j * np.pi * _wrap_signed(increment, 32) / 2 ** 32 * k)
    signal = [base * rotation * np.exp(0.7j), 0.8 * base * rotation * np.exp(-2.1j)]
    return _window_words(signal)


def _timed(function, *arguments):
    import time
    start = time.perf_counter()
    result = function(*arguments)
    return result, time.perf_counter() - start


def self_check(lanes=16, seed=1):
    """Check the fast paths against direct forms and detect synthetic PSS."""
    rng = np.random.default_rng(seed)
    failures = 0

    def report(name, passed, detail=""):
        nonlocal failures
        failures += not passed
        print("%-44s %s  %s" % (name, "PASS" if passed else "FAIL", detail))

    # Decimator against the per-sample form
    x = [int(v) for v in rng.integers(-32768, 32768, 20000)]
    x[1000:3000] = [32767] * 2000
    x[5000:7000] = [-32768] * 2000
    fast, seconds = _timed(decimate, x)
    direct = _decimate_direct(x)
    report("decimate, direct form, 20,000 samples", fast == direct,
           "%d outputs, %.3f s" % (len(fast), seconds))

    # Correlator against the lane form
    words = [int(w) for w in rng.integers(0, 2 ** 63, WINDOW_WORDS, dtype=np.uint64) * 2
             + rng.integers(0, 2, WINDOW_WORDS)]
    base, step = int(rng.integers(0, 2 ** 32)), int(rng.integers(0, 2 ** 32))
    for lane_count in (12, lanes, 20):
        table = correlate_window(words, base, step, lane_count)
        points = [(int(rng.integers(3)), int(rng.integers(256)), int(rng.integers(4)))
                  for _ in range(12)]
        points += [(2, 255, 3), (0, 0, 0), (1, (passes(lane_count) - 1) * lane_count, 1)]
        matched = all(table[point] == _correlate_direct(words, base, step, lane_count, *point)
                      for point in points)
        report("correlate_window, lane form, LANES %d" % lane_count, matched,
               "%d hypotheses" % len(points))

    # Peak list against a stable sort of the candidates
    store = EnergyStore()
    store.words = [[int(v) for v in rng.integers(0, 2 ** 63, HYPOTHESES)] for _ in range(PSS_COUNT)]
    before = [row[:] for row in store.words]
    peaks = store.search_window(words, base, step, 20, False, lanes)
    energy = energies(correlation_array(words, base, step, lanes), 20)
    candidates = []
    for first in range(0, HYPOTHESES, lanes):
        for d in range(DOPPLER_BINS):
            for tau in range(first, min(first + lanes, HYPOTHESES)):
                for pss in range(PSS_COUNT):
                    old = (before[pss][tau] >> (16 * d)) & 0xFFFF
                    candidates.append((min(old + int(energy[pss, tau, d]), BIN_MAX), pss, tau, d))
    expected = sorted(candidates, key=lambda entry: -entry[0])[:PEAK_ENTRIES]
    report("peak list, stable sort of candidates", peaks == expected, str(peaks))

    # Peak list with ties
    store.words = [[int(v) for v in rng.integers(0, 3, HYPOTHESES)] for _ in range(PSS_COUNT)]
    before = [row[:] for row in store.words]
    peaks = store.search_window(words, base, step, 31, False, lanes)
    candidates = [((before[pss][tau] >> (16 * d)) & 0xFFFF, pss, tau, d)
                  for first in range(0, HYPOTHESES, lanes) for d in range(DOPPLER_BINS)
                  for tau in range(first, min(first + lanes, HYPOTHESES)) for pss in range(PSS_COUNT)]
    expected = sorted(candidates, key=lambda entry: -entry[0])[:PEAK_ENTRIES]
    report("peak list, ties", peaks == expected, str(peaks))
    store.words = [[0] * HYPOTHESES for _ in range(PSS_COUNT)]
    peaks = store.search_window(words, base, step, 31, True, lanes)
    report("peak list, all zero", peaks == [(0, 0, 0, 0), (0, 1, 0, 0), (0, 2, 0, 0), (0, 0, 1, 0)],
           str(peaks))

    # Energy store from all ones
    store.words = [[MASK64] * HYPOTHESES for _ in range(PSS_COUNT)]
    store.search_window(words, base, step, 20, False, lanes)
    saturated = all(w == MASK64 for row in store.words for w in row)
    report("accumulate from all ones stays saturated", saturated)
    store.words = [[MASK64] * HYPOTHESES for _ in range(PSS_COUNT)]
    store.search_window(words, base, step, 20, True, lanes)
    cleared = all(((store.words[pss][tau] >> (16 * d)) & 0xFFFF) == energy[pss, tau, d]
                  for pss in range(PSS_COUNT) for tau in range(HYPOTHESES)
                  for d in range(DOPPLER_BINS))
    report("fresh window from all ones", cleared)

    # Synthetic PSS
    step = 2 ** 32 // 400
    for identity, tau, base, doppler in [(0, 37, 0, 0), (1, 150, 0, 0), (2, 255, 0, 0),
                                         (0, 0, -3 * step // 2, 2), (1, 201, -3 * step // 2, 2),
                                         (2, 96, -3 * step // 2, 2)]:
        base &= MASK32
        window = _pss_window(identity, tau, base + doppler * step)
        store = EnergyStore()
        peaks, seconds = _timed(store.search_window, window, base, step, 14, True, lanes)
        found = peaks[0][1:]
        bins = [(store.words[identity][tau] >> (16 * d)) & 0xFFFF for d in range(DOPPLER_BINS)]
        report("PSS %d at tau %d, Doppler bin %d" % (identity, tau, doppler),
               found == (identity, tau, doppler),
               "PEAK0 %s, PEAK1 %s, bins %s, %.3f s" % (peaks[0], peaks[1], bins, seconds))

    # PSS through the front end
    identity, timing, start = 1, 100, 40
    length = 8 * PSS_LENGTH * 4
    spectrum = np.zeros(length, dtype=complex)
    spectrum[(np.arange(127) - 64) % length] = pss_sequence(identity)
    burst = np.fft.ifft(spectrum) * length
    burst *= 12000 / np.max(np.abs(np.concatenate([burst.real, burst.imag])))
    samples = np.zeros((16 * (start + WINDOW_SAMPLES + 8), 4), dtype=np.int64)
    offset = 16 * start + 32 * timing
    for antenna, phase in enumerate((0.3, 2.5)):
        rotated = burst * np.exp(1j * phase)
        samples[offset:offset + length, 2 * antenna] = np.round(rotated.real)
        samples[offset:offset + length, 2 * antenna + 1] = np.round(rotated.imag)
    outputs, seconds = _timed(frontend, samples.tolist(), 0)
    window, pack_seconds = _timed(pack_window, outputs, start)
    peaks = EnergyStore().search_window(window, 0, 2 ** 32 // 400, 14, True, lanes)
    report("PSS %d through the front end, timing %d" % (identity, timing),
           peaks[0][1] == identity and peaks[0][3] == 0 and peaks[0][2] in (timing + 2, timing + 3),
           "PEAK0 %s, frontend %.3f s for %d samples, pack %.3f s"
           % (peaks[0], seconds, len(samples), pack_seconds))

    # Serving state
    state = [MASK64 - 5, (0x12345678 << 32) | 0xFFFFFFF0] + list(range(6))
    advanced = serving_advance(state, 10, 0xFFFFFF)
    expected = [4, (0x12345678 << 32) | ((0xFFFFFFF0 + 0x12345678 * 0xFFFFFF) & MASK32)] + list(range(6))
    report("serving_advance wraps", advanced == expected)

    # Timing
    samples = rng.integers(-32768, 32768, (16 * 2048, 4)).tolist()
    outputs = frontend(samples, 3)
    for name, function, arguments in [
            ("halfband_coefficients", halfband_coefficients, ()),
            ("pss_signs", pss_signs, ()),
            ("nco_tables", nco_tables, ()),
            ("decimate, 1,000,000 samples", decimate, (rng.integers(-32768, 32768, 10 ** 6).tolist(),)),
            ("frontend, 32,768 x 4 samples", frontend, (samples, 3)),
            ("pack_window", pack_window, (outputs, 500)),
            ("correlate_window", correlate_window, (words, base, step, lanes)),
            ("search_window", EnergyStore().search_window, (words, base, step, 12, False, lanes)),
            ("slot_schedule", slot_schedule, (lanes,))]:
        _, seconds = _timed(function, *arguments)
        print("%-44s %.3f s" % (name, seconds))

    return failures


if __name__ == "__main__":
    import sys
    sys.exit(1 if self_check() else 0)
