#!/usr/bin/env python3
"""Write the stimulus and expected records of the wideband monitor's unit test.

The records run starts and stops the monitor a few times with gaps in the strobes. The restart run starts it
31 times at the high rate, a strobe every 5 core cycles, with the enable changing at every phase of the strobe.
The expected records and band magnitudes come from the reference model's monitor.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.units import Monitor, monitor  # noqa: E402

# a stop this many samples after a record's last sample drops it, this many keeps it
DROPPED_WITHIN = 1
KEPT_AFTER = 16

# a frame's magnitudes are certain to come out when this many samples follow it
MAGNITUDES_AFTER = 5

# restarts of the restart run, and the length of each run and stop in strobes (0.5 to 8 us at 16 Msps)
RESTARTS = 30
SHORTEST = 8
LONGEST = 128


def run_magnitudes(samples):
    """Band magnitudes of every frame of one run, and how many frames must come out."""
    unit = Monitor()
    values = []
    certain = 0
    for c, sample in enumerate(samples):
        unit.step(sample)
        if c < 31 or (c - 31) % 8:
            continue
        values += unit.frame()
        if len(samples) - 1 - c >= MAGNITUDES_AFTER:
            certain = len(values) // 8
    return values, certain


def run_records(samples, burst_level, margin):
    """Records of one run, as (rewrite, data) in the order they leave the monitor."""
    events = []
    previous = 0
    for record in monitor(samples, burst_level, margin):
        after = len(samples) - 1 - record["index"]
        if after <= DROPPED_WITHIN:
            break
        assert after >= KEPT_AFTER, "stop too close to a record"
        if record["rewrite"]:
            events.append((1, previous | (1 << 24)))
        events.append((0, record["word"]))
        previous = record["word"]
    return events


def tone(amplitude, band, n, phase=0.0):
    angle = 2 * math.pi * band * n / 8 + phase
    return amplitude * math.cos(angle), amplitude * math.sin(angle)


def clamp(value):
    return max(-512, min(511, int(round(value))))


def block(rng, amplitudes, noise, start):
    """32 samples with a tone of the given amplitude in each band."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(8)]
    samples = []
    for n in range(start, start + 32):
        real = rng.uniform(-noise, noise)
        imaginary = rng.uniform(-noise, noise)
        for band, amplitude in enumerate(amplitudes):
            if amplitude:
                tone_real, tone_imaginary = tone(amplitude, band, n, phases[band])
                real += tone_real
                imaginary += tone_imaginary
        samples.append((clamp(real), clamp(imaginary)))
    return samples


