#!/usr/bin/env python3
"""Raw band for the acquisition testbench: random 4-QAM OFDM with a frequency offset and noise."""

import argparse
import numpy as np

USEFUL = {"A": 1152, "B": 1024, "C": 704, "D": 448}
GUARD = {"A": 128, "B": 256, "C": 256, "D": 352}
HIGHEST_CARRIER = {"A": 114, "B": 103, "C": 69, "D": 44}
MODE_INDEX = {"A": 0, "B": 1, "C": 2, "D": 3}
SAMPLES = 4096


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(USEFUL) + ["none"], required=True)
    parser.add_argument("--offset", type=float, default=0.2, help="frequency offset in carriers")
    parser.add_argument("--snr", type=float, default=15.0, help="SNR in dB")
    parser.add_argument("--rms", type=float, default=4000.0, help="RMS of each component")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)

    # Build whole symbols with their guard intervals, then cut the capture at a random point
    if args.mode == "none":
        signal = np.zeros(SAMPLES, dtype=complex)
        start = 0
        useful = 1024
    else:
        useful = USEFUL[args.mode]
        guard = GUARD[args.mode]
        length = useful + guard
        highest = HIGHEST_CARRIER[args.mode]
        symbols = []
        for _ in range(SAMPLES // length + 2):
            bins = np.zeros(useful, dtype=complex)
            for carrier in range(-highest, highest + 1):
                if carrier != 0:
                    bins[carrier % useful] = (rng.choice([-1, 1]) + 1j * rng.choice([-1, 1])) / np.sqrt(2)
            body = np.fft.ifft(bins) * useful
            symbols.append(np.concatenate([body[-guard:], body]))
        stream = np.concatenate(symbols)
        cut = int(rng.integers(0, length))
        signal = stream[cut:cut + SAMPLES]
        start = (length - cut) % length
        index = np.arange(SAMPLES)
        signal = signal * np.exp(2j * np.pi * args.offset * index / useful)
        signal = signal / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)

    # Add noise at the requested SNR and scale to the RMS
    noise_power = 2.0 * 10 ** (-args.snr / 10) if args.mode != "none" else 2.0
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
    scaled = (signal + noise) * args.rms / np.sqrt(np.mean(np.abs(signal + noise) ** 2) / 2)
    in_phase = np.clip(np.round(scaled.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.round(scaled.imag), -32768, 32767).astype(np.int64)

    with open(args.output, "w") as handle:
        for i_value, q_value in zip(in_phase, quadrature):
            handle.write(f"{((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF):08x}\n")

    mode_index = MODE_INDEX.get(args.mode, 0)
    angle = int(round(args.offset * 65536))
    found = 0 if args.mode == "none" else 1
    print(f"+expected_found={found} +expected_mode={mode_index} +expected_timing={start} "
          f"+expected_angle={angle}")


if __name__ == "__main__":
    main()
