#!/usr/bin/env python3
# Pilot search margin over random channels

import argparse
import os
import sys

# Pin one thread per process before numpy loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drm_model as model

SEED = 2560
MAX_PROCESSES = 4
SHARE = 0.9


def channel(mode, trial):
    # Draw the channel from mode and trial only, so every SNR step sees the same channels
    random = np.random.default_rng([SEED, mode, trial])
    occupancy = int(random.choice(sorted(model.CARRIER_RANGES[mode])))
    offset = int(random.integers(-32, 33)) + float(random.uniform(-0.45, 0.45))
    start = int(random.integers(0, model.USEFUL[mode] + model.GUARD[mode]))
    phase = float(random.uniform(0, 2 * np.pi))
    service = int(random.integers(0, 1 << 24))
    position = int(random.integers(0, model.PERIOD[mode]))
    return dict(mode=mode, occupancy=occupancy, offset=offset, start=start, channel=trial & 0xFF,
                service=service, first_position=position, paths=[(0.0, np.exp(1j * phase))])


def run(task):
    mode, snr, trial, revision = task
    case = channel(mode, trial)
    case.update(snr=float(snr), seed=SEED * 10 ** 6 + (mode * 1000 + trial) * 1000 + snr + 500)
    name = f"margin_{mode}_{trial}_{snr}"
    model.CASES[name] = case
    try:
        result = model.build(name, revision)
    finally:
        del model.CASES[name]

    # Check for a signal found in the right mode
    acquisition = result["acquisition"]
    symbol = model.USEFUL[mode] + model.GUARD[mode]
    if not acquisition["found"] or acquisition["mode"] != mode:
        return task, "acquisition", None
    error = int(model.circular_error(acquisition["timing"], case["start"], symbol))

    # Check the integer offset, the occupancy and the found test
    search = result["search"]
    if search["offset"] != round(case["offset"]) or not search["found"] or search["occupancy"] != case["occupancy"]:
        return task, "search", error

    # Check the pattern position and both blocks against the bits sent
    band = result["band"]
    if (result["equalized"]["first_position"] != case["first_position"]
            or not (result["fac_ok"] and result["fac"] == band.fac)
            or not (result["sdc_ok"] and result["sdc"] == band.sdc)):
        return task, "decode", error
    return task, "acquired", error


def margin(counts, trials):
    # Find the lowest step from which every higher step reaches the share
    lowest = None
    for snr in sorted(counts, reverse=True):
        if counts[snr] < SHARE * trials:
            break
        lowest = snr
    return lowest


def main():
    parser = argparse.ArgumentParser(description="pilot search margin of the reference model")
    parser.add_argument("--trials", type=int, default=100, help="random channels per mode and SNR step")
    parser.add_argument("--low", type=int, default=4, help="lowest SNR in dB")
    parser.add_argument("--high", type=int, default=30, help="highest SNR in dB")
    parser.add_argument("--modes", default="ABCD")
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    parser.add_argument("--revision", choices=model.REVISIONS, default="base", help="receive as this revision does")
    parser.add_argument("--output", help="also write the counts to this CSV file")
    parser.add_argument("--scans", help="also write the outcome and start error of every scan to this CSV file")
    arguments = parser.parse_args()
    if not 1 <= arguments.processes <= MAX_PROCESSES:
        parser.error(f"--processes must be 1 to {MAX_PROCESSES}")

    modes = [model.MODE_NAMES.index(m) for m in arguments.modes]
    steps = list(range(arguments.low, arguments.high + 1))
    tasks = [(mode, snr, trial, arguments.revision) for mode in modes for snr in steps
             for trial in range(arguments.trials)]
    print(f"{len(tasks)} scans of revision {arguments.revision}: modes {arguments.modes}, "
          f"{steps[0]} to {steps[-1]} dB, {arguments.trials} channels per step, {arguments.processes} processes",
          flush=True)

    # Collect outcomes and report each step as soon as it is complete
    outcomes = {}
    errors = {}
    late_misses = {}
    with multiprocessing.Pool(arguments.processes) as pool:
        for (mode, snr, trial, _), outcome, error in pool.imap(run, tasks, chunksize=4):
            step = outcomes.setdefault((mode, snr), {})
            step[trial] = outcome
            errors[mode, snr, trial] = error
            if outcome != "acquired" and error is not None and error > 0:
                late_misses[mode, snr] = late_misses.get((mode, snr), 0) + 1
            if len(step) == arguments.trials:
                tally = {k: list(step.values()).count(k) for k in ("acquisition", "search", "decode", "acquired")}
                found = [errors[mode, snr, t] for t in step if errors[mode, snr, t] is not None]
                spread = f"{min(found)} to {max(found)}" if found else "none found"
                print(f"mode {model.MODE_NAMES[mode]} {snr:3d} dB: acquired {tally['acquired']:3d}, "
                      f"failed in acquisition {tally['acquisition']}, pilot search {tally['search']}, "
                      f"decoding {tally['decode']}, late start in {late_misses.get((mode, snr), 0)} misses, "
                      f"start error {spread}", flush=True)

    # Print the table
    acquired = {mode: {snr: list(outcomes[mode, snr].values()).count("acquired") for snr in steps}
                for mode in modes}
    searched = {mode: {snr: sum(o in ("decode", "acquired") for o in outcomes[mode, snr].values()) for snr in steps}
                for mode in modes}
    print()
    print("SNR dB  " + "  ".join(f"{model.MODE_NAMES[m]} search/acquired" for m in modes))
    for snr in steps:
        print(f"{snr:6d}  " + "  ".join(f"{searched[m][snr]:8d}/{acquired[m][snr]:<8d}" for m in modes))
    for mode in modes:
        lowest = margin(acquired[mode], arguments.trials)
        print(f"mode {model.MODE_NAMES[mode]}: at least {SHARE:.0%} acquire from "
              + (f"{lowest} dB" if lowest is not None else "no step in the range"))

    if arguments.output:
        with open(arguments.output, "w") as f:
            f.write("mode,snr_db,channels,acquisition_failed,search_failed,decode_failed,acquired,late_misses\n")
            for mode in modes:
                for snr in steps:
                    values = list(outcomes[mode, snr].values())
                    f.write(f"{model.MODE_NAMES[mode]},{snr},{len(values)},{values.count('acquisition')},"
                            f"{values.count('search')},{values.count('decode')},{values.count('acquired')},"
                            f"{late_misses.get((mode, snr), 0)}\n")
        print(f"counts written to {arguments.output}")

    # Write every scan's outcome and start error
    if arguments.scans:
        with open(arguments.scans, "w") as f:
            f.write("mode,snr_db,channel,outcome,start_error\n")
            for mode in modes:
                for snr in steps:
                    for trial, outcome in sorted(outcomes[mode, snr].items()):
                        error = errors[mode, snr, trial]
                        f.write(f"{model.MODE_NAMES[mode]},{snr},{trial},{outcome},"
                                f"{'' if error is None else error}\n")
        print(f"scans written to {arguments.scans}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
