#!/usr/bin/env python3
# DRM scanner reference model

import argparse
import os
import sys

import numpy as np

# OFDM parameters of the robustness modes A to D at 48 kS/s
# (ETSI ES 201 980, Digital Radio Mondiale (DRM) System Specification,
# clause "Transmission structure", robustness mode parameters)
USEFUL = [1152, 1024, 704, 448]
GUARD = [128, 256, 256, 352]
PERIOD = [5, 3, 2, 3]

# Frequency pilots, clause "Pilot cells", frequency references
FREQUENCY_PILOTS = [(18, 54, 72), (16, 48, 64), (11, 33, 44), (7, 21, 28)]

# Gain reference k = first + step (s mod P) + step P p, clause "Pilot cells", gain references
GAIN_FIRST = [2, 1, 1, 1]
GAIN_STEP = [4, 2, 2, 1]

# Lowest and highest carrier by spectrum occupancy, clause "Transmission structure"
CARRIER_RANGES = [
    {0: (2, 102), 1: (2, 114), 2: (-102, 102), 3: (-114, 114), 4: (-98, 314), 5: (-110, 350)},
    {0: (1, 91), 1: (1, 103), 2: (-91, 91), 3: (-103, 103), 4: (-87, 279), 5: (-99, 311)},
    {3: (-69, 69), 5: (-67, 213)},
    {3: (-44, 44), 5: (-43, 135)},
]
UNUSED = [(-1, 0, 1), (0,), (0,), (0,)]

# Mother code, clause "Channel coding", convolutional encoding (octal, outputs b0 to b3)
GENERATORS = [0o133, 0o171, 0o145, 0o133]
FAC_PUNCTURE = [(0, 1), (0,), (0, 1)]
SDC_PUNCTURE = [(0, 1)]

# CRC, clause "Channel coding", CRC of the FAC and SDC
CRC8_POLY = 0x1D
CRC16_POLY = 0x1021

FFT_SIZE = 1024
RAW_SAMPLES = 4096
FAC_DATA_BITS = 64
SDC_DATA_BITS = 40
TAIL_BITS = 6
FAC_CELLS = 65
SDC_CELLS = 62
SQRT2 = np.sqrt(2.0)
MODE_NAMES = "ABCD"

# Cases: mode, occupancy, offset in carriers, symbol start, SNR in dB, channel paths. Optional keys:
# level (raw RMS), symbol_level (RMS of the corrected symbols), fine_snr, first_position (of the first fine symbol),
# data_gain (amplitude of the data cells against the pilots), full_carriers (carriers whose data cells keep full
# level), tail (the six tail bits sent), advance (samples by which the bench's replay places the fine window early),
# faults (equalizer faults, each with the revisions in which it must lose a block), scale_limit (largest cell scale)
CASES = {
    "mode_a": dict(mode=0, occupancy=5, offset=7.23, start=517, snr=25.0, channel=0x21,
                   service=0x5A1234, paths=[(0.0, 1.0), (2.5, 0.12 * np.exp(5.6j)), (6.0, 0.05 * np.exp(1.4j))],
                   seed=11),
    "mode_b": dict(mode=1, occupancy=5, offset=-11.35, start=903, snr=25.0, channel=0x47,
                   service=0xC0FFEE, paths=[(0.0, 1.0), (3.0, 0.12 * np.exp(0.7j)), (9.5, 0.05 * np.exp(2.8j))],
                   seed=12),
    "mode_c": dict(mode=2, occupancy=3, offset=4.1, start=301, snr=25.0, channel=0x08,
                   service=0x13579B, paths=[(0.0, 1.0), (1.5, 0.12 * np.exp(0.0j)), (12.0, 0.05 * np.exp(2.8j))],
                   seed=13),
    "mode_d": dict(mode=3, occupancy=3, offset=-3.2, start=411, snr=25.0, channel=0x99,
                   service=0x2468AC, paths=[(0.0, 1.0), (4.0, 0.12 * np.exp(0.7j)), (20.0, 0.05 * np.exp(1.4j))],
                   seed=14),
    "nosignal": dict(mode=None, channel=0x55, seed=15),
    "quiet": dict(mode=None, level=200.0, channel=0x5C, seed=16),

    # Weak raw band, fine symbols near the decoder's limit with an odd scaling shift, pattern position 4 first
    "low_snr": dict(mode=0, occupancy=1, offset=-5.4, start=733, snr=25.0, fine_snr=4.5, level=500.0,
                    symbol_level=4243.0, first_position=4, channel=0x3A, service=0x7E5A01,
                    paths=[(0.0, 1.0), (2.0, 0.2 * np.exp(2.1j)), (5.0, 0.1 * np.exp(4.0j))], seed=26),

    # Data cells 18 dB below the pilots give soft values of 3 or 4, so every path metric passes 256. The first
    # tail bit is sent as 1, so the traceback starts from state 1, and the cells of each block's last trellis
    # step stay at full level, so that start decides the last CRC bit. ECO A traces back from state 0 and loses
    # both blocks.
    "weak_cells": dict(mode=3, occupancy=3, offset=2.3, start=655, snr=25.0, fine_snr=30.0, data_gain=0.125,
                       tail=(1, 0, 0, 0, 0, 0),
                       lost={"eco_a": ("FAC", "SDC"), "eco_ab": ("FAC", "SDC"), "eco_abc": ("FAC", "SDC")},
                       channel=0x6D, service=0x3B9D17,
                       paths=[(0.0, 1.0), (3.0, 0.1 * np.exp(1.1j)), (11.0, 0.05 * np.exp(5.0j))], seed=31),

    # Cases of ECO A, written with --write and with --revision eco_a --write. In zero_tail, noise moves the best
    # final state of both blocks off state 0 and the traceback from it fails both CRCs, while the tails return to
    # state 0. In start_advantage, noise at the start of the FAC leads a path from another start state past the
    # path from state 0 unless state 0 starts ahead.
    "zero_tail": dict(mode=3, occupancy=3, offset=-3.2, start=411, snr=25.0, fine_snr=3.5, channel=0x71,
                      service=0x2468AC, best_off_zero=True, lost={"base": ("FAC", "SDC")},
                      paths=[(0.0, 1.0), (4.0, 0.12 * np.exp(0.7j)), (20.0, 0.05 * np.exp(1.4j))], seed=330),
    "start_advantage": dict(mode=3, occupancy=3, offset=-3.2, start=411, snr=25.0, fine_snr=4.0, channel=0x2E,
                            service=0x2468AC, lost={"base": ("FAC",)},
                            paths=[(0.0, 1.0), (4.0, 0.12 * np.exp(0.7j)), (20.0, 0.05 * np.exp(1.4j))], seed=219),

    # Case of ECO C, written with --write and with --revision eco_abc --write. A path 28 samples ahead of the
    # main path and 3 dB below it starts each symbol, and the correlator locks onto the main path, so the start
    # estimate comes out about 34 samples late. The window at the estimate takes in the next symbol of the
    # earlier path and the pilot search picks a wrong offset. The backoff puts the window inside both guards.
    "late_start": dict(mode=2, occupancy=3, offset=2.3, start=377, snr=25.0, channel=0x4C, service=0x1A2B3C,
                       start_error=34, missed=("base", "eco_a", "eco_ab"),
                       paths=[(0.0, 0.7), (28.0, np.exp(2.0j))], seed=409),

    # Replayed by the bench with the window 85 samples early, which turns carriers -3 and 3 about 179 degrees
    # apart. Only the cells on carrier 3 are at full level among data cells 18 dB below the pilots, so an
    # update that writes carrier -3's gain into carrier 3's entry (mirrored) inverts the only strong soft values.
    "carrier_three": dict(mode=3, occupancy=3, offset=-1.7, start=523, snr=25.0, fine_snr=30.0, data_gain=0.125,
                          full_carriers=(3,), advance=85, faults={"mirrored": ("base", "eco_a", "eco_ab", "eco_abc")},
                          channel=0x25, service=0x51C0DE,
                          paths=[(0.0, 1.0), (3.0, 0.1 * np.exp(2.3j)), (9.0, 0.05 * np.exp(0.4j))], seed=500),

    # Noiseless single path with the coarse symbol at pattern position 1, where shifts of 7 and -14 carriers put
    # two pilots on gain references and the third on a pilot, so the plain pilot sum of three offsets ties
    "pilot_tie": dict(mode=3, occupancy=5, offset=-18.01, start=474, snr=float("inf"), first_position=2,
                      channel=0xDE, service=0x4D1E07, paths=[(0.0, 1.0)], seed=702),

    # Fine symbols weak enough for a cell scale below 1,500 at shift 0 and 3 dB on them. ECO A decodes both
    # blocks, and a demapper that reads every non-negative component with bit 9 set (raised) loses one.
    "low_scale": dict(mode=3, occupancy=3, offset=1.6, start=287, snr=25.0, fine_snr=3.0, symbol_level=340.0,
                      scale_limit=1500, lost={"base": ("FAC",)}, faults={"raised": ("eco_a", "eco_ab", "eco_abc")},
                      channel=0x1E, service=0x2468AC,
                      paths=[(0.0, 1.0), (4.0, 0.12 * np.exp(0.7j)), (20.0, 0.05 * np.exp(1.4j))], seed=661),
}

