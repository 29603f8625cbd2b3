from dataclasses import dataclass, field

from model.arith import clamp, saturate
from model.units import NEUTRAL_RECORD

SYMBOL_ZERO_CHIPS = "11011001110000110101001000101110"

PATTERN_WORDS = [0x3675EE07, 0x675EE073, 0x75EE0736, 0x5EE07366, 0xEE073675, 0xE073675F, 0x073675EF, 0x73675EE0,
                 0xC98A11F8, 0x98A11F8C, 0x8A11F8C9, 0xA11F8C99, 0x11F8C98A, 0x1F8C98A0, 0xF8C98A10, 0x8C98A11F]


def chip_sequence(symbol):
    base = [int(bit) for bit in SYMBOL_ZERO_CHIPS]
    shift = 4 * (symbol % 8)
    chips = base[-shift:] + base[:-shift] if shift else base
    if symbol >= 8:
        chips = [chip ^ (k % 2) for k, chip in enumerate(chips)]
    return chips


def pattern_word(symbol):
    chips = chip_sequence(symbol)
    previous = 1 if symbol < 8 else 0
    word = 0
    for k in range(32):
        before = chips[k - 1] if k else previous
        word |= (chips[k] ^ before ^ (k % 2)) << k
    return word


# bit 0 is never used, and the listed words break the rule in that bit only
assert [pattern_word(s) >> 1 for s in range(16)] == [word >> 1 for word in PATTERN_WORDS]

PATTERN_SIGNS = [[2 * ((word >> k) & 1) - 1 for k in range(32)] for word in PATTERN_WORDS]


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def fcs_ok(data):
    if len(data) < 2:
        return False
    return crc16(data[:-2]) == data[-2] | (data[-1] << 8)


@dataclass
class Registers:
    live_threshold: int = 130
    re_threshold: int = 100
    re_sum: int = 600
    sample_shift: int = 5
    chip_shift: int = 8

    @classmethod
    def from_words(cls, search=0x00640082, search2=0x08050258):
        return cls(search & 0x3FF, (search >> 16) & 0x3FF, search2 & 0x1FFF, (search2 >> 16) & 0xF,
                   (search2 >> 24) & 0xF)


@dataclass
class Frame:
    start: int
    end: int = 0
    length: int = 0
    data: list = field(default_factory=list)
    quality: int = 1 << 9
    erasures: int = 0
    research: bool = False
    slot: int = -1
    dropped: bool = False
    write_count: int = 0

    @property
    def fcs_ok(self):
        return fcs_ok(self.data)

    def descriptor(self):
        return (self.length | (int(self.research) << 7) | (min(self.quality, 511) << 8)
                | (min(self.erasures, 8191) << 17) | (int(self.fcs_ok) << 30) | (1 << 31))

    def line(self):
        data = "".join(f"{byte:02x}" for byte in self.data)
        state = "dropped" if self.dropped else f"slot{self.slot}"
        return (f"{self.end} {self.length} {int(self.research)} {self.quality} {self.erasures} "
                f"{int(self.fcs_ok)} 0x{self.descriptor():08x} {data} {state}")


class Ring:
    def __init__(self):
        self.samples = {}
        self.energy = [NEUTRAL_RECORD] * 256
        self.write_count = 0
        self.full = False
        self.slot_written = False
        self.record_slots = [None, None]
        self.record_words = [0, 0]

    def write(self, sample):
        w = self.write_count
        self.samples[w] = sample
        self.samples.pop(w - 2048, None)
        self.write_count = w + 1
        if self.write_count >= 2048:
            self.full = True
        if self.write_count % 8 == 0:
            if not self.slot_written:
                self.energy[(w >> 3) & 255] = NEUTRAL_RECORD
            self.slot_written = False

    def deliver(self, word, rewrite):
        if rewrite and self.record_slots[1] is not None:
            self.energy[self.record_slots[1] & 255] = self.record_words[1] | (1 << 24)
        slot = self.write_count >> 3
        self.energy[slot & 255] = word
        self.slot_written = True
        self.record_slots = [None, slot]
        self.record_words = [0, word]

    def forget_records(self):
        self.record_slots = [None, None]

    def sample(self, n):
        if n < self.write_count - 2048 or n >= self.write_count:
            raise IndexError(f"ring sample {n} is not held (write count {self.write_count})")
        return self.samples[n]

    def weight(self, n):
        word = self.energy[(n >> 3) & 255]
        if word & (1 << 24):
            return 0
        if word & ((1 << 25) | (1 << 26)):
            return 1
        return 2


