#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import signals, timing
from model.chain import Chain, Settings

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

NOISE_DBFS = -45.0
CTRL = 0x00004107
START_WORDS = [(0, 0)] * 16

# switch cases: adaptation always on, no re-search, and starting words that a load visibly copies
SWITCH_CTRL = 0x00004203
SWITCH_WORDS = [(4096, 0), (0, -2048)] + [(0, 0)] * 14


@dataclass
class Frame:
    start_us: float
    level_dbfs: float
    psdu_bytes: int
    offset_hz: float = 0.0


@dataclass
class Burst:
    start_us: float
    stop_us: float
    level_dbfs: float


@dataclass
class Run:
    high_rate: bool
    samples: int = None
    back_to_back: bool = False


@dataclass
class Case:
    name: str
    seed: int
    high_rate: bool
    length_us: float
    frames: list
    blocker_dbfs: float = None
    tone: tuple = None
    bursts: list = field(default_factory=list)
    expect_research: tuple = ()
    search: int = None
    steps: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    ctrl: int = CTRL
    words: list = None
    noise_dbfs: float = NOISE_DBFS
    conv: int = None
    timed: bool = False


CASE_LIST = [
    Case("hi_two_frames", 1101, True, 1200,
         [Frame(40, -10, 10), Frame(640, -4, 8, -90e3)]),
    Case("hi_blocker_burst", 2202, True, 1300,
         [Frame(40, -10, 12), Frame(720, -16, 8, 80e3)],
         blocker_dbfs=-14, tone=(-2e6, -26),
         bursts=[Burst(300, 340, -2), Burst(640, 680, -2), Burst(1190, 1230, -2)]),
    Case("lo_one_frame", 3303, False, 1150,
         [Frame(60, -7, 10, -60e3)]),
    Case("hi_research", 4404, True, 650,
         [Frame(60, -30, 6)], expect_research=(True,), search=0x006400FA, timed=True),
    Case("hi_full_scale", 5505, True, 700,
         [Frame(60, -24, 6)], steps=[120, 170, 220, 270, 320, 370]),
    Case("hi_convergence", 9002, True, 300, [], noise_dbfs=-30, ctrl=0x00000203, conv=0x000003B4, timed=True),
    Case("sw_both_ways", 6606, True, 1600,
         [Frame(200, -20, 10), Frame(700, -20, 10, 30e3)], blocker_dbfs=-20,
         runs=[Run(True, 8002), Run(False, 4000), Run(True)], ctrl=SWITCH_CTRL, words=SWITCH_WORDS),
    Case("sw_back_to_back", 7707, False, 1300,
         [Frame(300, -20, 10, -40e3)], blocker_dbfs=-20,
         runs=[Run(False, 4000), Run(True, 2), Run(False, None, True)], ctrl=SWITCH_CTRL, words=SWITCH_WORDS),
    Case("sw_adapt_blocker", 8808, True, 1100,
         [Frame(510, -26, 10, 50e3)], blocker_dbfs=-20, tone=(2e6, -10),
         runs=[Run(True, 8002), Run(False)], ctrl=0x00004103, words=SWITCH_WORDS),
]

# A step from the negative to the positive rail overshoots the half-band's 12-bit output range, so its saturation
# is exercised inside a frame whose soft chips stay below their limit.
STEP_SAMPLES = 10


# Ring sample j of a run stands for the input at 4j - 34 (high rate) or 4j - 40 (low rate) sixteenth
# microseconds after the run's first sample, through the half-band and channel filter delays.
RUN_DELAY = {True: 34, False: 40}


def split_runs(case, samples):
    # each run resumes the timeline where the ring left it, so a frame keeps its chip timing across a switch
    picked = []
    switches = []
    origin = -RUN_DELAY[case.runs[0].high_rate]
    ring = 0
    for run in case.runs:
        step = 1 if run.high_rate else 2
        position = origin + 4 * ring + RUN_DELAY[run.high_rate]
        count = run.samples if run.samples is not None else (len(samples) - position) // step // 4 * 4
        if picked:
            switches.append((len(picked), run.high_rate, run.back_to_back))
        picked += samples[position:position + count * step:step]
        ring += count // 4 if run.high_rate else count // 2
    return picked, switches


