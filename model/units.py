import argparse
import math
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.arith import magnitude, msb, saturate

HALFBAND_TAPS = [-2, 0, 18, 0, -71, 0, 311, 512, 311, 0, -71, 0, 18, 0, -2]

CHANNEL_TAPS_HIGH = [1, 1, -1, -6, -9, 0, 20, 34, 15, -41, -95, -79, 60, 295, 521, 616,
                     521, 295, 60, -79, -95, -41, 15, 34, 20, 0, -9, -6, -1, 1, 1]
CHANNEL_TAPS_LOW = [2, -13, 0, 70, -83, -159, 593, 1228, 593, -159, -83, 70, 0, -13, 2]

WINDOW = [round(255 * math.sin(math.pi * (j + 0.5) / 32)) for j in range(32)]
TWIDDLE_COS = [256, 181, 0, -181, -256, -181, 0, 181]
TWIDDLE_SIN = [0, 181, 256, 181, 0, -181, -256, -181]

NEUTRAL_RECORD = 1 << 25


class HalfBand:
    def __init__(self):
        self.clear()

    def clear(self):
        self.history = [(0, 0)] * len(HALFBAND_TAPS)
        self.count = 0

    def step(self, sample):
        self.history = [sample] + self.history[:-1]
        self.count += 1
        if self.count % 2:
            return None
        re = sum(h * x[0] for h, x in zip(HALFBAND_TAPS, self.history))
        im = sum(h * x[1] for h, x in zip(HALFBAND_TAPS, self.history))
        return (saturate((re + 128) >> 8, 12), saturate((im + 128) >> 8, 12))


def halfband(samples):
    unit = HalfBand()
    output = []
    for sample in samples:
        result = unit.step(sample)
        if result is not None:
            output.append(result)
    return output


class Canceller:
    def __init__(self, taps=16, mu_shift=4, initial=None, conv_min=512, conv_shift=2):
        if taps % 4:
            raise ValueError("taps must be a multiple of 4")
        self.taps = taps
        self.group = taps // 4
        self.mu_shift = mu_shift
        self.conv_min = conv_min
        self.conv_shift = conv_shift
        self.weight_re = [0] * taps
        self.weight_im = [0] * taps
        if initial is not None:
            for k, (re, im) in enumerate(initial):
                self.weight_re[k] = re << 10
                self.weight_im[k] = im << 10
        self.reference = [(0, 0)] * taps
        self.pending = None
        self.load_step = None
        self.load_words = None
        self.input_average = 0
        self.error_average = 0
        self.count = 0
        self.armed = False

    def clear_delay_line(self):
        self.reference = [(0, 0)] * self.taps

    def start_load(self, words):
        self.load_words = list(words)
        self.load_step = 0

    def coefficients(self):
        return [(re >> 10, im >> 10) for re, im in zip(self.weight_re, self.weight_im)]

    def step(self, sample, adapt=True):
        x_re, x_im = sample
        reference = self.reference

        # prediction error
        acc_re = 0
        acc_im = 0
        for k in range(self.taps):
            w_re = self.weight_re[k] >> 10
            w_im = self.weight_im[k] >> 10
            u_re, u_im = reference[k]
            acc_re += w_re * u_re - w_im * u_im
            acc_im += w_re * u_im + w_im * u_re
        e_re = saturate(x_re - ((acc_re + 8192) >> 14), 12)
        e_im = saturate(x_im - ((acc_im + 8192) >> 14), 12)

        # update cycles: a load replaces the lms update
        load_schedule = self.load_step is not None
        if load_schedule:
            for g in range(4):
                k = g * self.group + self.load_step
                re, im = self.load_words[k]
                self.weight_re[k] = re << 10
                self.weight_im[k] = im << 10
            self.load_step += 1
            if self.load_step == self.group:
                self.load_step = None
        elif adapt and self.pending is not None:
            self.update(*self.pending)
        self.pending = (e_re, e_im, reference)

        # convergence
        converged = False
        if load_schedule:
            self.input_average = 0
            self.error_average = 0
            self.count = 0
            self.armed = True
        else:
            self.input_average += magnitude(x_re, x_im) - (self.input_average >> 4)
            self.error_average += magnitude(e_re, e_im) - (self.error_average >> 4)
            self.count = min(self.count + 1, 4095)
            if self.armed and self.count >= self.conv_min:
                limit = self.input_average >> self.conv_shift
                if self.error_average <= limit or self.count == 4095:
                    converged = True
                    self.armed = False

        self.reference = [(x_re, x_im)] + reference[:-1]
        return (e_re, e_im), converged

    def update(self, e_re, e_im, reference):
        shift = self.mu_shift
        rounding = (1 << (shift - 1)) if shift > 0 else 0
        for k in range(self.taps):
            u_re, u_im = reference[k]
            d_re = e_re * u_re + e_im * u_im
            d_im = e_im * u_re - e_re * u_im
            self.weight_re[k] = saturate(self.weight_re[k] + ((d_re + rounding) >> shift), 26)
            self.weight_im[k] = saturate(self.weight_im[k] + ((d_im + rounding) >> shift), 26)