IDLE, ADJUST, PREAMBLE, DELIMITER, HEADER, BODY = range(6)


class Context:
    def __init__(self, despreader, research):
        self.despreader = despreader
        self.research = research
        self.clear_history()
        self.state = IDLE
        self.frame = None
        self.decided = False

    def clear_history(self):
        self.points = {}
        self.chips = {}
        self.erased = {}

    def copy_history(self, other):
        self.points = dict(other.points)
        self.chips = dict(other.chips)
        self.erased = dict(other.erased)

    def correlate(self, n, symbol):
        signs = PATTERN_SIGNS[symbol]
        chips = self.chips
        total = 0
        for k in range(1, 32):
            total += chips.get(n - 62 + 2 * k, 0) * signs[k]
        return total

    def abandon(self):
        if self.frame is not None and self.frame.slot >= 0:
            self.despreader.store.release(self.frame.slot)
        self.frame = None
        self.state = IDLE

    def process(self, n):
        despreader = self.despreader
        registers = despreader.registers
        ring = despreader.ring
        self.decided = False

        # soft chip
        s_re, s_im = ring.sample(n)
        q = registers.sample_shift
        z = (saturate(s_re >> q, 8), saturate(s_im >> q, 8))
        z_before = self.points.get(n - 2, (0, 0))
        d = z[1] * z_before[0] - z[0] * z_before[1]
        chip = clamp(d >> registers.chip_shift, -7, 7)
        weight = ring.weight(n)
        self.points[n] = z
        self.chips[n] = chip * weight
        self.erased[n] = weight == 0
        self.points.pop(n - 70, None)
        self.chips.pop(n - 70, None)
        self.erased.pop(n - 70, None)
        if not self.research:
            despreader.live_chips.append((n, chip, weight))

        threshold = registers.re_threshold if self.research else registers.live_threshold
        if self.state == IDLE:
            value = self.correlate(n, 0)
            if value >= threshold:
                self.state = ADJUST
                self.best = n
                self.best_value = value
                self.adjust_left = 2
            return
        if self.state == ADJUST:
            value = self.correlate(n, 0)
            if value > self.best_value:
                self.best = n
                self.best_value = value
            self.adjust_left -= 1
            if self.adjust_left == 0:
                self.state = PREAMBLE
                self.preamble = 1
                self.preamble_sum = self.best_value
                self.symbol_end = self.best + 64
                self.frame = Frame(start=self.best, research=self.research)
            return
        if n != self.symbol_end:
            return

        self.decided = True
        values = [self.correlate(n, s) for s in range(16)]
        symbol = max(range(16), key=lambda s: (values[s], -s))
        self.symbol_end += 64
        if self.state == PREAMBLE:
            if symbol == 0:
                self.preamble += 1
                self.preamble_sum += values[0]
                if self.preamble > 12:
                    self.abandon()
            elif symbol == 7:
                self.state = DELIMITER
            else:
                self.abandon()
            return
        if self.state == DELIMITER:
            if symbol == 10 and (not self.research or self.preamble_sum >= registers.re_sum):
                self.state = HEADER
                self.nibbles = []
            else:
                self.abandon()
            return

        frame = self.frame
        frame.quality = min(frame.quality, values[symbol])
        frame.erasures += sum(1 for k in range(1, 32) if self.erased.get(n - 62 + 2 * k, False))
        self.nibbles.append(symbol)
        if self.state == HEADER:
            if len(self.nibbles) == 2:
                length = (self.nibbles[0] | (self.nibbles[1] << 4)) & 0x7F
                self.nibbles = []
                if length == 0:
                    self.abandon()
                    return
                frame.length = length
                frame.slot = despreader.store.claim()
                frame.dropped = frame.slot < 0
                self.state = BODY
            return
        if len(self.nibbles) % 2 == 0:
            frame.data.append(self.nibbles[-2] | (self.nibbles[-1] << 4))
        if len(frame.data) == frame.length:
            frame.end = n
            frame.write_count = ring.write_count
            despreader.finish(frame)
            self.frame = None
            self.state = IDLE


