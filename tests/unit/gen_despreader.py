#!/usr/bin/env python3
"""Write the ring sample streams and expected frames of the despreader's unit test.

Each run is a stream of 16-bit ring samples, written every 8 core cycles as in low-rate mode or
every 20 as in high-rate mode, (the channel filter's output at 4 Msps) with O-QPSK
frames built from the IEEE 802.15.4 chip table, half-sine pulses at two samples per chip, and
Gaussian noise. Energy records, re-search commands and channel changes are placed after given
samples, and so are writes of SEARCH2.RE_SUM and pops of every waiting frame. The expected frames
come from the reference model's Despreader (model/despreader.py), run over the same stream with the
same events; the frame store holds a given number of frames until they are popped. The first sample
of each re-search is checked against the rule of *Peppermint-RX design*, Re-search, worked out here
from the write count, the stored frames and the channel changes.
"""

import argparse
import dataclasses
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.despreader import IDLE, Despreader, FrameStore, Registers, Ring, chip_sequence, crc16  # noqa: E402

RECORD_PLAIN = 0x0000_0000
RECORD_BURST = 0x0100_0000
RECORD_BLOCKER = 0x0400_0000

FLAG_RECORD = 1
FLAG_RESEARCH = 2
FLAG_CHANNEL = 4
FLAG_RE_SUM = 8
FLAG_POP = 16


class LimitedStore(FrameStore):
    def __init__(self, capacity):
        super().__init__()
        self.capacity = capacity

    def claim(self):
        if self.published >= self.capacity or "claimed" in self.state:
            return -1
        return super().claim()

    def pop_all(self):
        self.capacity = self.published + 8
        self.state = ["free" if state == "published" else state for state in self.state]


def psdu_with_fcs(payload, good=True):
    crc = crc16(payload)
    if not good:
        crc ^= 0x0100
    data = payload + [crc & 0xFF, crc >> 8]
    assert (crc16(data) == 0) == good
    return data


def symbols_of(psdu, preamble=8):
    symbols = [0] * preamble + [7, 10, len(psdu) & 15, len(psdu) >> 4]
    for byte in psdu:
        symbols += [byte & 15, byte >> 4]
    return symbols


class Stream:
    def __init__(self, rng, noise):
        self.rng = rng
        self.noise = noise
        self.samples = []
        self.events = {}
        self.re_sums = {}

    def gap(self, count):
        for _ in range(count):
            self.samples.append(self.noisy(0.0, 0.0))

    def noisy(self, i, q):
        def part(value):
            return max(-32768, min(32767, int(round(value + self.rng.gauss(0, self.noise)))))
        return (part(i), part(q))

    def frame(self, symbols, amplitude):
        """Chips start every sample pair; I carries even chips, Q odd ones, each a half sine over two chips."""
        chips = []
        for symbol in symbols:
            chips += chip_sequence(symbol)
        first = len(self.samples)
        for m in range(2 * len(chips) + 2):
            t = m / 2.0
            i = q = 0.0
            for k in range(max(0, int(t) - 2), min(len(chips), int(t) + 1)):
                tau = t - k
                if 0 <= tau < 2:
                    level = (2 * chips[k] - 1) * math.sin(math.pi * tau / 2)
                    if k % 2 == 0:
                        i += level
                    else:
                        q += level
            self.samples.append(self.noisy(amplitude * i, amplitude * q))
        return first

    def held_frame(self, symbols, amplitude):
        """Both samples of a chip carry the same point, turned a quarter circle from the chip before as the
        differential pattern says, so the correlation ties between the two sample phases."""
        chips = []
        for symbol in symbols:
            chips += chip_sequence(symbol)
        first = len(self.samples)
        quarter = 0
        for j, chip in enumerate(chips):
            if j:
                turn = chip ^ chips[j - 1] ^ (j % 2)
                quarter = (quarter + (1 if turn else -1)) % 4
            i, q = [(1, 0), (0, 1), (-1, 0), (0, -1)][quarter]
            for _ in range(2):
                self.samples.append(self.noisy(amplitude * i, amplitude * q))
        return first

    def event(self, sample, flag):
        self.events[sample] = self.events.get(sample, 0) | flag

    def re_sum(self, sample, value):
        self.event(sample, FLAG_RE_SUM)
        self.re_sums[sample] = value