def scene(rng, blocks, extremes=False):
    samples = []
    for index in range(blocks):
        if extremes and index % 4 == 0:
            kind = (index // 4) % 4
            if kind == 0:
                samples += [(-512, -512)] * 32
            elif kind == 1:
                samples += [(511, -512)] * 32
            elif kind == 2:
                samples += [(511 if n % 2 else -512, -512 if n % 2 else 511) for n in range(32)]
            else:
                samples += [(rng.choice((-512, 511)), rng.choice((-512, 511))) for _ in range(32)]
            continue
        amplitudes = [0] * 8
        amplitudes[0] = rng.choice([0, 4, 16, 60, 250])
        if rng.random() < 0.5:
            band = rng.choice([1, 2, 3, 4, 5, 6, 7])
            amplitudes[band] = rng.choice([8, 30, 120, 300, 480])
        if rng.random() < 0.3:
            amplitudes[rng.choice([1, 2, 6, 7])] = rng.choice([20, 100, 400])
        samples += block(rng, amplitudes, rng.choice([0, 2, 6]), len(samples))
    return samples


def build_runs(rng):
    runs = []
    # long run past the sequence number wrap, stopped after its last record
    samples = scene(rng, 44)
    runs.append((samples[:56 + 32 * 41 + KEPT_AFTER], 5, 2))
    # a stop just after a record's last sample drops that record
    samples = scene(rng, 6)
    runs.append((samples[:56 + 32 * 4 + DROPPED_WITHIN], 0, 0))
    # extremes, highest thresholds, started in the cycle after the stop of the run before
    samples = scene(rng, 16, extremes=True)
    runs.append((samples[:56 + 32 * 12 + KEPT_AFTER], 7, 7))
    # middle thresholds, a stop in the middle of a record's frames
    samples = scene(rng, 10)
    runs.append((samples[:55 + 32 * 7 + 20], 3, 1))
    return runs


def records_stimulus(rng):
    runs = build_runs(rng)
    lines = []
    for number, (samples, burst_level, margin) in enumerate(runs):
        # samples outside the runs must be ignored; the third run starts right after the second stops
        outside = 0 if number == 2 else 3 + number
        for _ in range(outside):
            i, q = rng.randint(-512, 511), rng.randint(-512, 511)
            lines.append((0, burst_level, margin, 0, 5, 2, i, q))
        for index, (i, q) in enumerate(samples):
            gap = 5 if rng.random() < 0.9 else rng.choice([6, 7, 9])
            if index == 0:
                gap = 6
            lines.append((1, burst_level, margin, int(index == 0), gap, 2, i, q))
    return lines, runs


def settled_length(rng, length):
    """A run length whose stop does not fall where its last record may or may not come out."""
    after = (length - 1 - 55) % 32
    if length - 1 < 55 or after <= DROPPED_WITHIN or after >= KEPT_AFTER:
        return length
    longer = length + KEPT_AFTER - after
    if longer > LONGEST or rng.random() < 0.5:
        return length - (after - DROPPED_WITHIN)
    return longer


def restart_stimulus(rng):
    # every pair of stop and start phase once, then random ones
    phases = [(stop, start) for stop in range(5) for start in range(5)]
    rng.shuffle(phases)
    phases += [(rng.randrange(5), rng.randrange(5)) for _ in range(RESTARTS - len(phases))]
    phases.append((rng.randrange(5), 0))

    lines = []
    runs = []
    start_lead = 2
    for stop_lead, next_lead in phases:
        burst_level = rng.randrange(8)
        margin = rng.randrange(8)
        length = settled_length(rng, rng.randint(SHORTEST, LONGEST))
        samples = scene(rng, length // 32 + 1)[:length]
        runs.append((samples, burst_level, margin))
        for index, (i, q) in enumerate(samples):
            lines.append((1, burst_level, margin, int(index == 0), 5, start_lead if index == 0 else 0, i, q))
        for index in range(rng.randint(SHORTEST, LONGEST)):
            i, q = rng.randint(-512, 511), rng.randint(-512, 511)
            lines.append((0, burst_level, margin, 0, 5, stop_lead if index == 0 else 0, i, q))
        start_lead = next_lead
    return lines, runs


def sample_word(in_run, burst_level, margin, new_run, gap, lead, i, q):
    return ((lead << 32) | (in_run << 31) | (burst_level << 28) | (margin << 25) | (new_run << 24) | (gap << 20)
            | ((i & 0x3FF) << 10) | (q & 0x3FF))


def write_run(out, name, header, lines, runs):
    record_count = 0
    largest = 0
    with open(out / f"monitor_{name}_stimulus.hex", "w") as stimulus, \
         open(out / f"monitor_{name}_expected.hex", "w") as expected, \
         open(out / f"monitor_{name}_magnitudes.hex", "w") as magnitudes:
        stimulus.write(header)
        stimulus.write("// lead[34:32] in_run[31] burst[30:28] margin[27:25] new_run[24] gap[23:20] i[19:10]"
                       " q[9:0], the enable changing lead cycles before the sample\n")
        for line in lines:
            stimulus.write(f"{sample_word(*line):09x}\n")
        stimulus.write(f"{(1 << 36) - 1:09x}\n")

        magnitudes.write(header)
        magnitudes.write("// run[31] frames[15:0], or magnitude[22:0] of bands 0 to 7 of each frame\n")
        expected.write(header)
        expected.write("// valid[33] rewrite[32] record[31:0]\n")
        for samples, burst_level, margin in runs:
            values, certain = run_magnitudes(samples)
            magnitudes.write(f"{(1 << 31) | certain:08x}\n")
            for value in values:
                assert value < 1 << 23
                magnitudes.write(f"{value:08x}\n")
            largest = max([largest] + values)
            for rewrite, data in run_records(samples, burst_level, margin):
                expected.write(f"{(1 << 33) | (rewrite << 32) | data:09x}\n")
                record_count += 1
        expected.write(f"{0:09x}\n")
        magnitudes.write(f"{1 << 31:08x}\n")

    sample_count = sum(len(samples) for samples, _, _ in runs)
    print(f"{name}: {len(runs)} runs, {len(lines)} strobes, {sample_count} in runs, {record_count} records, "
          f"largest magnitude {largest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "unit"))
    parser.add_argument("--seed", type=int, default=802154)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"// generated by tests/unit/gen_monitor.py --seed {args.seed}; do not edit\n"
    write_run(out, "records", header, *records_stimulus(random.Random(args.seed)))
    write_run(out, "restart", header, *restart_stimulus(random.Random(args.seed + 1)))


if __name__ == "__main__":
    main()