class FrameStore:
    def __init__(self):
        self.state = ["free"] * 8
        self.head = 0
        self.drop_count = 0
        self.published = 0

    def claim(self):
        for offset in range(8):
            slot = (self.head + offset) % 8
            if self.state[slot] == "free":
                self.state[slot] = "claimed"
                return slot
        return -1

    def release(self, slot):
        self.state[slot] = "free"

    def publish(self, slot):
        self.state[slot] = "published"
        self.published += 1


class Despreader:
    def __init__(self, registers=None, ring=None, high_rate=True):
        self.registers = registers or Registers()
        self.ring = ring or Ring()
        self.store = FrameStore()
        self.live = Context(self, research=False)
        self.searcher = Context(self, research=True)
        self.research_rate = 19 if high_rate else 7
        self.research_requests = 0
        self.research_running = False
        self.research_next = 0
        self.takeover = False
        self.live_next = 0
        self.last_frame_end = -1
        self.channel_start = 0
        self.frames = []
        self.live_chips = []
        self.passes = []

    def set_rate(self, high_rate):
        self.research_rate = 19 if high_rate else 7

    def request_research(self):
        self.research_requests += 1

    def channel_change(self):
        self.live.abandon()
        self.searcher.abandon()
        self.channel_start = self.ring.write_count + 16

    def finish(self, frame):
        if frame.slot >= 0:
            self.store.publish(frame.slot)
            self.last_frame_end = max(self.last_frame_end, frame.end)
        else:
            self.store.drop_count = min(self.store.drop_count + 1, 0xFFFF)
        self.frames.append(frame)
        if frame.research and self.passes:
            self.passes[-1]["frames"].append((len(self.passes[-1]["samples"]), frame))

    def start_research(self):
        ring = self.ring
        oldest = ring.write_count - 2048 + 32 if ring.full else 0
        start = max(oldest, self.last_frame_end + 1, self.channel_start)
        self.searcher.clear_history()
        self.searcher.state = IDLE
        self.searcher.frame = None
        self.research_next = start
        self.research_running = True
        self.takeover = False
        self.passes.append({"write_count": ring.write_count, "floor": max(self.last_frame_end + 1, self.channel_start),
                            "samples": [], "frames": []})

    def stop_research(self):
        self.research_running = False
        self.takeover = False

    def written(self):
        position = self.ring.write_count - 1 - 16

        if self.research_requests and not self.research_running and self.live.state == IDLE:
            self.research_requests -= 1
            self.start_research()

        if position < 0:
            return

        if self.takeover:
            self.searcher.process(position)
            self.passes[-1]["samples"].append((position, self.searcher.decided, True))
            self.research_next = position + 1
            self.live_next = position + 1
            if self.searcher.state == IDLE:
                self.live.copy_history(self.searcher)
                self.stop_research()
            return

        self.live.process(position)
        self.live_next = position + 1

        if self.research_running:
            steps = self.research_rate
            while True:
                end = self.research_end()
                if self.research_next < end:
                    if not steps:
                        break
                    self.searcher.process(self.research_next)
                    self.passes[-1]["samples"].append((self.research_next, self.searcher.decided, False))
                    self.research_next += 1
                    steps -= 1
                    continue
                if self.searcher.state == IDLE:
                    self.stop_research()
                elif end == self.live_next:
                    self.live.abandon()
                    self.takeover = True
                else:
                    # locked on a frame at the end below a live lock: the live context drops its lock
                    self.live.abandon()
                    continue
                break

    def research_end(self):
        """The live position, or while the live context is locked, the first sample of its locked symbol."""
        if self.live.state == IDLE:
            return self.live_next
        return min(self.live_next, self.live.best - 63)

    def search_span(self, first, last):
        """Re-search ring samples first..last (inclusive) at once, as an isolated pass, and return its frames."""
        context = Context(self, research=True)
        found = len(self.frames)
        for n in range(first, last + 1):
            context.process(n)
        return self.frames[found:]


def run_despreader(samples, records=None, registers=None, research_at=()):
    ring = Ring()
    despreader = Despreader(registers, ring)
    triggers = set(research_at)
    for p, sample in enumerate(samples):
        ring.write(sample)
        if records is not None and p % 8 == 0 and p // 8 < len(records):
            ring.energy[(p >> 3) & 255] = records[p // 8]
            ring.slot_written = True
        if p in triggers:
            despreader.request_research()
        despreader.written()
    chips = [(chip, weight) for _, chip, weight in despreader.live_chips]
    return despreader.frames, chips