class LoggedDespreader(Despreader):
    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.starts = []
        self.yields = 0
        abandon = self.live.abandon

        def logged_abandon():
            if self.research_running and self.live.state != IDLE and self.research_end() < self.live_next:
                self.yields += 1
            abandon()

        self.live.abandon = logged_abandon

    def start_research(self):
        super().start_research()
        self.starts.append(self.research_next)


def research_bound(ring, stored, change):
    """The latest of the oldest ring sample plus 32, the sample after the last stored frame and the write
    position at the last channel change plus 16."""
    oldest = ring.write_count - 2048 + 32 if ring.full else 0
    after_frame = stored[-1].end + 1 if stored else 0
    return max(oldest, after_frame, change)


def run_model(stream, registers, capacity, records, spacing):
    ring = Ring()
    despreader = LoggedDespreader(dataclasses.replace(registers), ring, high_rate=spacing >= 20)
    despreader.store = LimitedStore(capacity)
    despreader.bounds = []
    change = 0
    for p, sample in enumerate(stream.samples):
        ring.write(sample)
        flags = stream.events.get(p, 0)
        if flags & FLAG_RECORD:
            ring.energy[(p >> 3) & 255] = records[p >> 3]
            ring.slot_written = True
        if flags & FLAG_RE_SUM:
            despreader.registers.re_sum = stream.re_sums[p]
        if flags & FLAG_POP:
            despreader.store.pop_all()
        if flags & FLAG_CHANNEL:
            despreader.channel_change()
            change = ring.write_count + 16
        if flags & FLAG_RESEARCH:
            despreader.request_research()

        # a re-search starts, if at all, before this sample's frames finish
        started = len(despreader.starts)
        stored = [frame for frame in despreader.frames if not frame.dropped]
        despreader.written()
        if len(despreader.starts) > started:
            despreader.bounds.append(research_bound(ring, stored, change))
    return despreader.frames, despreader


def live_run(rng):
    """Frames found by the live search: erasures, a bad FCS, a channel change, long preambles, a full store,
    PSDUs too short to hold an FCS and just an FCS, and a re-search starting after a channel change."""
    stream = Stream(rng, 300)
    stream.gap(700)
    stream.frame(symbols_of(psdu_with_fcs([0x41, 0x88, 0x5A, 0x3C])), 9000)
    stream.gap(400)
    burst_from = stream.frame(symbols_of(psdu_with_fcs([0x61, 0x88, 0x07, 0xF0, 0x12], good=False)), 9000)
    stream.gap(300)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(500)
    changed = stream.frame(symbols_of(psdu_with_fcs([0xAA, 0x55, 0xAA, 0x55, 0x01, 0x02])), 9000)
    stream.event(changed + 16 * 64 + 37, FLAG_CHANNEL)
    stream.gap(400)
    stream.frame(symbols_of(psdu_with_fcs([0x02, 0x00, 0x11]), preamble=13), 9000)
    stream.gap(400)
    stream.frame(symbols_of(psdu_with_fcs([0x03, 0x00, 0x12]), preamble=12), 9000)
    stream.gap(400)
    stream.frame(symbols_of(psdu_with_fcs([0x10, 0x20, 0x30])), 9000)
    stream.gap(400)
    stream.frame(symbols_of(psdu_with_fcs([0x77])), 9000)
    stream.gap(300)
    stream.frame(symbols_of([0x00]), 9000)
    stream.gap(300)
    stream.frame(symbols_of(psdu_with_fcs([])), 9000)
    stream.gap(300)
    stream.event(len(stream.samples) - 1, FLAG_CHANNEL)
    stream.event(len(stream.samples) + 2, FLAG_RESEARCH)
    stream.gap(100)

    # plain records, a burst over part of the second frame's PSDU and a blocker stretch
    slots = (len(stream.samples) + 7) // 8
    records = [RECORD_PLAIN] * slots
    burst_slot = (burst_from + 13 * 64) // 8
    for slot in range(burst_slot, burst_slot + 5):
        records[slot] = RECORD_BURST
    for slot in range(300, 340):
        records[slot] = RECORD_BLOCKER
    for p in range(0, len(stream.samples), 8):
        stream.event(p, FLAG_RECORD)
    return stream, Registers(), 3, records, 8


