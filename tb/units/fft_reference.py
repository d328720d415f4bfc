#!/usr/bin/env python3
"""Write FFT bench symbols and their expected bins (DFT / 1024)."""

import argparse
import pathlib

import numpy as np

POINTS = 1024


def tone(bin_position, amplitude, phase):
    n = np.arange(POINTS)
    return amplitude * np.exp(1j * (2 * np.pi * bin_position * n / POINTS + phase))


def symbols(rng):
    yield "random", rng.uniform(-16000, 16000, POINTS) + 1j * rng.uniform(-16000, 16000, POINTS)
    yield "tone_37", tone(37, 30000, 0.7)
    yield "tone_minus_24", tone(-24, 20000, -2.1)
    yield "random_large", rng.uniform(-23000, 23000, POINTS) + 1j * rng.uniform(-23000, 23000, POINTS)
    yield "tone_off_bin", tone(100.37, 12000, 0.3) + 5000
    impulse = np.zeros(POINTS, complex)
    impulse[0] = 30000 - 12000j
    yield "impulse", impulse
    yield "noise_small", rng.normal(0, 40, POINTS) + 1j * rng.normal(0, 40, POINTS)


def to_word(value):
    real = int(value.real) & 0xFFFF
    imag = int(value.imag) & 0xFFFF
    return f"{real:04x}{imag:04x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir", type=pathlib.Path)
    args = parser.parse_args()
    args.outdir.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(1024)
    names = []
    for case, (name, samples) in enumerate(symbols(rng)):
        samples = np.round(samples.real) + 1j * np.round(samples.imag)
        expected = np.fft.fft(samples) / POINTS
        expected = np.round(expected.real) + 1j * np.round(expected.imag)
        (args.outdir / f"fft_input_{case}.hex").write_text("\n".join(map(to_word, samples)) + "\n")
        (args.outdir / f"fft_expected_{case}.hex").write_text("\n".join(map(to_word, expected)) + "\n")
        names.append(name)
        print(f"case {case}: {name}, peak bin magnitude {np.abs(expected).max():.0f}")

    (args.outdir / "fft_cases.txt").write_text(f"{len(names)}\n")


if __name__ == "__main__":
    main()
