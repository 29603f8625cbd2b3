#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import signals
from model.arith import saturate
from model.units import Canceller

SEED = 6606
RATE = 8e6
FULL_SCALE = 2048.0
SAMPLES = 4000
TAPS = 16


class ShortCanceller(Canceller):
    """The specified canceller with each coefficient held in 16 bits (Q2.14) instead of 26."""

    def update(self, e_re, e_im, reference):
        shift = self.mu_shift + 10
        rounding = 1 << (shift - 1)
        for k in range(self.taps):
            u_re, u_im = reference[k]
            d_re = e_re * u_re + e_im * u_im
            d_im = e_im * u_re - e_re * u_im
            self.weight_re[k] = saturate((self.weight_re[k] >> 10) + ((d_re + rounding) >> shift), 16) << 10
            self.weight_im[k] = saturate((self.weight_im[k] >> 10) + ((d_im + rounding) >> shift), 16) << 10


def quantize12(signal):
    re = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    im = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(re.tolist(), im.tolist()))


def fixed_lms(samples, mu_shift, unit_class=Canceller):
    unit = unit_class(TAPS, mu_shift)
    for sample in samples:
        unit.step(sample, True)
    return np.array([complex(re, im) for re, im in unit.coefficients()]) / 2 ** 14


def float_lms(samples, mu, delay=1, taps=TAPS):
    x = np.array([complex(re, im) for re, im in samples]) / FULL_SCALE
    w = np.zeros(taps, dtype=complex)
    pending = None
    for n in range(len(x)):
        u = np.array([x[n - delay - k] if n - delay - k >= 0 else 0 for k in range(taps)])
        e = x[n] - np.dot(w, u)
        if pending is not None:
            w = w + mu * pending[0] * np.conj(pending[1])
        pending = (e, u)
    return w


def residual(blocker, weights, delay=1):
    """Blocker power left by fixed weights, relative to the blocker's own power, in dB."""
    x = blocker / FULL_SCALE
    taps = len(weights)
    prediction = np.zeros(len(x), dtype=complex)
    for k in range(taps):
        prediction[delay + k:] += weights[k] * x[:len(x) - delay - k]
    error = x - prediction
    window = slice(taps + delay, None)
    return 10 * np.log10(np.mean(np.abs(error[window]) ** 2) / np.mean(np.abs(x[window]) ** 2))


def main():
    generator = np.random.default_rng(SEED)

    # narrowband blockers at -12 dbfs over a noise floor at -60 dbfs
    blockers = [
        ("tone", signals.tone(SAMPLES, 2.5e6, RATE, 0.4), signals.tone(4 * SAMPLES, 2.5e6, RATE, 1.1)),
        ("5 kHz", signals.band_noise(generator, SAMPLES, 2.4975e6, 2.5025e6, RATE),
         signals.band_noise(generator, 4 * SAMPLES, 2.4975e6, 2.5025e6, RATE)),
    ]
    print(f"Blocker left after {SAMPLES} samples, relative to the blocker: {TAPS} taps, -12 dBFS at +2.5 MHz, "
          f"noise -60 dBFS, seed {SEED}")
    print(f"{'blocker':>8} {'mu':>6} {'MU_SHIFT':>8} {'floating point':>15} {'26-bit W':>10} {'16-bit W':>10}")
    for name, blocker, test in blockers:
        blocker = blocker * FULL_SCALE * 10 ** (-12 / 20) / np.sqrt(np.mean(np.abs(blocker) ** 2))
        noise = signals.white_noise(generator, SAMPLES) * FULL_SCALE * 10 ** (-60 / 20)
        samples = quantize12(blocker + noise)
        for mu_shift in (4, 6):
            mu = 2.0 ** -(mu_shift + 2)
            floating = residual(test, float_lms(samples, mu))
            wide = residual(test, fixed_lms(samples, mu_shift))
            short = residual(test, fixed_lms(samples, mu_shift, ShortCanceller))
            print(f"{name:>8} 2^{-(mu_shift + 2):<4} {mu_shift:8} {floating:12.1f} dB {wide:7.1f} dB {short:7.1f} dB")

    # a wide blocker against the reference delay
    wide_band = signals.band_noise(generator, 2 * SAMPLES, 2e6, 4e6, RATE)
    wide_band *= FULL_SCALE * 10 ** (-12 / 20) / np.sqrt(np.mean(np.abs(wide_band) ** 2))
    wide_samples = quantize12(wide_band + signals.white_noise(generator, 2 * SAMPLES) * FULL_SCALE * 10 ** (-60 / 20))
    wide_test = signals.band_noise(generator, 4 * SAMPLES, 2e6, 4e6, RATE)
    print()
    print(f"Suppression of a blocker 2 MHz wide (+2 to +4 MHz at 8 Msps), floating point, mu 2^-6, "
          f"after {2 * SAMPLES} samples")
    print(f"{'reference delay':>16} {'suppression':>12}")
    for delay in (1, 8):
        weights = float_lms(wide_samples, 2.0 ** -6, delay)
        print(f"{delay:>9} sample{'s' if delay > 1 else ' '} {-residual(wide_test, weights, delay):9.1f} dB")


if __name__ == "__main__":
    main()
