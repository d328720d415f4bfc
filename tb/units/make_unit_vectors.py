#!/usr/bin/env python3
# Test vectors for the equalizer and demapper benches

import argparse
import math
import os

import numpy as np

# Gain reference pattern per mode: first carrier, spacing, period in symbols
PATTERN = {
    0: (2, 4, 5),
    1: (1, 2, 3),
    2: (1, 2, 2),
    3: (1, 1, 3),
}

FREQUENCY_PILOTS = {
    0: (18, 54, 72),
    1: (16, 48, 64),
    2: (11, 33, 44),
    3: (7, 21, 28),
}

CARRIER_RANGE = {
    0: {0: (2, 102), 1: (2, 114), 2: (-102, 102), 3: (-114, 114), 4: (-98, 314), 5: (-110, 350)},
    1: {0: (1, 91), 1: (1, 103), 2: (-91, 91), 3: (-103, 103), 4: (-87, 279), 5: (-99, 311)},
    2: {3: (-69, 69), 5: (-67, 213)},
    3: {3: (-44, 44), 5: (-43, 135)},
}

FAC_BITS = 130
SDC_BITS = 124
BLOCK_CELLS = (FAC_BITS + SDC_BITS) // 2


def interleaver(length):
    size = 1 << math.ceil(math.log2(length))
    increment = size // 4 - 1
    sequence = []
    value = 0
    while len(sequence) < length:
        if value < length:
            sequence.append(value)
        value = (13 * value + increment) % size
    return sequence


def puncture_position(block, coded_bit):
    if block == 0:
        period, offset = divmod(coded_bit, 5)
        return 3 * period + (0, 0, 1, 2, 2)[offset], (0, 1, 0, 0, 1)[offset]
    return coded_bit // 2, coded_bit % 2


def soft_value(component, scale):
    threshold = (scale * 181) >> 10
    magnitude = abs(component)
    level = sum(magnitude >= threshold * multiple for multiple in (1, 2, 3))
    return 4 + level if component < 0 else 3 - level


def gain_references(mode, occupancy, position):
    first, spacing, period = PATTERN[mode]
    low, high = CARRIER_RANGE[mode][occupancy]
    carriers = []
    for carrier in range(low, high + 1):
        offset = carrier - first - spacing * position
        if offset % (spacing * period) == 0 and carrier != 0:
            carriers.append(carrier)
    return carriers


def data_carriers(mode, occupancy, position):
    low, high = CARRIER_RANGE[mode][occupancy]
    unused = {0, -1, 1} if mode == 0 else {0}
    skip = unused | set(FREQUENCY_PILOTS[mode]) | set(gain_references(mode, occupancy, position))
    return [carrier for carrier in range(low, high + 1) if carrier not in skip]


def block_bits(random):
    """Return the coded bits of FAC then SDC in transmitted order."""
    bits = []
    for length in (FAC_BITS, SDC_BITS):
        coded = random.integers(0, 2, length)
        bits.extend(int(coded[value]) for value in interleaver(length))
    return bits