TARGET_RMS = 6000.0
CORRECTED_LATENCY_SYMBOLS = 2
SNR_MARGIN_DB = 4
TIMING_TOLERANCE = 8

# Revisions, each with the ECOs before it
REVISIONS = ["base", "eco_a", "eco_ab", "eco_abc"]
START_ADVANTAGE = 256

# Samples that ECO C takes off the symbol start, modes A to D
START_BACKOFF = [0, 56, 48, 8]
BACKOFF_REVISIONS = ("eco_abc",)


def start_backoff(mode, revision):
    return START_BACKOFF[mode] if revision in BACKOFF_REVISIONS else 0


def carrier_range(mode, occupancy):
    low, high = CARRIER_RANGES[mode][occupancy]
    return [k for k in range(low, high + 1) if k not in UNUSED[mode]]


def gain_carriers(mode, occupancy, position):
    span = GAIN_STEP[mode] * PERIOD[mode]
    first = GAIN_FIRST[mode] + GAIN_STEP[mode] * position
    return [k for k in carrier_range(mode, occupancy) if (k - first) % span == 0]


def pilot_position(mode, k):
    return ((k - GAIN_FIRST[mode]) // GAIN_STEP[mode]) % PERIOD[mode]


def pilot_entries(mode, occupancy):
    return sorted(set(k for p in range(PERIOD[mode]) for k in gain_carriers(mode, occupancy, p)))


def data_carriers(mode, occupancy, position):
    pilots = set(gain_carriers(mode, occupancy, position)) | set(FREQUENCY_PILOTS[mode])
    return [k for k in carrier_range(mode, occupancy) if k not in pilots]


def crc(bits, width, poly):
    register = (1 << width) - 1
    for bit in bits:
        feedback = bit ^ (register >> (width - 1))
        register = (register << 1) & ((1 << width) - 1)
        if feedback:
            register ^= poly
    register ^= (1 << width) - 1
    return [(register >> (width - 1 - i)) & 1 for i in range(width)]


def parity(value):
    return bin(value).count("1") & 1


def branch_outputs(state, bit):
    register = (bit << 6) | state
    return [parity(register & g) for g in GENERATORS]


def encode(bits, puncture):
    state = 0
    coded = []
    for step, bit in enumerate(bits):
        outputs = branch_outputs(state, bit)
        coded += [outputs[b] for b in puncture[step % len(puncture)]]
        state = (state >> 1) | (bit << 5)
    return coded


def interleaver(length):
    size = 1 << int(np.ceil(np.log2(length)))
    q = size // 4 - 1
    sequence = []
    value = 0
    while len(sequence) < length:
        if value < length:
            sequence.append(value)
        value = (13 * value + q) % size
    return sequence


def coded_positions(steps, puncture):
    return [(step, b) for step in range(steps) for b in puncture[step % len(puncture)]]


def block_bits(data, width, poly, tail=(0,) * TAIL_BITS):
    return data + crc(data, width, poly) + list(tail)


def block_cells(data, width, poly, puncture, tail=(0,) * TAIL_BITS):
    coded = encode(block_bits(data, width, poly, tail), puncture)
    order = interleaver(len(coded))
    stream = [coded[order[i]] for i in range(len(coded))]
    return [complex(1 - 2 * stream[2 * j], 1 - 2 * stream[2 * j + 1]) / SQRT2 for j in range(len(stream) // 2)]


def fac_bits(case, random):
    bits = [int(b) for b in random.integers(0, 2, FAC_DATA_BITS)]

    # base layer, identity 0, reduced mode
    bits[0:4] = [0, 0, 0, 1]
    bits[4:8] = [(case["occupancy"] >> i) & 1 for i in range(4)]

    # short interleaver, SDC mode 0, one service, no toggle
    bits[8] = 0
    bits[11] = 0
    bits[12:16] = [1, 0, 0, 0]
    bits[19] = 0

    bits[20:44] = [(case["service"] >> (23 - i)) & 1 for i in range(24)]
    return bits


def bits_value(bits):
    return sum(b << i for i, b in enumerate(bits))


def last_step_cells(coded_bits, outputs):
    # Find the cells of a block that carry the coded bits of its last trellis step
    order = interleaver(coded_bits)
    return {i // 2 for i in range(coded_bits) if order[i] >= coded_bits - outputs}


# Signal of the band

class Band:
    def __init__(self, case):
        self.case = case
        self.mode = case["mode"]
        self.random = np.random.default_rng(case["seed"])
        self.useful = USEFUL[self.mode] if self.mode is not None else 0
        if self.mode is None:
            return
        mode = self.mode
        self.guard = GUARD[mode]
        self.symbol = self.useful + self.guard
        self.period = PERIOD[mode]
        self.fac = fac_bits(case, self.random)
        self.sdc = [int(b) for b in self.random.integers(0, 2, SDC_DATA_BITS)]
        self.tail = case.get("tail", (0,) * TAIL_BITS)
        self.control_cells = (block_cells(self.fac, 8, CRC8_POLY, FAC_PUNCTURE, self.tail)
                              + block_cells(self.sdc, 16, CRC16_POLY, SDC_PUNCTURE, self.tail))
        self.carriers = np.arange(CARRIER_RANGES[mode][case["occupancy"]][0],
                                  CARRIER_RANGES[mode][case["occupancy"]][1] + 1)
        self.coarse_first = int(np.ceil((RAW_SAMPLES + CORRECTED_LATENCY_SYMBOLS * self.symbol
                                         - case["start"]) / self.symbol))
        self.fine_first = self.coarse_first + 2 + CORRECTED_LATENCY_SYMBOLS
        self.index_offset = (case.get("first_position", 0) - self.fine_first) % self.period
        self.data_gain = case.get("data_gain", 1.0)
        self.full_cells = (last_step_cells(2 * FAC_CELLS, len(FAC_PUNCTURE[-1]))
                           | {FAC_CELLS + c for c in last_step_cells(2 * SDC_CELLS, len(SDC_PUNCTURE[-1]))})
        self.full_carriers = case.get("full_carriers")
        self.cells = {}

    def symbol_cells(self, index):
        if index in self.cells:
            return self.cells[index]
        mode, occupancy = self.mode, self.case["occupancy"]
        position = index % self.period
        values = np.zeros(len(self.carriers), complex)
        lookup = {k: i for i, k in enumerate(self.carriers)}
        for k in gain_carriers(mode, occupancy, position) + list(FREQUENCY_PILOTS[mode]):
            values[lookup[k]] = SQRT2
        offset = sum(len(data_carriers(mode, occupancy, p % self.period)) for p in range(position))
        for n, k in enumerate(data_carriers(mode, occupancy, position)):
            cell = offset + n
            if cell < len(self.control_cells):
                values[lookup[k]] = self.control_cells[cell]
            else:
                bits = self.random_cell_bits(index, k)
                values[lookup[k]] = complex(1 - 2 * bits[0], 1 - 2 * bits[1]) / SQRT2
            full = k in self.full_carriers if self.full_carriers is not None else cell in self.full_cells
            if not full:
                values[lookup[k]] *= self.data_gain
        self.cells[index] = values
        return values

    def random_cell_bits(self, index, k):
        generator = np.random.default_rng([self.case["seed"], index + 1000, k + 1000])
        return generator.integers(0, 2, 2)

    def clean(self, times):
        # evaluate the transmitted OFDM signal at raw times (no channel)
        start = self.case["start"]
        symbols = np.floor((times - start) / self.symbol).astype(int)
        result = np.zeros(len(times), complex)
        for j in np.unique(symbols):
            select = symbols == j
            relative = times[select] - start - j * self.symbol - self.guard
            cells = self.symbol_cells(j + self.index_offset)
            phase = np.exp(2j * np.pi * np.outer(relative, self.carriers) / self.useful)
            result[select] = phase @ cells
        return result

    def received(self, times):
        signal = np.zeros(len(times), complex)
        for delay, gain in self.case["paths"]:
            signal += gain * self.clean(times - delay)
        return signal * np.exp(2j * np.pi * self.case["offset"] * times / self.useful)


def quantize(samples):
    i = np.clip(np.round(samples.real), -32768, 32767).astype(int)
    q = np.clip(np.round(samples.imag), -32768, 32767).astype(int)
    return i + 1j * q


def noise(random, count, variance):
    return np.sqrt(variance / 2) * (random.standard_normal(count) + 1j * random.standard_normal(count))


def make_raw(band):
    random = band.random
    times = np.arange(RAW_SAMPLES, dtype=float)
    level = band.case.get("level", TARGET_RMS)
    if band.mode is None:
        return quantize(noise(random, RAW_SAMPLES, level ** 2))
    clean = band.received(times)
    band.amplitude = level / np.sqrt(np.mean(np.abs(clean) ** 2) * (1 + 10 ** (-band.case["snr"] / 10)))
    band.cell_power = band.amplitude ** 2
    variance = band.cell_power * band.useful / 10 ** (band.case["snr"] / 10)
    return quantize(band.amplitude * clean + noise(random, RAW_SAMPLES, variance))


def moved_noise(values, samples, useful):
    # delay a symbol's noise by whole raw samples, as the stream moves under a window placed that much earlier
    bins = np.fft.fftfreq(FFT_SIZE, 1 / FFT_SIZE)
    return np.fft.ifft(np.fft.fft(values) * np.exp(-2j * np.pi * bins * samples / useful))


def make_corrected(band, first, count, mixer, timing, snr, backoff=0):
    # front end: mix by the word, take the useful part at the reported timing, resample to 1,024
    symbols = []
    gain = band.case.get("symbol_level", band.case.get("level", TARGET_RMS)) / band.case.get("level", TARGET_RMS)
    amplitude = band.amplitude * gain
    variance = amplitude ** 2 * FFT_SIZE / 10 ** (snr / 10)

    # Count symbols from the start nearest the true one, so that a start that wraps past 0 or Ts still cuts the
    # symbols that the case numbers, as a front end takes whichever symbol follows the correction
    start = band.case["start"] + circular_error(timing, band.case["start"], band.symbol)
    for j in range(first, first + count):
        begin = start + band.guard + j * band.symbol
        times = begin + np.arange(FFT_SIZE) * band.useful / FFT_SIZE
        samples = amplitude * band.received(times) * np.exp(2j * np.pi * mixer * times / 2 ** 24)

        # ECO C's window lies backoff samples ahead of the estimate's and takes the same noise
        symbol_noise = noise(band.random, FFT_SIZE, variance)
        if backoff:
            symbol_noise = moved_noise(symbol_noise, backoff, band.useful)
        symbols.append(quantize(samples + symbol_noise))
    return np.concatenate(symbols)


# Reference receiver

def acquire(raw, revision="base"):
    best = None
    results = []
    power = np.abs(raw) ** 2
    for mode in range(4):
        useful, guard = USEFUL[mode], GUARD[mode]
        product = np.zeros(RAW_SAMPLES, complex)
        product[useful:] = raw[useful:] * np.conj(raw[:-useful])
        energy = np.zeros(RAW_SAMPLES)
        energy[useful:] = (power[useful:] + power[:-useful]) / 2
        product_sum = np.concatenate(([0], np.cumsum(product)))
        energy_sum = np.concatenate(([0], np.cumsum(energy)))
        n = np.arange(useful + guard - 1, RAW_SAMPLES)
        gamma = product_sum[n + 1] - product_sum[n + 1 - guard]
        phi = energy_sum[n + 1] - energy_sum[n + 1 - guard]
        metric = np.abs(gamma) - phi / 2
        peak = int(np.argmax(metric))
        ratio = np.abs(gamma[peak]) / phi[peak] if phi[peak] > 0 else 0.0
        backoff = start_backoff(mode, revision)
        start = (n[peak] - useful - guard + 1 - backoff) % (useful + guard)
        angle = int(np.round(np.angle(gamma[peak]) / np.pi * 32768))
        angle = ((angle + 32768) % 65536) - 32768
        candidates = {}
        for i in range(len(n)):
            timing = (n[i] - useful - guard + 1 - backoff) % (useful + guard)
            if circular_error(timing, start, useful + guard) in range(-TIMING_TOLERANCE, TIMING_TOLERANCE + 1):
                word = int(np.round(np.angle(gamma[i]) / np.pi * 32768))
                candidates.setdefault(int(timing), []).append(((word + 32768) % 65536) - 32768)
        results.append(dict(mode=mode, ratio=ratio, timing=start, angle=angle, candidates=candidates))
        if best is None or ratio > best["ratio"]:
            best = results[-1]
    best = dict(best)
    best["found"] = best["ratio"] > 0.5
    best["ratios"] = [r["ratio"] for r in results]
    return best


def mixer_word(angle, offset, useful):
    return -int(np.round((angle / 65536 + offset) * 2 ** 24 / useful))


def spectrum(symbol):
    return np.fft.fft(symbol) / FFT_SIZE


def pilot_search(mode, symbol):
    power = np.abs(spectrum(symbol)) ** 2
    pilots = np.array(FREQUENCY_PILOTS[mode])
    sums = {d: power[(pilots + d) % FFT_SIZE].sum() for d in range(-32, 33)}

    # Weigh each pilot against the gain references a comb spacing either side, and keep the first best offset
    comb = GAIN_STEP[mode] * PERIOD[mode]
    scores = {d: 4 * sums[d] - power[(pilots + d - comb) % FFT_SIZE].sum()
              - power[(pilots + d + comb) % FFT_SIZE].sum() for d in range(-32, 33)}
    offset = max(scores, key=lambda d: (scores[d], -d))
    ranges = CARRIER_RANGES[mode]
    width = {o: r[1] - r[0] for o, r in ranges.items()}
    narrowest = min(ranges, key=lambda o: width[o])

    def mean_power(carriers):
        return power[(np.array(carriers) + offset) % FFT_SIZE].mean()

    reference = mean_power(range(ranges[narrowest][0], ranges[narrowest][1] + 1))
    occupancy = narrowest
    ratios = {}
    for o in sorted(ranges, key=lambda o: width[o]):
        narrower = set()
        for other in ranges:
            if width[other] < width[o]:
                narrower |= set(range(ranges[other][0], ranges[other][1] + 1))
        outer = [k for k in range(ranges[o][0], ranges[o][1] + 1) if k not in narrower]
        if not narrower:
            continue
        ratios[o] = mean_power(outer) / reference
        if ratios[o] >= 0.25:
            occupancy = o
    pilot_ratio = sums[offset] / reference
    return dict(offset=offset, occupancy=occupancy, found=pilot_ratio > 4, pilot_ratio=pilot_ratio,
                occupancy_ratios=ratios)


def pilot_score_margins():
    # Lead of the true offset's score over every other offset on ideal cell powers (pilot 2, data 1), by mode
    margins = []
    for mode in range(4):
        pilots = np.array(FREQUENCY_PILOTS[mode])
        comb = GAIN_STEP[mode] * PERIOD[mode]
        lead = None
        for occupancy in CARRIER_RANGES[mode]:
            for position in range(PERIOD[mode]):
                cells = set(gain_carriers(mode, occupancy, position)) | set(FREQUENCY_PILOTS[mode])
                for offset in range(-32, 33):
                    power = np.zeros(FFT_SIZE)
                    for k in carrier_range(mode, occupancy):
                        power[(k + offset) % FFT_SIZE] = 2.0 if k in cells else 1.0
                    scores = [4 * power[(pilots + d) % FFT_SIZE].sum() - power[(pilots + d - comb) % FFT_SIZE].sum()
                              - power[(pilots + d + comb) % FFT_SIZE].sum() for d in range(-32, 33)]
                    true_score = scores[offset + 32]
                    other = max(v for i, v in enumerate(scores) if i != offset + 32)
                    lead = true_score - other if lead is None else min(lead, true_score - other)
        margins.append(lead)
    return margins


def scale_shift(scale):
    # least shift that leaves the cell scale below 8,192
    shift = 0
    while int(scale) >> shift >= 8192:
        shift += 1
    return shift


def soft_value(component, scale, raised=False):
    threshold = scale / (4 * SQRT2)

    # A raised component reads with bit 9 set after the cell scaling when it is not negative
    if raised and component >= 0:
        shift = scale_shift(scale)
        component = (int(np.floor(component / 2 ** shift)) | 512) * 2 ** shift
    level = sum(abs(component) >= k * threshold for k in (1, 2, 3))
    return 4 + level if component < 0 else 3 - level


def interpolate(estimates, entries, k):
    if k in estimates:
        return estimates[k]
    below = max(e for e in entries if e < k)
    above = min(e for e in entries if e > k)
    weight = (k - below) / (above - below)
    return (1 - weight) * estimates[below] + weight * estimates[above]


def equalize(mode, occupancy, symbols, mirrored=False, raised=False):
    entries = pilot_entries(mode, occupancy)
    period = PERIOD[mode]
    spectra = [spectrum(s) for s in symbols]
    sums = [sum(abs(spectra[0][k % FFT_SIZE]) ** 2 for k in gain_carriers(mode, occupancy, p)) for p in range(period)]
    position = int(np.argmax(sums))
    estimates = {}
    signal_sum = 0.0
    error_sum = 0.0
    soft = []
    streaming = False
    used = 0
    scales = []
    for bins in spectra:
        complete_before = len(estimates) == len(entries)
        references = gain_carriers(mode, occupancy, position)
        gains = {k: bins[k % FFT_SIZE] / SQRT2 for k in references}

        # A mirrored update writes carrier -3's gain into carrier 3's entry and counts it twice
        if mirrored and mode == 3 and 3 in gains:
            gains[3] = gains[-3]
        for k, value in gains.items():
            if k in estimates:
                signal_sum += abs(value) ** 2
                error_sum += abs(value - estimates[k]) ** 2
            estimates[k] = value
        if len(soft) < 2 * (FAC_CELLS + SDC_CELLS) and (streaming or (complete_before and position == 0)):
            streaming = True
            used += 1
            scale = np.mean([abs(v) ** 2 for v in gains.values()])
            scales.append(scale)
            for k in data_carriers(mode, occupancy, position):
                if len(soft) == 2 * (FAC_CELLS + SDC_CELLS):
                    break
                z = bins[k % FFT_SIZE] * np.conj(interpolate(estimates, entries, k))
                soft += [soft_value(z.real, scale, raised), soft_value(z.imag, scale, raised)]
        position = (position + 1) % period
    return dict(soft=soft, signal_sum=signal_sum, error_sum=error_sum, first_position=int(np.argmax(sums)),
                data_symbols=used, scales=scales)


def deinterleave(soft, steps, puncture):
    positions = coded_positions(steps, puncture)
    order = interleaver(len(positions))
    words = [[None] * 4 for _ in range(steps)]
    for i, value in enumerate(soft):
        step, output = positions[order[i]]
        words[step][output] = value
    return words


def better(a, b):
    # compare 10-bit path metrics modulo 1,024: True when a is smaller
    return ((a - b) % 1024) >= 512


def viterbi(words, revision):
    metrics = [0] * 64

    # ECO A starts state 0 a quarter of the metric range ahead
    if revision != "base":
        metrics[0] = -START_ADVANTAGE % 1024
    decisions = []
    spread = 0
    for word in words:
        new_metrics = [0] * 64
        choice = [0] * 64
        for state in range(64):
            bit = state >> 5
            candidates = []
            for low in (0, 1):
                previous = ((state << 1) & 63) | low
                outputs = branch_outputs(previous, bit)
                branch = sum((q if outputs[b] == 0 else 7 - q) for b, q in enumerate(word) if q is not None)
                candidates.append((metrics[previous] + branch) % 1024)
            pick = 1 if better(candidates[1], candidates[0]) else 0
            new_metrics[state] = candidates[pick]
            choice[state] = pick
        metrics = new_metrics
        decisions.append(choice)
        lowest = min(metrics, key=lambda m: (m - metrics[0] + 512) % 1024)
        highest = max(metrics, key=lambda m: (m - metrics[0] + 512) % 1024)
        spread = max(spread, (highest - lowest) % 1024)
    best = 0
    for candidate in range(1, 64):
        if better(metrics[candidate], metrics[best]):
            best = candidate

    # ECO A traces back from state 0, where the tail bits end every block
    start = best if revision == "base" else 0
    trace = dict(spread=spread, floor=lowest, start=start, best=best)
    bits = traceback(decisions, start)

    # the state that differs from the start in its newest bit shares its predecessors
    trace["neighbour_bits"] = traceback(decisions, start ^ 32)
    return bits, trace


def traceback(decisions, state):
    bits = []
    for choice in reversed(decisions):
        bits.append(state >> 5)
        state = ((state << 1) & 63) | choice[state]
    return bits[::-1]


def decode(soft, data_bits, width, poly, puncture, revision):
    steps = data_bits + width + TAIL_BITS
    bits, trace = viterbi(deinterleave(soft, steps, puncture), revision)
    data = bits[:data_bits]
    crc_ok = crc(data, width, poly) == bits[data_bits:data_bits + width]
    trace["start_decides"] = trace.pop("neighbour_bits")[:data_bits + width] != bits[:data_bits + width]
    return data, crc_ok, trace


def decode_blocks(soft, revision):
    return (decode(soft[:2 * FAC_CELLS], FAC_DATA_BITS, 8, CRC8_POLY, FAC_PUNCTURE, revision),
            decode(soft[2 * FAC_CELLS:], SDC_DATA_BITS, 16, CRC16_POLY, SDC_PUNCTURE, revision))


def snr_db(signal_sum, error_sum):
    if error_sum == 0:
        return 31
    return int(np.clip(np.floor(10 * np.log10(2 * signal_sum / error_sum) + 0.5), 0, 31))


# Table error status of ECO B

CODEWORD_BITS = 48
TABLE_ENTRIES = 256
CORRECTED_LIMIT = 255


def injected_flips(inject):
    # armed ECC_INJECT positions inside the codeword; one position armed twice flips once
    flips = set()
    for armed, position in ((inject >> 16 & 1, inject & 0x3F), (inject >> 17 & 1, inject >> 8 & 0x3F)):
        if armed and position < CODEWORD_BITS:
            flips.add(position)
    return len(flips)


class TableStatus:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.errors = [0] * TABLE_ENTRIES
        self.corrected = 0
        self.double = 0

    def write(self, entry, inject=0):
        self.errors[entry] = injected_flips(inject)

    def read(self, entry):
        if self.errors[entry] == 1:
            self.corrected = min(self.corrected + 1, CORRECTED_LIMIT)
        elif self.errors[entry] == 2:
            self.double = 1

    # an update reads every entry before it writes one
    def update(self, entry, inject=0):
        for index in range(TABLE_ENTRIES):
            self.read(index)
        self.write(entry, inject)


def ecc_status_steps():
    # the table operations of the testbench's ecc run, with the register values after each group
    table = TableStatus()
    steps = [("after the first table clear", table.corrected, table.double)]
    table.update(0, 0x10003)
    table.read(0)
    table.read(0)
    table.update(0, 0x31403)
    table.read(0)
    table.read(0)
    steps.append(("after mode_c twice, with a single and then a double error in entry 0", table.corrected,
                  table.double))
    table.update(0, 0x10005)
    table.read(0)
    steps.append(("after mode_d with a single error over entry 0 and its latch", table.corrected, table.double))
    table.update(1)
    table.read(1)
    steps.append(("after mode_c into entry 1 and its latch", table.corrected, table.double))
    for _ in range(252):
        table.read(0)
    table.read(1)
    table.read(2)
    steps.append(("after 252 latches of entry 0 and one each of entries 1 and 2", table.corrected, table.double))
    table.core_reset()
    steps.append(("after core reset", table.corrected, table.double))
    return steps


# Case generation and checking

def build(name, revision="base"):
    case = CASES[name]
    band = Band(case)
    raw = make_raw(band)
    acquisition = acquire(raw, revision)
    result = dict(name=name, raw=raw, acquisition=acquisition, band=band, revision=revision)
    if case["mode"] is None or not acquisition["found"]:
        return result
    mode = acquisition["mode"]
    useful = USEFUL[mode]
    coarse_mixer = mixer_word(acquisition["angle"], 0, useful)
    backoff = start_backoff(mode, revision)
    coarse = make_corrected(band, band.coarse_first, 2, coarse_mixer, acquisition["timing"], case["snr"], backoff)
    search = pilot_search(mode, coarse[:FFT_SIZE])
    fine_mixer = mixer_word(acquisition["angle"], search["offset"], useful)
    occupancy = search["occupancy"]
    data_symbols = 1
    while sum(len(data_carriers(mode, occupancy, p % PERIOD[mode])) for p in range(data_symbols)) < FAC_CELLS + SDC_CELLS:
        data_symbols += 1

    # the first data symbol is the first at position 0 after every position has been seen once
    first_position = case.get("first_position", 0)
    first_data = PERIOD[mode] + (-first_position) % PERIOD[mode]
    fine_count = first_data + data_symbols + 1
    fine = make_corrected(band, band.fine_first, fine_count, fine_mixer, acquisition["timing"],
                          case.get("fine_snr", case["snr"]), backoff)

    # A replayed case has its window placed early in the guard interval by the bench, which turns every symbol
    advance = case.get("advance", 0)
    symbols = [np.roll(fine[i * FFT_SIZE:(i + 1) * FFT_SIZE], advance) for i in range(fine_count)]
    equalized = equalize(mode, occupancy, symbols)
    (fac, fac_ok, fac_trace), (sdc, sdc_ok, sdc_trace) = decode_blocks(equalized["soft"], revision)

    # Decode again with the faults that the case must show up
    faults = {}
    for fault in case.get("faults", {}):
        soft = equalize(mode, occupancy, symbols, **{fault: True})["soft"]
        faults[fault] = [ok and data == sent for (data, ok, _), sent in zip(decode_blocks(soft, revision),
                                                                             (band.fac, band.sdc))]
    result.update(coarse=coarse, fine=fine, search=search, coarse_mixer=coarse_mixer, fine_mixer=fine_mixer,
                  equalized=equalized, fac=fac, fac_ok=fac_ok, sdc=sdc, sdc_ok=sdc_ok,
                  spread=max(fac_trace["spread"], sdc_trace["spread"]), traces=(fac_trace, sdc_trace),
                  fine_count=fine_count, data_symbols=data_symbols, faults=faults,
                  snr=snr_db(equalized["signal_sum"], equalized["error_sum"]))
    return result


def circular_error(value, truth, modulus):
    return ((value - truth + modulus // 2) % modulus) - modulus // 2


def check(result):
    name = result["name"]
    case = CASES[name]
    acquisition = result["acquisition"]
    failures = []
    print(f"{name}: acquisition ratios " + " ".join(f"{r:.3f}" for r in acquisition["ratios"]))
    if case["mode"] is None:
        if acquisition["found"]:
            failures.append("noise taken for a signal")
        return failures
    mode = case["mode"]
    if not acquisition["found"] or acquisition["mode"] != mode:
        return failures + [f"acquisition found {acquisition['found']} mode {acquisition['mode']}"]
    symbol = USEFUL[mode] + GUARD[mode]
    timing_error = circular_error(acquisition["timing"], case["start"] - start_backoff(mode, result["revision"]),
                                  symbol)
    fraction = acquisition["angle"] / 65536
    true_fraction = case["offset"] - round(case["offset"])
    search = result["search"]
    print(f"{name}: mode {MODE_NAMES[mode]} timing {acquisition['timing']} (error {timing_error}) "
          f"fraction {fraction:.4f} (true {true_fraction:.4f})")
    print(f"{name}: offset {search['offset']} occupancy {search['occupancy']} pilot ratio "
          f"{search['pilot_ratio']:.2f} occupancy ratios "
          + " ".join(f"{o}:{r:.3f}" for o, r in search["occupancy_ratios"].items()))
    equalized = result["equalized"]
    print(f"{name}: first position {equalized['first_position']} data symbols {equalized['data_symbols']} "
          f"SNR {result['snr']} dB, FAC CRC {int(result['fac_ok'])}, SDC CRC {int(result['sdc_ok'])}, "
          f"metric spread {result['spread']}, cell scale {max(equalized['scales']):.0f} at shift "
          f"{scale_shift(max(equalized['scales']))}")
    for block, trace in zip(("FAC", "SDC"), result["traces"]):
        best = f", best final state {trace['best']}" if trace["best"] != trace["start"] else ""
        print(f"{name}: {block} traceback from state {trace['start']}{best}, lowest final metric {trace['floor']}, "
              f"start {'decides' if trace['start_decides'] else 'does not decide'} a data or CRC bit")
    if abs(timing_error - case.get("start_error", 0)) > TIMING_TOLERANCE:
        failures.append(f"timing error {timing_error}")

    # a scan that the case lists as missed in this revision must fail its pilot search or a block
    if result["revision"] in case.get("missed", ()):
        acquired = (search["found"] and search["offset"] == round(case["offset"])
                    and search["occupancy"] == case["occupancy"] and result["fac_ok"] and result["sdc_ok"]
                    and result["fac"] == result["band"].fac and result["sdc"] == result["band"].sdc)
        return failures + ([f"scan acquired, although {result['revision']} must miss it"] if acquired else [])
    if abs(fraction - true_fraction) > 0.02:
        failures.append(f"fractional offset {fraction:.4f}")
    if search["offset"] != round(case["offset"]) or not search["found"]:
        failures.append(f"integer offset {search['offset']} found {search['found']}")
    if search["occupancy"] != case["occupancy"]:
        failures.append(f"occupancy {search['occupancy']}")
    if equalized["first_position"] != case.get("first_position", 0):
        failures.append(f"pattern position {equalized['first_position']}")
    # blocks that the case lists as lost in this revision must fail, and every other block must be recovered
    lost = case.get("lost", {}).get(result["revision"], ())
    for block, ok, decoded, sent in (("FAC", result["fac_ok"], result["fac"], result["band"].fac),
                                     ("SDC", result["sdc_ok"], result["sdc"], result["band"].sdc)):
        if block not in lost and not (ok and decoded == sent):
            failures.append(f"{block} not recovered")
        if block in lost and ok and decoded == sent:
            failures.append(f"{block} recovered, although {result['revision']} must lose it")
    if result["spread"] >= 512:
        failures.append(f"metric spread {result['spread']}")
    if "FAC" not in lost and bits_value(result["fac"][20:44][::-1]) != case["service"]:
        failures.append("service identifier")
    if case.get("best_off_zero"):
        for block, trace in zip(("FAC", "SDC"), result["traces"]):
            if trace["best"] == 0:
                failures.append(f"{block} best final state is 0")

    # weak data must carry every metric past 256 and leave the last CRC bit to the traceback start, which
    # must be the state other than 0 that the tail sent leaves in the base revision
    if "tail" in case and result["revision"] == "base":
        end_state = bits_value(list(result["band"].tail))
        for block, trace in zip(("FAC", "SDC"), result["traces"]):
            if (trace["floor"] < 256 or not trace["start_decides"] or trace["start"] != end_state
                    or end_state == 0):
                failures.append(f"{block} metrics end at {trace['floor']}, traceback from state {trace['start']} "
                                f"(tail ends in {end_state}), start decides {trace['start_decides']}")

    # a fault that the case lists for this revision must lose a block
    for fault, revisions in case.get("faults", {}).items():
        recovered = result["faults"][fault]
        print(f"{name}: {fault} soft values, FAC {'recovered' if recovered[0] else 'lost'}, "
              f"SDC {'recovered' if recovered[1] else 'lost'}")
        if result["revision"] in revisions and all(recovered):
            failures.append(f"both blocks recovered with {fault} soft values")

    scale = max(equalized["scales"])
    if scale > case.get("scale_limit", scale):
        failures.append(f"cell scale {scale:.0f} above {case['scale_limit']}")
    return failures


def hex_words(samples):
    words = ((samples.real.astype(int) & 0xFFFF) << 16) | (samples.imag.astype(int) & 0xFFFF)
    return "".join(f"{w:08x}\n" for w in words)


def expectations(result):
    name = result["name"]
    case = CASES[name]
    acquisition = result["acquisition"]
    values = {"channel": case["channel"], "found": int("coarse" in result)}
    if "coarse" in result:
        mode = acquisition["mode"]
        search = result["search"]
        fac = result["fac"]
        sdc = result["sdc"]
        service = bits_value(fac[20:44][::-1])
        snr = result["snr"]
        values.update({
            "mode": mode,
            "occupancy": search["occupancy"],
            "timing": acquisition["timing"],
            "frac_angle": acquisition["angle"],
            "coarse_mixer": result["coarse_mixer"],
            "fine_mixer": result["fine_mixer"],
            "rate": USEFUL[mode] * 16,
            "int_offset": search["offset"],
            "coarse_symbols": 2,
            "fine_symbols": result["fine_count"],
            "fac_crc_ok": int(result["fac_ok"]),
            **angle_ranges(acquisition),
            "sdc_crc_ok": int(result["sdc_ok"]),
            "service_id": service,
            "fac_low": bits_value(fac[:32]),
            "fac_high": bits_value(fac[32:]),
            "sdc_low": bits_value(sdc[:32]),
            "sdc_high": bits_value(sdc[32:]),
            "snr_db": snr,
            "snr_min": max(0, snr - SNR_MARGIN_DB),
            "snr_max": min(31, snr + SNR_MARGIN_DB),
            "fac_steps": FAC_DATA_BITS + 8 + TAIL_BITS,
            "sdc_steps": SDC_DATA_BITS + 16 + TAIL_BITS,
            "entry_low": (1 | service << 1 | (case["channel"] & 0x7F) << 25) & 0xFFFFFFFF,
            "entry_high": (case["channel"] >> 7) | mode << 1 | int(result["sdc_ok"]) << 8,
        })

        # ECO C's bench also plays the symbols cut at the start estimate when the block asks for them
        if result["revision"] in BACKOFF_REVISIONS:
            values["start_estimate"] = (acquisition["timing"] + start_backoff(mode, result["revision"])) % (
                USEFUL[mode] + GUARD[mode])
    channel_field = case["channel"] << 20
    if values["found"]:
        values["event_fac"] = 1 << 28 | channel_field | values["fac_crc_ok"]
        values["event_sdc"] = 1 << 28 | channel_field | 1 << 1 | values["sdc_crc_ok"]
        values["event_scan"] = (2 << 28 | channel_field | 1 | values["fac_crc_ok"] << 1 | values["sdc_crc_ok"] << 2
                                | values["fac_crc_ok"] << 3 | values["mode"] << 12 | values["occupancy"] << 14)
        values["event_service"] = values["service_id"]
    else:
        values["event_scan"] = 2 << 28 | channel_field
        values["event_service"] = 0
    return values


def angle_ranges(acquisition):
    # a fixed-point correlator may pick another window of the same symbol start, so give the span of each
    useful = USEFUL[acquisition["mode"]]
    ranges = {}
    for timing, angles in sorted(acquisition["candidates"].items()):
        mixers = [mixer_word(a, 0, useful) for a in angles]
        ranges[f"angle_low_{timing}"] = min(angles)
        ranges[f"angle_high_{timing}"] = max(angles)
        ranges[f"mixer_low_{timing}"] = min(mixers)
        ranges[f"mixer_high_{timing}"] = max(mixers)
    return ranges


def write(result, root):
    folder = os.path.join(root, result["name"])
    os.makedirs(folder, exist_ok=True)

    # Keep the symbols cut at the backed-off start apart, next to those cut at the estimate
    cut = f"_{result['revision']}" if result["revision"] in BACKOFF_REVISIONS else ""
    if not cut:
        with open(os.path.join(folder, "raw.hex"), "w") as f:
            f.write(hex_words(result["raw"]))
    if "coarse" in result:
        with open(os.path.join(folder, f"coarse{cut}.hex"), "w") as f:
            f.write(hex_words(result["coarse"]))
        with open(os.path.join(folder, f"fine{cut}.hex"), "w") as f:
            f.write(hex_words(result["fine"]))
    expect = "expect.txt" if result["revision"] == "base" else f"expect_{result['revision']}.txt"
    with open(os.path.join(folder, expect), "w") as f:
        for key, value in expectations(result).items():
            f.write(f"{key} {value}\n")


def main():
    parser = argparse.ArgumentParser(description="DRM scanner reference model")
    parser.add_argument("--check", action="store_true", help="run the reference receiver on every case")
    parser.add_argument("--write", action="store_true", help="write tests/cases")
    parser.add_argument("--case", action="append", help="limit to these cases")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="decode as this revision does")
    arguments = parser.parse_args()
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    failed = False
    for name in arguments.case or CASES:
        result = build(name, arguments.revision)
        if arguments.check or not arguments.write:
            failures = check(result)
            for failure in failures:
                print(f"{name}: FAIL {failure}")
            print(f"{name}: {'FAIL' if failures else 'pass'}")
            failed |= bool(failures)
        if arguments.write:
            write(result, root)
            print(f"{name}: written")
    if arguments.revision == "eco_ab":
        for label, corrected, double in ecc_status_steps():
            print(f"ecc_status: {label}: ECC_CORRECTED {corrected}, ECC_DOUBLE {double}")
    if arguments.check:
        # The pilot search must find every offset of a noiseless symbol at every pattern position
        margins = pilot_score_margins()
        print("pilot score lead of the true offset, modes A to D: " + " ".join(f"{m:g}" for m in margins))
        if min(margins) <= 0:
            print("pilot score: FAIL, a wrong offset scores as high as the true one")
            failed = True
        print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
