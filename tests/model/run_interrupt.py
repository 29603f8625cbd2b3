#!/usr/bin/env python3
"""Holds the interrupt model to the rules of IRQ_ENABLE.FRAME_LEVEL, then to the same rules with one fault put into
the model at a time, each of which must be caught."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import interrupt

# written word, readback
READBACK = [
    (0x00000000, 0x000),
    (0x0000001F, 0x01F),
    (0x00000700, 0x700),
    (0x000000E0, 0x000),
    (0xFFFFF800, 0x000),
    (0xFFFFFFFF, 0x71F),
    (0x000005A5, 0x505),
]

# pending, flags, IRQ_ENABLE write; then IRQ_STATUS, IRQ_ENABLE and irq seen in each cycle
TRACE = [
    (3, 0x00, 0x201, 0x01, 0x000, 0),
    (3, 0x00, None, 0x01, 0x201, 0),
    (3, 0x00, None, 0x01, 0x201, 1),
    (2, 0x00, None, 0x00, 0x201, 1),
    (2, 0x00, 0x101, 0x00, 0x201, 0),
    (2, 0x00, None, 0x01, 0x101, 0),
    (2, 0x02, 0x702, 0x03, 0x101, 1),
    (8, 0x02, None, 0x03, 0x702, 1),
    (8, 0x00, 0x001, 0x01, 0x702, 1),
    (0, 0x00, None, 0x00, 0x001, 0),
    (1, 0x00, 0x700, 0x01, 0x001, 0),
    (1, 0x00, None, 0x00, 0x700, 1),
    (1, 0x00, None, 0x00, 0x700, 0),
]


def check():
    misses = []

    register = interrupt.IrqEnable()
    for word, expected in READBACK:
        register.write(word)
        if register.read() != expected:
            misses.append(f"IRQ_ENABLE written 0x{word:08x} reads 0x{register.read():03x}, not 0x{expected:03x}")
    register.clear()
    if register.read() != 0:
        misses.append("IRQ_ENABLE is not 0 after rst_sys_n")

    for level in range(8):
        for pending in range(9):
            expected = 1 if pending > level else 0
            if interrupt.irq_status(pending, level) != expected:
                misses.append(f"FRAME at FRAME_LEVEL {level} and PENDING {pending} is not {expected}")

    # at the reset value the flag is release 1.3's
    for pending in range(9):
        if interrupt.Interrupt().status(pending) != (pending != 0):
            misses.append(f"FRAME at the reset value and PENDING {pending} differs from release 1.3")

    model = interrupt.Interrupt()
    model.step(1, 0, 0x001)
    model.step(1, 0)
    model.clear()
    if (model.irq, model.irq_enable.read()) != (0, 0):
        misses.append("irq or IRQ_ENABLE is not 0 after rst_sys_n")

    rows = interrupt.interrupt([(pending, flags, write) for pending, flags, write, *_ in TRACE])
    for cycle, (row, step) in enumerate(zip(rows, TRACE)):
        if tuple(row) != tuple(step[3:]):
            misses.append(f"cycle {cycle}: status, enable, irq {row}, not {step[3:]}")
    return misses


def mutant_step(self, pending, flags=0, write=None):
    if write is not None:
        self.irq_enable.write(write)
    self.irq = int(self.status(pending, flags) & self.irq_enable.enable != 0)
    return self.irq


MUTANTS = [
    ("FRAME set at PENDING equal to FRAME_LEVEL", interrupt, "frame_flag",
     lambda pending, level: int(pending >= level)),
    ("FRAME_LEVEL taken from bits 7:5", interrupt, "LEVEL_SHIFT", 5),
    ("bits 7:5 kept", interrupt, "ENABLE_BITS", 0xFF),
    ("a write reaches irq one cycle early", interrupt.Interrupt, "step", mutant_step),
]


def main():
    outcomes = []
    misses = check()
    for miss in misses:
        print(f"  {miss}")
    outcomes.append(("the model follows the rules", not misses))

    for name, owner, attribute, value in MUTANTS:
        original = getattr(owner, attribute)
        setattr(owner, attribute, value)
        try:
            caught = bool(check())
        finally:
            setattr(owner, attribute, original)
        outcomes.append((f"caught: {name}", caught))

    for name, passed in outcomes:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    passed = sum(1 for _, ok in outcomes if ok)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
