import argparse
import sys

ENABLE_BITS = 0x1F
FLAG_BITS = 0x1E
LEVEL_SHIFT = 8
LEVEL_BITS = 0x7


class IrqEnable:
    def __init__(self):
        self.clear()

    # rst_sys_n only, a core reset keeps both fields
    def clear(self):
        self.enable = 0
        self.frame_level = 0

    def write(self, word):
        self.enable = word & ENABLE_BITS
        self.frame_level = (word >> LEVEL_SHIFT) & LEVEL_BITS

    def read(self):
        return self.frame_level << LEVEL_SHIFT | self.enable


def frame_flag(pending, frame_level):
    return int(pending > frame_level)


def irq_status(pending, frame_level, flags=0):
    return (flags & FLAG_BITS) | frame_flag(pending, frame_level)


class Interrupt:
    def __init__(self):
        self.irq_enable = IrqEnable()
        self.irq = 0

    def clear(self):
        self.irq_enable.clear()
        self.irq = 0

    def status(self, pending, flags=0):
        return irq_status(pending, self.irq_enable.frame_level, flags)

    def step(self, pending, flags=0, write=None):
        """One clk_sys edge. pending and flags are held in the cycle that the edge ends, and write is the
        IRQ_ENABLE word of a transfer that ends in that cycle. Returns irq after the edge."""
        self.irq = int(self.status(pending, flags) & self.irq_enable.enable != 0)
        if write is not None:
            self.irq_enable.write(write)
        return self.irq


def interrupt(cycles):
    """(IRQ_STATUS, IRQ_ENABLE, irq) in each clk_sys cycle from a rst_sys_n release, for cycles of
    (pending, flags, write or None)."""
    model = Interrupt()
    rows = []
    for pending, flags, write in cycles:
        rows.append((model.status(pending, flags), model.irq_enable.read(), model.irq))
        model.step(pending, flags, write)
    return rows


def read_cycles(path):
    cycles = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            pending, flags, write = line.split()
            cycles.append((int(pending, 0), int(flags, 0), None if write == "-" else int(write, 0)))
    return cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description="IRQ_STATUS, IRQ_ENABLE and irq per clk_sys cycle")
    parser.add_argument("--in", dest="input", required=True,
                        help="one clk_sys cycle a line: PENDING, IRQ_STATUS flags, IRQ_ENABLE word written or -")
    parser.add_argument("--out", dest="output", required=True)
    arguments = parser.parse_args(argv)

    rows = interrupt(read_cycles(arguments.input))
    command = "python3 -m model.interrupt " + " ".join(sys.argv[1:] if argv is None else argv)
    with open(arguments.output, "w") as handle:
        handle.write("# " + command + "\n")
        handle.write("# irq_status irq_enable irq\n")
        for status, enable, irq in rows:
            handle.write(f"0x{status:02x} 0x{enable:08x} {irq}\n")


if __name__ == "__main__":
    main()