def make_signal(case):
    generator = np.random.default_rng(case.seed)
    rate = 16e6 if case.high_rate or case.runs else 8e6
    per_us = int(rate / 1e6)
    total = int(case.length_us * per_us)
    x = signals.white_noise(generator, total) * signals.db_to_amplitude(case.noise_dbfs)

    # wanted frames
    payloads = []
    for frame in case.frames:
        psdu = signals.psdu_with_fcs(generator.integers(0, 256, frame.psdu_bytes - 2).tolist())
        wave = signals.oqpsk(signals.frame_symbols(psdu), rate)
        wave = signals.scale_to(wave, frame.level_dbfs)
        wave = signals.shift(wave, frame.offset_hz, rate, generator.uniform(0, 2 * np.pi))
        start = int(frame.start_us * per_us)
        x[start:start + len(wave)] += wave
        payloads.append(psdu)

    # blocker and bursts in the adjacent wi-fi band
    if case.blocker_dbfs is not None:
        blocker = signals.band_noise(generator, total, 2e6, 4e6, rate)
        x += signals.scale_to(blocker, case.blocker_dbfs)
    if case.tone is not None:
        frequency, level = case.tone
        x += signals.scale_to(signals.tone(total, frequency, rate, generator.uniform(0, 2 * np.pi)), level)
    for burst in case.bursts:
        noise = signals.scale_to(signals.band_noise(generator, total, 2e6, 4e6, rate), burst.level_dbfs)
        x += noise * signals.gate(total, int(burst.start_us * per_us), int(burst.stop_us * per_us))

    samples = signals.quantize(x)
    for start_us in case.steps:
        start = int(start_us * per_us)
        samples[start:start + STEP_SAMPLES] = [(-512, -512)] * STEP_SAMPLES
        samples[start + STEP_SAMPLES:start + 2 * STEP_SAMPLES] = [(511, 511)] * STEP_SAMPLES
    if case.runs:
        return (*split_runs(case, samples), payloads)
    return samples, [], payloads


def setup_writes(case):
    words = case.words or START_WORDS
    writes = [(0x400 + 4 * k, (im & 0xFFFF) << 16 | (re & 0xFFFF)) for k, (re, im) in enumerate(words)]
    if case.high_rate:
        writes.append((0x004, 0x1))
    else:
        writes.append((0x104, 0x1))
    if case.search is not None:
        writes.append((0x108, case.search))
    if case.conv is not None:
        writes.append((0x114, case.conv))
    writes.append((0x100, case.ctrl))
    return writes


def simulate(case, samples, taps, flag_delay=3, switches=()):
    settings = Settings(ctrl=case.ctrl) if case.search is None else Settings(ctrl=case.ctrl, search=case.search)
    if case.conv is not None:
        settings.conv = case.conv
    chain = Chain(settings, high_rate=case.high_rate, taps=taps, flag_delay=flag_delay)
    chain.write_coefficients(0, case.words or START_WORDS)
    chain.cmd_load()
    rates = {index: high_rate for index, high_rate, _ in switches}
    chain.written_at = []
    for index, sample in enumerate(samples):
        if index in rates:
            chain.set_rate(rates[index])
        chain.step(sample)
        chain.written_at += [index] * (chain.ring.write_count - len(chain.written_at))
    return chain


def publish_sample(case, write_count, chain):
    last = write_count - 1
    if case.runs:
        return chain.written_at[last]
    return 4 * last + 3 if case.high_rate else 2 * last + 1


# convergence since the last load, which CORE_STATUS.CONVERGED shows at the end
def last_convergence(case, chain):
    if not case.runs:
        return chain.convergence[0][1] if chain.convergence else -1
    after = [adc for canceller, adc in chain.convergence if canceller >= chain.loads[-1]]
    return after[0] if after else -1


def header(case):
    return f"# generated by model/gen_cases.py, seed {case.seed}: {COMMAND}\n"


def write_frames(path, case, chain):
    with open(path, "w") as handle:
        handle.write(header(case))
        handle.write("# slot descriptor length research quality erasures fcs_ok published_after_adc_sample bytes\n")
        for frame in chain.frames:
            data = "".join(f"{byte:02x}" for byte in frame.data)
            handle.write(f"{frame.slot} 0x{frame.descriptor():08x} {frame.length} {int(frame.research)} "
                         f"{frame.quality} {frame.erasures} {int(frame.fcs_ok)} "
                         f"{publish_sample(case, frame.write_count, chain)} "
                         f"{data}\n")


def write_timing(path, case, chain):
    with open(path, "w") as handle:
        handle.write(header(case))
        handle.write("# core cycle, counted from the capture of ADC sample 0, of each convergence signal and of the\n")
        handle.write("# publication of each frame that a re-search after it finds (frame index in frames.txt)\n")
        for cycle in timing.convergence_cycles(chain):
            handle.write(f"CONVERGED {cycle}\n")
        for frame, cycle in timing.research_publications(chain):
            if cycle is not None:
                handle.write(f"PUBLISHED {chain.frames.index(frame)} {cycle}\n")