def research_run(rng):
    """The live search never locks; re-searches find a frame behind it, nothing twice, reject a preamble that
    sums too little, take over a frame at the live position, and start after a frame whose end tied."""
    stream = Stream(rng, 300)
    stream.gap(300)
    stream.frame(symbols_of(psdu_with_fcs([0xC3, 0x01, 0x9E, 0x40])), 9000)
    stream.gap(200)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(600)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(400)
    stream.frame(symbols_of(psdu_with_fcs([0x5A, 0x5A]), preamble=2), 9000)
    stream.gap(300)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(300)
    long_from = stream.frame(symbols_of(psdu_with_fcs(list(range(0x30, 0x30 + 18)))), 9000)
    stream.event(long_from + 14 * 64, FLAG_RESEARCH)
    stream.gap(600)
    stream.held_frame(symbols_of(psdu_with_fcs([0x99, 0x66])), 9000)
    stream.gap(200)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(700)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(300)
    registers = Registers(live_threshold=1023)
    return stream, registers, 8, None, 20


def overlap_run(rng):
    """Live frames that arrive while a re-search runs far behind. The first is locked by the live context
    alone, so the re-search stops at its first symbol and the live context stores it. The first two symbols
    of the second are mostly erased, so only the re-search locks on them, and the live context drops its
    later lock each time the re-search reaches it."""
    stream = Stream(rng, 300)
    stream.gap(2200)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(40)
    stream.frame(symbols_of(psdu_with_fcs([0x5C, 0x21, 0xE4])), 9000)
    stream.gap(2200)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(20 + (-(len(stream.samples) + 20)) % 64)
    weak_from = stream.frame(symbols_of(psdu_with_fcs([0x3A, 0x0F, 0x77])), 9000)
    stream.gap(600)

    # 6 of the 8 slots of each of the two weak symbols are under a burst, which leaves a correlation of 112
    slots = (len(stream.samples) + 7) // 8
    records = [RECORD_PLAIN] * slots
    for p in range(weak_from, weak_from + 128, 8):
        if (p - weak_from) % 64 < 48:
            records[p >> 3] = RECORD_BURST
    for p in range(0, len(stream.samples), 8):
        stream.event(p, FLAG_RECORD)
    return stream, Registers(), 8, records, 8


def change_run(rng, spacing=20):
    """A re-search starts 2,000 samples back and passes a channel change far behind the live position. It then
    stores F, from before the change, and rejects G by its preamble sum. After RE_SUM is lowered, the next
    re-search starts at the change's bound, after G, and stores nothing."""
    stream = Stream(rng, 300)
    stream.gap(2100)
    stream.frame(symbols_of(psdu_with_fcs([0x6B]), preamble=4), 9000)
    stream.gap(40)
    stream.frame(symbols_of(psdu_with_fcs([0xD2]), preamble=2), 9000)
    stream.gap(rng.randint(80, 160))
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)

    # the change follows the command by 0.3 to 0.9 us, and the low rate's re-search takes longer
    stream.gap(rng.randint(1, 3))
    stream.event(len(stream.samples) - 1, FLAG_CHANNEL)
    stream.gap(400 if spacing == 20 else 800)
    stream.re_sum(len(stream.samples) - 1, 200)
    stream.gap(2)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(400)
    return stream, Registers(live_threshold=1023), 8, None, spacing


def change_low_run(rng):
    return change_run(rng, spacing=8)


def dropped_run(rng):
    """Eight live frames fill the store and the ninth is dropped. Every frame is popped, and a re-search from
    after the eighth, some 1,100 samples behind the live position, stores the dropped frame."""
    stream = Stream(rng, 300)
    stream.gap(300)
    for index in range(9):
        if index:
            stream.gap(200)
        stream.frame(symbols_of(psdu_with_fcs([0x90 + index]), preamble=4), 9000)
    stream.gap(40)
    stream.event(len(stream.samples) - 1, FLAG_POP)
    stream.gap(160)
    stream.event(len(stream.samples) - 1, FLAG_RESEARCH)
    stream.gap(500)
    return stream, Registers(), 8, None, 20


RUNS = {"live": live_run, "research": research_run, "overlap": overlap_run, "change": change_run,
        "dropped": dropped_run, "change_low": change_low_run}


