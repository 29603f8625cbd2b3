from dataclasses import dataclass

from model.despreader import Despreader, Registers, Ring
from model.units import Canceller, ChannelFilter, HalfBand, Monitor


@dataclass
class Settings:
    ctrl: int = 0x00004107
    search: int = 0x00640082
    search2: int = 0x08050258
    mon: int = 0x00000026
    conv: int = 0x00020200

    @property
    def rx_enable(self):
        return bool(self.ctrl & 1)

    @property
    def monitor_enable(self):
        return bool(self.ctrl & 2)

    @property
    def research_enable(self):
        return bool(self.ctrl & 4)

    @property
    def channel(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def adapt(self):
        return (self.ctrl >> 8) & 3

    @property
    def mu_shift(self):
        return (self.ctrl >> 12) & 0xF


class Chain:
    def __init__(self, settings=None, high_rate=True, taps=16, flag_delay=3):
        self.settings = settings or Settings()
        self.flag_delay = flag_delay
        self.flag_changes = []
        self.blocker = 0
        self.high_rate = high_rate
        self.run_high_rate = high_rate
        self.restart_pending = False
        self.taps = taps
        conv = self.settings.conv
        self.coefficient_memory = [(0, 0)] * 256
        self.halfband = HalfBand()
        self.canceller = Canceller(taps, self.settings.mu_shift, None, conv & 0xFFF, (conv >> 16) & 0xF)
        self.channel_filter = ChannelFilter(high_rate)
        mon = self.settings.mon
        self.monitor = Monitor(mon & 7, (mon >> 4) & 7)
        self.monitor_running = False
        self.ring = Ring()
        self.despreader = Despreader(Registers.from_words(self.settings.search, self.settings.search2),
                                     self.ring, high_rate)
        self.adc_count = 0
        self.canceller_count = 0
        self.records = []
        self.convergence = []
        self.loads = []
        self.update_monitor()

    @property
    def frames(self):
        return self.despreader.frames

    def update_monitor(self):
        running = self.run_high_rate and self.settings.rx_enable and self.settings.monitor_enable
        if running and not self.monitor_running:
            self.monitor.start()
            self.ring.forget_records()
        if running != self.monitor_running:
            self.flag_changes = []
            self.blocker = 0
        self.monitor_running = running

    def write_coefficients(self, channel, words):
        for k, word in enumerate(words):
            self.coefficient_memory[16 * channel + k] = tuple(word)

    def cmd_load(self):
        channel = self.settings.channel
        self.canceller.start_load(self.coefficient_memory[16 * channel:16 * channel + self.taps])
        self.loads.append(self.canceller_count)

    def cmd_research(self):
        self.despreader.request_research()

    def write_ctrl(self, value):
        old_channel = self.settings.channel
        self.settings.ctrl = value
        self.canceller.mu_shift = self.settings.mu_shift
        if self.settings.channel != old_channel:
            self.despreader.channel_change()
            self.cmd_load()
        self.update_monitor()

    # The units restart with the next accepted sample, which carries the rate of its run. A run without
    # samples therefore leaves no trace but the restart, and the monitor keeps running through a switch to low
    # rate and back that no sample saw.
    def set_rate(self, high_rate):
        if high_rate == self.high_rate:
            return
        self.high_rate = high_rate
        self.restart_pending = True
        self.despreader.set_rate(high_rate)

    def restart(self):
        self.restart_pending = False
        self.run_high_rate = self.high_rate
        self.halfband.clear()
        self.canceller.clear_delay_line()
        self.channel_filter.set_rate(self.run_high_rate)
        self.cmd_load()
        self.update_monitor()

    def adapt_enable(self):
        mode = self.settings.adapt
        if mode == 0:
            return False
        if mode == 1:
            return self.monitor_running and bool(self.blocker)
        return True

    def step(self, sample):
        if not self.settings.rx_enable:
            return
        if self.restart_pending:
            self.restart()
        index = self.adc_count
        self.adc_count += 1

        # a record delivered at sample c gates the half-band outputs made from sample c + flag_delay on
        record = self.monitor.step(sample) if self.monitor_running else None
        if record is not None:
            self.flag_changes.append((index + self.flag_delay, record["blocker"]))
        while self.flag_changes and self.flag_changes[0][0] <= index:
            self.blocker = self.flag_changes.pop(0)[1]
        adapt = self.adapt_enable()

        written = False
        decimated = self.halfband.step(sample)
        if decimated is not None:
            error, converged = self.canceller.step(decimated, adapt)
            self.canceller_count += 1
            if converged:
                self.convergence.append((self.canceller_count - 1, index))
                if self.settings.research_enable:
                    self.despreader.request_research()
            filtered = self.channel_filter.step(error)
            if filtered is not None:
                self.ring.write(filtered)
                written = True

        if record is not None:
            self.ring.deliver(record["word"], record["rewrite"])
            record = dict(record, adc=index, slot=self.ring.write_count >> 3)
            if record["rewrite"] and self.records:
                self.records[-1]["burst"] = 1
                self.records[-1]["word"] |= 1 << 24
            self.records.append(record)

        if written:
            self.despreader.written()
