"""Core cycles of the despreader's work, for one gapless stream at one rate.

Cycle 0 is the core clock edge at which the ADC interface captures sample 0 of the stream. The figures follow the
timing of the re-search in *Peppermint-RX design*. They hold only while every strobe follows the one before at
the rate's spacing and the rate does not change.
"""

SPACING = {True: 5, False: 4}
WRITE_LATENCY = {True: 28, False: 30}
CONVERGENCE_LATENCY = 20
LIVE_LAG = 16
FLUSH = 61
HOLD = 3
PUBLISH = 13
RING_SIZE = 2048
RING_HELD = 2016


class Timing:
    def __init__(self, high_rate):
        self.high_rate = high_rate
        self.spacing = SPACING[high_rate]
        self.period = 4 * self.spacing if high_rate else 2 * self.spacing

    def capture(self, adc):
        return self.spacing * adc

    # ADC sample whose step writes ring sample p
    def write_step(self, p):
        return 4 * p + 3 if self.high_rate else 2 * p + 1

    def write(self, p):
        return self.capture(self.write_step(p)) + WRITE_LATENCY[self.high_rate]

    def is_write(self, cycle):
        first = self.write(0)
        return cycle >= first and (cycle - first) % self.period == 0

    # ring write count in a cycle, counting a sample written in that cycle
    def write_count(self, cycle):
        first = self.write(0)
        return 0 if cycle < first else (cycle - first) // self.period + 1

    def convergence(self, canceller):
        return self.capture(2 * canceller + 1) + CONVERGENCE_LATENCY

    def live_publication(self, frame):
        return self.write(frame.end + LIVE_LAG) + PUBLISH

    def research_issues(self, start, samples):
        """Issue cycle of each sample of a re-search pass that starts in cycle start."""
        issues = []
        clock = start + FLUSH
        for n, decided, takeover in samples:
            if takeover:
                cycle = self.write(n + LIVE_LAG)
            else:
                cycle = max(clock, self.write(n + LIVE_LAG) + 1)
                while self.is_write(cycle):
                    cycle += 1
            issues.append(cycle)
            clock = cycle + 1 + (HOLD if decided else 0)
        return issues


def convergence_cycles(chain):
    timing = Timing(chain.high_rate)
    return [timing.convergence(canceller) for canceller, _ in chain.convergence]


def research_publications(chain):
    """(frame, publication cycle) of each frame of a re-search that a convergence signal started.

    Passes are matched to convergence signals in order, so the stream must have no CMD.RESEARCH. A pass whose
    start the model cannot time, because the live context was locked when the request came, gives None.
    """
    timing = Timing(chain.high_rate)
    despreader = chain.despreader
    results = []
    for number, research in enumerate(despreader.passes):
        if number >= len(chain.convergence):
            break
        canceller, adc = chain.convergence[number]
        first_write = max(0, -(-(adc - timing.write_step(0)) // (timing.write_step(1) - timing.write_step(0))))
        start = timing.convergence(canceller) + 1 if research["write_count"] == first_write + 1 else None
        samples = research["samples"]
        issues = None
        if start is not None and samples:

            # the model starts at the next ring write, the RTL in its start cycle and from the oldest sample then
            count = timing.write_count(start)
            first = max(count - RING_HELD if count >= RING_SIZE else 0, research["floor"])
            extra = samples[0][0] - first
            if extra >= 0:
                issues = timing.research_issues(start, [(first + k, False, False) for k in range(extra)] + samples)
                issues = issues[extra:]
        for index, frame in research["frames"]:
            results.append((frame, issues[index] + PUBLISH if issues is not None else None))
    return results