def write_case(case):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    samples, switches, payloads = make_signal(case)

    with open(folder / "adc.txt", "w") as handle:
        handle.write(header(case))
        for re, im in samples:
            handle.write(f"{re} {im}\n")

    if switches:
        with open(folder / "switches.txt", "w") as handle:
            handle.write(header(case))
            handle.write("# switch FIRST_SAMPLE_OF_THE_NEW_RUN RATE_SEL [back-to-back]\n")
            for index, high_rate, back_to_back in switches:
                handle.write(f"switch {index} {int(high_rate)}{' back-to-back' if back_to_back else ''}\n")

    with open(folder / "setup.txt", "w") as handle:
        handle.write(header(case))
        for address, data in setup_writes(case):
            handle.write(f"write 0x{address:03x} 0x{data:08x}\n")

    adaptive = case.blocker_dbfs is not None or case.tone is not None or bool(case.bursts)
    chains = {taps: simulate(case, samples, taps, switches=switches) for taps in ((16, 12) if adaptive else (16,))}
    chain = chains[16]
    for taps, other in chains.items():
        suffix = "" if taps == 16 else f"_taps{taps}"
        write_frames(folder / f"frames{suffix}.txt", case, other)

    with open(folder / "energy.txt", "w") as handle:
        handle.write(header(case))
        handle.write("# energy window word (address 0x800 + 4 * word) and its record at the end of the stream\n")
        written = sorted({record["slot"] & 255 for record in chain.records} |
                         {slot & 255 for slot in range(chain.ring.write_count >> 3)})
        for word in written:
            handle.write(f"{word} 0x{chain.ring.energy[word]:08x}\n")

    convergence = last_convergence(case, chain)
    with open(folder / "counts.txt", "w") as handle:
        handle.write(header(case))
        handle.write(f"ADC_COUNT {chain.adc_count}\n")
        handle.write(f"CANC_COUNT {chain.canceller_count}\n")
        handle.write(f"CORE_STATUS.W {chain.ring.write_count}\n")
        handle.write(f"DROP_COUNT {chain.despreader.store.drop_count}\n")
        handle.write(f"FRAME_STATUS.WR_COUNT {chain.despreader.store.published % 16}\n")
        handle.write(f"CONVERGED_AFTER_ADC_SAMPLE {convergence}\n")

    if case.timed:
        write_timing(folder / "timing.txt", case, chain)

    # every frame must come through with its own bytes
    problems = []
    if len(chain.frames) != len(payloads):
        problems.append(f"{len(chain.frames)} frames decoded, {len(payloads)} sent")
    for k, (frame, psdu) in enumerate(zip(chain.frames, payloads)):
        if frame.data != psdu or not frame.fcs_ok:
            problems.append(f"frame {k} decoded wrongly")
        expected = case.expect_research[k] if k < len(case.expect_research) else False
        if frame.research != expected:
            problems.append(f"frame {k} research flag {int(frame.research)}")
    for taps, other in chains.items():
        if [f.data for f in other.frames] != [f.data for f in chain.frames]:
            problems.append(f"TAPS {taps} decodes other bytes")

    # The testbench holds the strobes around a switch, so a monitor record delivered just before it would take
    # effect at another sample than in steady traffic.
    for index, _, _ in switches:
        near = [record["adc"] for record in chain.records if index - 6 <= record["adc"] < index]
        if near:
            problems.append(f"monitor record at ADC sample {near[0]}, just before the switch at {index}")

    # the same case with the blocker flag acting one schedule earlier
    lead = simulate(case, samples, 16, flag_delay=1, switches=switches) if adaptive else chain
    sensitive = [(f.quality, f.erasures) for f in lead.frames] != [(f.quality, f.erasures) for f in chain.frames]

    return chain, problems, sensitive


def main():
    failed = False
    print(f"{'case':18} {'samples':>7} {'frames':>6}  quality/erasures   re-search  converged  flag-timing")
    for case in CASE_LIST:
        chain, problems, sensitive = write_case(case)
        summary = " ".join(f"{f.quality}/{f.erasures}" for f in chain.frames)
        research = "".join(str(int(f.research)) for f in chain.frames)
        converged = chain.convergence[0][1] if chain.convergence else "-"
        print(f"{case.name:18} {chain.adc_count:7} {len(chain.frames):6}  {summary:17} {research:>9}  "
              f"{converged!s:>9}  {'sensitive' if sensitive else 'robust'}")
        for problem in problems:
            print(f"  FAIL {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