def write_run(out, name, seed, stream, registers, capacity, records, spacing):
    frames, despreader = run_model(stream, registers, capacity, records, spacing)
    if despreader.starts != despreader.bounds:
        raise SystemExit(f"{name} run: the model's re-searches start at {despreader.starts}, the rule gives "
                         f"{despreader.bounds}")
    header = (f"// generated by tests/unit/gen_despreader.py --seed {seed} with model/despreader.py "
              f"({name} run); do not edit\n")
    with open(out / f"despreader_{name}_stimulus.hex", "w") as stimulus:
        stimulus.write(header)
        stimulus.write("// line 0: spacing[71:64] live_threshold[63:54] re_threshold[53:44] re_sum[43:31]"
                       " sample_shift[30:27] chip_shift[26:23] capacity[22:19]\n")
        # the runs of the first unit test keep their committed header, which names flags up to 4
        if max(stream.events.values(), default=0) < 8:
            stimulus.write("// then one line a sample: last[71] flags[67:64] record[63:32] q[31:16] i[15:0],"
                           " flags 1 record, 2 re-search, 4 channel change\n")
        else:
            stimulus.write("// then one line a sample: last[71] flags[68:64] record[63:32] q[31:16] i[15:0],"
                           " flags 1 record, 2 re-search, 4 channel change, 8 RE_SUM from record[12:0],"
                           " 16 every frame popped\n")
        config = ((spacing << 64) | (registers.live_threshold << 54) | (registers.re_threshold << 44)
                  | (registers.re_sum << 31) | (registers.sample_shift << 27) | (registers.chip_shift << 23)
                  | (capacity << 19))
        stimulus.write(f"{config:018x}\n")
        for p, (i, q) in enumerate(stream.samples):
            flags = stream.events.get(p, 0)
            assert not (flags & FLAG_RECORD and flags & FLAG_RE_SUM)
            record = records[p >> 3] if flags & FLAG_RECORD else stream.re_sums.get(p, 0)
            word = (flags << 64) | (record << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)
            stimulus.write(f"{word:018x}\n")
        stimulus.write(f"{1 << 71:018x}\n")

    with open(out / f"despreader_{name}_expected.hex", "w") as expected:
        expected.write(header)
        expected.write("// kind[35:32] value[31:0]: 1 stored frame's descriptor, 2 dropped frame's descriptor,"
                       " 3 a byte of the frame before\n")
        for frame in frames:
            kind = 2 if frame.dropped else 1
            expected.write(f"{kind:01x}{frame.descriptor():08x}\n")
            if not frame.dropped:
                for byte in frame.data:
                    expected.write(f"3{byte:08x}\n")
        expected.write(f"{0:09x}\n")

    with open(out / f"despreader_{name}_starts.hex", "w") as starts:
        starts.write(header)
        starts.write("// valid[24] first sample of each re-search[23:0]\n")
        for start in despreader.starts:
            starts.write(f"{(1 << 24) | (start & 0xFFFFFF):07x}\n")
        starts.write(f"{0:07x}\n")

    for frame in frames:
        print(f"{name}: {frame.line()}")
    print(f"{name}: {len(stream.samples)} samples, {len(frames)} frames, re-searches from {despreader.starts}, "
          f"{despreader.yields} live locks dropped below the live position")
    return frames, despreader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "unit"))
    parser.add_argument("--seed", type=int, default=1524)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for index, (name, build) in enumerate(RUNS.items()):
        stream, registers, capacity, records, spacing = build(random.Random(args.seed + index))
        frames, despreader = write_run(out, name, args.seed, stream, registers, capacity, records, spacing)
        if name == "overlap" and ([frame.research for frame in frames] != [False, True]
                                  or despreader.yields == 0):
            raise SystemExit("overlap run: the frames are not stored once each by the intended context")
        outcome = [(frame.research, frame.dropped) for frame in frames]
        if name.startswith("change"):
            # without the change the second re-search would store G, so the run can tell the bounds apart
            stream.events = {p: flags & ~FLAG_CHANNEL for p, flags in stream.events.items()}
            unchanged, _ = run_model(stream, registers, capacity, records, spacing)
            if outcome != [(True, False)] or [frame.research for frame in unchanged] != [True, True]:
                raise SystemExit("change run: the re-searches do not store F alone, or would not store G "
                                 "without the change")
        if name == "dropped" and (outcome != [(False, False)] * 8 + [(False, True), (True, False)]
                                  or frames[-1].data != frames[-2].data or frames[-1].end != frames[-2].end):
            raise SystemExit("dropped run: the re-search does not store the dropped frame")


if __name__ == "__main__":
    main()