def canceller(samples, taps=16, mu_shift=4, adapt=True, initial=None, words=None, loads=(),
              conv_min=512, conv_shift=2, trace=False):
    """adapt[n] (or adapt(n)) gates the update applied in the schedule of sample n, which uses e(n-1)."""
    unit = Canceller(taps, mu_shift, initial, conv_min, conv_shift)
    if words is None:
        words = [(0, 0)] * taps
    load_at = set(loads)
    errors = []
    weights = []
    convergence = []
    for n, sample in enumerate(samples):
        if n in load_at:
            unit.start_load(words)
        if callable(adapt):
            enable = adapt(n)
        elif isinstance(adapt, (list, tuple)):
            enable = adapt[n]
        else:
            enable = adapt
        if trace:
            weights.append(list(zip(unit.weight_re, unit.weight_im)))
        error, converged = unit.step(sample, bool(enable))
        errors.append(error)
        if converged:
            convergence.append(n)
    return {"error": errors, "weights": weights, "convergence": convergence,
            "coefficients": unit.coefficients()}


class ChannelFilter:
    def __init__(self, high_rate=True):
        self.high_rate = high_rate
        self.clear()

    def clear(self):
        taps = CHANNEL_TAPS_HIGH if self.high_rate else CHANNEL_TAPS_LOW
        self.history = [(0, 0)] * len(taps)
        self.count = 0

    def set_rate(self, high_rate):
        self.high_rate = high_rate
        self.clear()

    def step(self, sample):
        taps = CHANNEL_TAPS_HIGH if self.high_rate else CHANNEL_TAPS_LOW
        self.history = [sample] + self.history[:-1]
        self.count += 1
        if self.high_rate and self.count % 2:
            return None
        re = sum(h * x[0] for h, x in zip(taps, self.history))
        im = sum(h * x[1] for h, x in zip(taps, self.history))
        return (saturate((re + 64) >> 7, 16), saturate((im + 64) >> 7, 16))


def chan_filter(samples, high_rate=True):
    unit = ChannelFilter(high_rate)
    output = []
    for sample in samples:
        result = unit.step(sample)
        if result is not None:
            output.append(result)
    return output


def record_word(levels, burst, blocker, sequence):
    word = 0
    for k, level in enumerate(levels):
        word |= level << (3 * k)
    return word | (burst << 24) | (blocker << 26) | ((sequence % 32) << 27)


class Monitor:
    def __init__(self, burst_level=6, margin=2):
        self.burst_level = burst_level
        self.margin = margin
        self.start()

    def start(self):
        self.buffer = [(0, 0)] * 32
        self.count = 0
        self.sums = [0] * 8
        self.frames = 0
        self.sequence = 0
        self.previous_candidate = False
        self.previous_burst = False
        self.blocker = 0

    def frame(self):
        parts = []
        for part in range(2):
            values = []
            for b in range(8):
                total = sum(WINDOW[b + 8 * t] * self.buffer[b + 8 * t][part] for t in range(4))
                values.append((total + 128) >> 8)
            parts.append(values)
        v_re, v_im = parts
        result = []
        for k in range(8):
            x_re = 0
            x_im = 0
            for b in range(8):
                r = (k * b) % 8
                x_re += v_re[b] * TWIDDLE_COS[r] + v_im[b] * TWIDDLE_SIN[r]
                x_im += v_im[b] * TWIDDLE_COS[r] - v_re[b] * TWIDDLE_SIN[r]
            result.append(magnitude(x_re, x_im))
        return result

    def step(self, sample):
        self.buffer = self.buffer[1:] + [sample]
        c = self.count
        self.count += 1
        if c < 31 or (c - 31) % 8:
            return None
        for k, value in enumerate(self.frame()):
            self.sums[k] += value
        self.frames += 1
        if self.frames < 4:
            return None

        levels = [min(7, max(0, msb(total) - 16)) for total in self.sums]
        self.sums = [0] * 8
        self.frames = 0
        blocker = int(max(levels[1], levels[2], levels[6], levels[7]) >= levels[0] + self.margin)
        candidate = max(levels[1:]) >= self.burst_level
        burst = candidate and self.previous_candidate
        rewrite = burst and not self.previous_burst
        record = {"index": c, "levels": levels, "blocker": blocker, "burst": int(burst),
                  "candidate": int(candidate), "sequence": self.sequence % 32, "rewrite": int(rewrite),
                  "word": record_word(levels, int(burst), blocker, self.sequence)}
        self.previous_candidate = candidate
        self.previous_burst = burst
        self.blocker = blocker
        self.sequence += 1
        return record


def monitor(samples, burst_level=6, margin=2):
    unit = Monitor(burst_level, margin)
    records = []
    for sample in samples:
        record = unit.step(sample)
        if record is not None:
            records.append(record)
    return records


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            samples.append((int(fields[0], 0), int(fields[1], 0)))
    return samples