def deinterleaver_words(cell_values, scales):
    """Expected deinterleaver words from (b0, b1) components per cell."""
    words = [0] * 256
    for block, (length, first_cell, base) in enumerate(((FAC_BITS, 0, 0), (SDC_BITS, FAC_BITS // 2, 128))):
        sequence = interleaver(length)
        for position in range(length):
            cell = first_cell + position // 2
            component = cell_values[cell][position % 2]
            step, output = puncture_position(block, sequence[position])
            nibble = 8 | soft_value(component, scales[cell])
            words[base + step] |= nibble << (4 * output)
    return words


def saturate(value):
    return max(-32768, min(32767, value))


def equalizer_model(mode, occupancy, first_position, quantized, counts):
    """Bit-exact cells and sums, in the integer arithmetic of the equalizer."""
    first, spacing, period = PATTERN[mode]
    low, high = CARRIER_RANGE[mode][occupancy]
    spacing_log2 = spacing.bit_length() - 1
    table = {}
    written = set()
    signal_sum = 0
    error_sum = 0
    cells = []
    for symbol, bins in enumerate(quantized):
        position = (first_position + symbol) % period
        valid = position in written
        scale_sum = 0
        references = gain_references(mode, occupancy, position)
        for carrier in references:
            in_phase, quadrature = bins[carrier % 1024]
            gain = ((in_phase * 23170 + 16384) >> 15, (quadrature * 23170 + 16384) >> 15)
            entry = (carrier - low) >> spacing_log2
            power = gain[0] ** 2 + gain[1] ** 2
            if valid:
                old = table[entry]
                signal_sum += power
                error_sum += sum(max(-32768, min(32767, gain[part] - old[part])) ** 2 for part in range(2))
            scale_sum += power
            table[entry] = gain
        written.add(position)
        if counts[symbol] == 0:
            continue
        mean = scale_sum // len(references)
        shift = 0
        while mean >= 8192:
            mean >>= 1
            shift += 1
        for carrier in data_carriers(mode, occupancy, position)[:counts[symbol]]:
            entry, fraction = divmod(carrier - low, spacing)
            lower = table[entry]
            upper = table.get(entry + 1, lower)
            # Interpolate in quarters and round half up
            gain = tuple((4 * lower[part] + fraction * ((upper[part] - lower[part]) << (2 - spacing_log2)) + 2) >> 2
                         for part in range(2))
            in_phase, quadrature = bins[carrier % 1024]
            real = in_phase * gain[0] + quadrature * gain[1]
            imaginary = quadrature * gain[0] - in_phase * gain[1]
            cells.append((saturate(real >> shift), saturate(imaginary >> shift), mean))
    return cells, signal_sum, error_sum


def equalizer_case(name, mode, occupancy, first_position, snr_db, seed, folder):
    random = np.random.default_rng(seed)
    period = PATTERN[mode][2]
    low, high = CARRIER_RANGE[mode][occupancy]

    # Mild two-path channel with a common phase
    amplitude = 900.0
    carriers = np.arange(low, high + 1)
    channel = amplitude * np.exp(1j * 0.7) * (1 + 0.25 * np.exp(-2j * np.pi * carriers * 6 / 1024))
    channel_of = dict(zip(carriers.tolist(), channel))
    noise_sigma = amplitude / (10 ** (snr_db / 20))

    # Count symbols until the block is full, plus one that must stay silent
    block = block_bits(random)
    taken = 0
    started = False
    complete = False
    written = set()
    counts = []
    symbols = []
    expected_bits = []
    symbol = 0
    while True:
        position = (first_position + symbol) % period
        data = data_carriers(mode, occupancy, position)
        streaming = taken < BLOCK_CELLS and ((complete and position == 0) or started)
        count = min(len(data), BLOCK_CELLS - taken) if streaming else 0
        started = started or count > 0

        bins = np.zeros(1024, dtype=complex)
        for carrier in gain_references(mode, occupancy, position) + list(FREQUENCY_PILOTS[mode]):
            bins[carrier % 1024] = math.sqrt(2) * channel_of[carrier]
        for index, carrier in enumerate(data):
            if index < count:
                bit_pair = (block[2 * (taken + index)], block[2 * (taken + index) + 1])
                expected_bits.append(bit_pair[0] | (bit_pair[1] << 1))
            else:
                bit_pair = tuple(random.integers(0, 2, 2))
            cell = ((1 - 2 * bit_pair[0]) + 1j * (1 - 2 * bit_pair[1])) / math.sqrt(2)
            bins[carrier % 1024] = channel_of[carrier] * cell
        noise = random.normal(0, noise_sigma / math.sqrt(2), (1024, 2))
        bins = bins + noise[:, 0] + 1j * noise[:, 1]
        symbols.append(bins)
        counts.append(count)
        taken += count

        written.add(position)
        complete = len(written) == period
        symbol += 1
        if taken == BLOCK_CELLS and count == 0:
            break

    # Expected deinterleaver words, hard decisions only: valid bit and soft value bit 2
    hard_words = [0] * 256
    for block_index, (length, first_position_bit, base) in enumerate(((FAC_BITS, 0, 0), (SDC_BITS, FAC_BITS, 128))):
        sequence = interleaver(length)
        for position in range(length):
            step, output = puncture_position(block_index, sequence[position])
            bit = block[first_position_bit + position]
            hard_words[base + step] |= (8 | (bit << 2)) << (4 * output)

    quantized = [
        [(int(np.clip(np.round(value.real), -32768, 32767)), int(np.clip(np.round(value.imag), -32768, 32767)))
         for value in bins]
        for bins in symbols
    ]
    cells, signal_sum, error_sum = equalizer_model(mode, occupancy, first_position, quantized, counts)
    pilot_power = float(np.mean(np.abs(channel) ** 2))
    pilot_snr_db = 10 * math.log10(2 * pilot_power / noise_sigma ** 2)

    with open(os.path.join(folder, f"{name}_bins.hex"), "w") as bins_file:
        for bins in quantized:
            for in_phase, quadrature in bins:
                bins_file.write(f"{in_phase & 0xFFFF:04x}{quadrature & 0xFFFF:04x}\n")
    header = [mode, occupancy, period, first_position, len(symbols), round(10 * pilot_snr_db),
              signal_sum >> 16, signal_sum & 0xFFFF, error_sum >> 16, error_sum & 0xFFFF] + counts
    with open(os.path.join(folder, f"{name}_header.hex"), "w") as header_file:
        header_file.writelines(f"{value:04x}\n" for value in header)
    with open(os.path.join(folder, f"{name}_bits.hex"), "w") as bits_file:
        bits_file.writelines(f"{value:x}\n" for value in expected_bits)
    with open(os.path.join(folder, f"{name}_cells.hex"), "w") as cells_file:
        cells_file.writelines(f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}{scale:04x}\n" for re, im, scale in cells)
    with open(os.path.join(folder, f"{name}_words.hex"), "w") as words_file:
        words_file.writelines(f"{value:04x}\n" for value in hard_words)
    print(f"{name}: {len(symbols)} symbols, cells per symbol {counts}")


def demapper_case(name, seed, folder):
    random = np.random.default_rng(seed)
    cells = []
    scales = []
    for cell in range(BLOCK_CELLS):
        scale = int(random.integers(4096, 8192)) if cell % 40 else int(random.integers(1, 4096))
        nominal = scale / math.sqrt(2)
        values = []
        for _ in range(2):
            value = random.choice((-1, 1)) * nominal * random.uniform(0, 1.6)
            if random.random() < 0.03:
                value = random.choice((-32768, 32767, 0))
            values.append(int(np.clip(round(value), -32768, 32767)))
        cells.append(tuple(values))
        scales.append(scale)
    words = deinterleaver_words(cells, scales)
    with open(os.path.join(folder, f"{name}_cells.hex"), "w") as cells_file:
        for (in_phase, quadrature), scale in zip(cells, scales):
            cells_file.write(f"{in_phase & 0xFFFF:04x}{quadrature & 0xFFFF:04x}{scale:04x}\n")
    with open(os.path.join(folder, f"{name}_words.hex"), "w") as words_file:
        words_file.writelines(f"{value:04x}\n" for value in words)
    print(f"{name}: {BLOCK_CELLS} cells, {sum(1 for word in words if word)} words written")


def demapper_edges(name, seed, folder):
    """Components just below and at each threshold, over a spread of cell scales."""
    random = np.random.default_rng(seed)
    scales = [4096, 4100, 5000, 5792, 6144, 7000, 8000, 8191] + [int(s) for s in random.integers(4096, 8192, 8)]
    pairs = []
    for scale in scales:
        threshold = (scale * 181) >> 10
        exact = scale / (4 * math.sqrt(2))
        for multiple in (1, 2, 3):
            # below the rounded threshold, and at or above the exact one
            for magnitude in (multiple * threshold - 1, math.ceil(multiple * exact)):
                pairs.append(((magnitude, -magnitude), scale))
        # small positive components
        pairs.append((tuple(int(value) for value in random.integers(1, 512, 2)), scale))
    cells = [pairs[index % len(pairs)][0] for index in range(BLOCK_CELLS)]
    cell_scales = [pairs[index % len(pairs)][1] for index in range(BLOCK_CELLS)]
    words = deinterleaver_words(cells, cell_scales)
    with open(os.path.join(folder, f"{name}_cells.hex"), "w") as cells_file:
        for (in_phase, quadrature), scale in zip(cells, cell_scales):
            cells_file.write(f"{in_phase & 0xFFFF:04x}{quadrature & 0xFFFF:04x}{scale:04x}\n")
    with open(os.path.join(folder, f"{name}_words.hex"), "w") as words_file:
        words_file.writelines(f"{value:04x}\n" for value in words)
    print(f"{name}: {BLOCK_CELLS} cells on {len(scales)} scales")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)
    equalizer_case("mode_a_occ3", 0, 3, 3, 20.0, 11, folder)
    equalizer_case("mode_d_occ3", 3, 3, 1, 20.0, 12, folder)
    demapper_case("demapper_first", 21, folder)
    demapper_case("demapper_second", 22, folder)
    demapper_edges("demapper_edges", 23, folder)


if __name__ == "__main__":
    main()
