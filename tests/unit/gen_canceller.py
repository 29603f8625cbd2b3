#!/usr/bin/env python3
"""Write the stimulus and expected output of the canceller's unit test.

Expected errors, convergence signals and load steps come from the reference model (class Canceller in
model/units.py), driven with the same sample-level events that the testbench applies. The testbench applies
them at fixed points of the schedule:

* adapt mode and blocker of sample n change in the cycle after sample n-1 arrives,
* MU_SHIFT, CHANNEL and a load request for sample n come in the cycle in which out_valid of sample n-1 is high,
* a restart comes with sample n, which is then the first of a new rate,
* a clear after sample n comes in the cycle in which out_valid of sample n is high.
"""

import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.units import Canceller  # noqa: E402

SAMPLES = 4640
CONSTANT_FROM = 4560
CONV_MIN = 8
CONV_SHIFT = 2


def pack(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_memory(rng):
    words = [rng.getrandbits(32) for _ in range(256)]

    def put(channel, taps):
        for k, (re, im) in enumerate(taps):
            words[16 * channel + k] = (pack(im, 16) << 16) | pack(re, 16)

    # channel 3: small random taps
    put(3, [(rng.randint(-4096, 4096), rng.randint(-4096, 4096)) for _ in range(16)])
    # channel 5: a one-step predictor of the test tone, 0.9 exp(j omega) in Q2.14
    rotation = 0.9 * cmath.exp(1j * 0.3)
    put(5, [(round(rotation.real * 16384), round(rotation.imag * 16384))] + [(0, 0)] * 15)
    # channel 7: full-scale taps, which drive the error into saturation
    put(7, [(32767 if k % 2 else -32768, -32768 if k % 3 else 32767) for k in range(16)])
    # channel 9: w_0 = 0.5 + 0.5j, so that half the predictions fall exactly between two outputs
    put(9, [(8192, 8192)] + [(0, 0)] * 15)
    # channel 11: w_0 = 0.75, which leaves a constant input with an error of about a quarter, so that
    # the error average ends close to the convergence limit
    put(11, [(12288, 0)] + [(0, 0)] * 15)
    return words


def channel_taps(words, channel, taps):
    return [(to_signed(words[16 * channel + k], 16), to_signed(words[16 * channel + k] >> 16, 16))
            for k in range(taps)]


def build_events(rng):
    events = []
    phase = 0.0
    settings = {"adapt": 2, "blocker": 0, "mu": 4, "channel": 0}
    for n in range(SAMPLES):
        event = {"gap": 10, "restart": 0, "load": 0, "clear": 0}

        # spacing: high rate first, low rate from sample 60, high again from 300
        if n == 0:
            event["gap"] = 16
        elif n == 101:
            event["gap"] = 9
        elif 60 <= n < 300:
            event["gap"] = 8

        # loads, a load restarted during a load, restarts after the short gaps of a rate change, and two
        # restarts in a row
        if n in (40, 41):
            event["load"] = 1
            settings["channel"] = 3
        if n == 130:
            event["restart"] = 1
            event["gap"] = 5
            settings["mu"] = 7
        if n == 230:
            event["restart"] = 1
            event["gap"] = 7
        if n == 260:
            event["load"] = 1
            settings["channel"] = 7
        if n == 290:
            event["load"] = 1
            settings["channel"] = 5
        if n == 350:
            event["restart"] = 1
            event["gap"] = 6
        if n in (380, 381):
            event["restart"] = 1
        if n == 100:
            event["clear"] = 1
        if n == 420:
            event["load"] = 1
            settings["channel"] = 9
            settings["adapt"] = 0
        if n == 450:
            event["load"] = 1
            settings["channel"] = 3
            settings["adapt"] = 2
        if n == CONSTANT_FROM:
            event["load"] = 1
            settings["channel"] = 11
            settings["adapt"] = 0

        # adaptation: automatic with a toggling blocker, off, then always; a slow step and no rounding shift
        if n == 180:
            settings["adapt"] = 1
            settings["mu"] = 6
        if 180 <= n < 210:
            settings["blocker"] = (n // 4) % 2
        if n == 210:
            settings["adapt"] = 0
        if n == 220:
            settings["adapt"] = 3
            settings["mu"] = 4
        if n == 270:
            settings["mu"] = 0
        if n == 290:
            settings["mu"] = 4
            settings["adapt"] = 2

        # input: a tone with a little noise, full-scale noise while the full-scale taps are loaded, and at the
        # end white noise, which never converges, so that the count reaches its limit
        phase += 0.3
        if n >= CONSTANT_FROM:
            sample = (-1001, -584)
        elif 262 <= n < 290 or n >= 450:
            sample = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            if n % 7 == 0:
                sample = (-2048, -2048)
        else:
            tone = 1200 * cmath.exp(1j * phase)
            sample = (max(-2048, min(2047, round(tone.real + rng.gauss(0, 30)))),
                      max(-2048, min(2047, round(tone.imag + rng.gauss(0, 30)))))
        event.update(settings)
        event["sample"] = sample
        events.append(event)
    return events


def schedule_times(events):
    """Arrival and schedule start cycles as the testbench produces them, with the buffer occupancy checked."""
    arrival = []
    start = []
    cycle = 0
    for n, event in enumerate(events):
        cycle += event["gap"]
        arrival.append(cycle)
        begin = cycle + 1 if n == 0 else max(cycle + 1, start[n - 1] + 8)
        start.append(begin)
        if n >= 2 and arrival[n] < start[n - 1] - 1:
            raise SystemExit(f"sample {n} arrives while two samples wait")
    return arrival, start


def run_model(events, words, taps):
    unit = Canceller(taps, 4, None, CONV_MIN, CONV_SHIFT)
    results = []
    flag = False
    for event in events:
        if event["restart"]:
            unit.clear_delay_line()
            unit.start_load(channel_taps(words, event["channel"], taps))
        if event["load"]:
            unit.start_load(channel_taps(words, event["channel"], taps))
        unit.mu_shift = event["mu"]
        load_step = unit.load_step is not None
        adapt = event["adapt"] >= 2 or (event["adapt"] == 1 and event["blocker"] == 1)
        flag_before = flag
        error, converged = unit.step(event["sample"], adapt)
        if load_step:
            flag = False
        if converged:
            flag = True
        results.append({"error": error, "converged": converged, "flag": flag_before, "load_step": load_step})
    return results


def write_case(path, events, results, arrival, start, taps, command):
    count = len(events)
    final_count = count
    for n, event in enumerate(events):
        if event["clear"]:
            final_count = count - n - 1
            if n + 1 < count and start[n + 1] < start[n] + 9:
                final_count -= 1

    lines = [f"// generated by {command}; do not edit",
             "// header: samples, TAPS, CONV, samples counted at the end",
             "// per sample: control, input {i, q}, expected error {i, q}",
             "// control: first[27] loading[26] flag[25] converged[24] channel[23:20] mu[19:16] adapt[13:12]"
             " blocker[11] clear[10] load[9] restart[8] gap[7:0]",
             f"{count:08x}", f"{taps:08x}", f"{(CONV_SHIFT << 16) | CONV_MIN:08x}", f"{final_count:08x}"]
    for n, (event, result) in enumerate(zip(events, results)):
        # a new-rate sample already waiting in the last cycle of this schedule shows as loading
        fresh_waiting = n + 1 < count and events[n + 1]["restart"] and arrival[n + 1] < start[n] + 7
        loading = result["load_step"] or fresh_waiting
        control = (event["gap"] | event["restart"] << 8 | event["load"] << 9 | event["clear"] << 10
                   | event["blocker"] << 11 | event["adapt"] << 12 | event["mu"] << 16 | event["channel"] << 20
                   | int(result["converged"]) << 24 | int(result["flag"]) << 25 | int(loading) << 26
                   | event["restart"] << 27)
        x_re, x_im = event["sample"]
        e_re, e_im = result["error"]
        lines.append(f"{control:08x}")
        lines.append(f"{pack(x_re, 12) << 12 | pack(x_im, 12):08x}")
        lines.append(f"{pack(e_re, 12) << 12 | pack(e_im, 12):08x}")
    path.write_text("\n".join(lines) + "\n")
    return sum(result["converged"] for result in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1516)
    parser.add_argument("--out", default=str(ROOT / "tests/cases/unit"))
    arguments = parser.parse_args()
    command = f"tests/unit/gen_canceller.py --seed {arguments.seed}"

    rng = random.Random(arguments.seed)
    words = coefficient_memory(rng)
    events = build_events(rng)
    arrival, start = schedule_times(events)
    out = pathlib.Path(arguments.out)

    memory = [f"// generated by {command}; do not edit", "// coefficient memory, word 16*channel + tap"]
    memory += [f"{word:08x}" for word in words]
    (out / "canceller_coef.hex").write_text("\n".join(memory) + "\n")

    for taps in (16, 12):
        results = run_model(events, words, taps)
        pulses = write_case(out / f"canceller_taps{taps}.hex", events, results, arrival, start, taps, command)
        print(f"TAPS={taps}: {len(events)} samples, convergence at samples "
              f"{[n for n, result in enumerate(results) if result['converged']]} ({pulses})")


if __name__ == "__main__":
    main()