def write_samples(path, samples, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("# " + header + "\n")
        for re, im in samples:
            handle.write(f"{re} {im}\n")


def read_flags(path):
    flags = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                flags.append(int(fields[0], 0))
    return flags


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.units")
    parser.add_argument("unit", choices=["halfband", "canceller", "chan_filter", "monitor", "despreader", "chain"])
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", dest="output", required=True)
    parser.add_argument("--rate", choices=["high", "low"], default="high")
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--mu-shift", type=int, default=4)
    parser.add_argument("--adapt", default="always",
                        help="off, always, or a file of one 0/1 flag per canceller sample")
    parser.add_argument("--initial", help="file of TAPS lines 're im', Q2.14, the coefficients at reset")
    parser.add_argument("--coef", help="file of TAPS lines 're im', Q2.14, the words that a load copies")
    parser.add_argument("--load", type=int, action="append", default=[],
                        help="canceller sample index at which a load starts (repeatable)")
    parser.add_argument("--conv", default="0x00020200", help="CONV register value")
    parser.add_argument("--trace", help="canceller: write W_k (26-bit) used by each sample")
    parser.add_argument("--mon", default="0x00000026", help="MON register value")
    parser.add_argument("--search", default="0x00640082", help="SEARCH register value")
    parser.add_argument("--search2", default="0x08050258", help="SEARCH2 register value")
    parser.add_argument("--records", help="despreader: one 32-bit energy record per ring slot")
    parser.add_argument("--research", type=int, action="append", default=[],
                        help="despreader: run a re-search when this ring sample is written (repeatable)")
    parser.add_argument("--chips", help="despreader: write the live soft chips c(n) and weights")
    parser.add_argument("--ctrl", default="0x00004107", help="chain: CTRL register value")
    arguments = parser.parse_args(argv)

    samples = read_samples(arguments.input)
    command = "python3 -m model.units " + " ".join(sys.argv[1:] if argv is None else argv)

    if arguments.unit == "halfband":
        write_samples(arguments.output, halfband(samples), command)

    elif arguments.unit == "chan_filter":
        write_samples(arguments.output, chan_filter(samples, arguments.rate == "high"), command)

    elif arguments.unit == "canceller":
        if arguments.adapt == "off":
            adapt = False
        elif arguments.adapt == "always":
            adapt = True
        else:
            adapt = read_flags(arguments.adapt)
        initial = read_samples(arguments.initial) if arguments.initial else None
        words = read_samples(arguments.coef) if arguments.coef else None
        conv = int(arguments.conv, 0)
        result = canceller(samples, arguments.taps, arguments.mu_shift, adapt, initial, words, arguments.load,
                           conv & 0xFFF, (conv >> 16) & 0xF, trace=bool(arguments.trace))
        write_samples(arguments.output, result["error"], command)
        if arguments.trace:
            with open(arguments.trace, "w") as handle:
                handle.write("# " + command + "\n")
                for row in result["weights"]:
                    handle.write(" ".join(f"{re} {im}" for re, im in row) + "\n")
        for index in result["convergence"]:
            print(f"converged at canceller sample {index}")

    elif arguments.unit == "monitor":
        mon = int(arguments.mon, 0)
        records = monitor(samples, mon & 7, (mon >> 4) & 7)
        with open(arguments.output, "w") as handle:
            handle.write("# " + command + "\n")
            handle.write("# sample record rewrite_previous\n")
            for record in records:
                handle.write(f"{record['index']} 0x{record['word']:08x} {record['rewrite']}\n")

    elif arguments.unit == "despreader":
        from model.despreader import Registers, run_despreader
        registers = Registers.from_words(int(arguments.search, 0), int(arguments.search2, 0))
        records = read_flags(arguments.records) if arguments.records else None
        frames, chips = run_despreader(samples, records, registers, arguments.research)
        write_frames(arguments.output, frames, command)
        if arguments.chips:
            with open(arguments.chips, "w") as handle:
                handle.write("# " + command + "\n# sample chip weight\n")
                for n, (chip, weight) in enumerate(chips):
                    handle.write(f"{n} {chip} {weight}\n")

    elif arguments.unit == "chain":
        from model.chain import Chain, Settings
        settings = Settings(ctrl=int(arguments.ctrl, 0), search=int(arguments.search, 0),
                            search2=int(arguments.search2, 0), mon=int(arguments.mon, 0),
                            conv=int(arguments.conv, 0))
        chain = Chain(settings, high_rate=arguments.rate == "high", taps=arguments.taps)
        if arguments.coef:
            chain.write_coefficients(settings.channel, read_samples(arguments.coef))
        chain.cmd_load()
        for sample in samples:
            chain.step(sample)
        write_frames(arguments.output, chain.frames, command)


def write_frames(path, frames, command):
    with open(path, "w") as handle:
        handle.write("# " + command + "\n")
        handle.write("# end length research quality erasures fcs_ok descriptor bytes\n")
        for frame in frames:
            handle.write(frame.line() + "\n")


if __name__ == "__main__":
    main()
