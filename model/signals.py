import numpy as np

from model.despreader import chip_sequence, crc16

CHIP_RATE = 2.0e6
FULL_SCALE = 512.0


def psdu_with_fcs(payload):
    data = list(payload)
    crc = crc16(data)
    return data + [crc & 0xFF, crc >> 8]


def frame_symbols(psdu):
    octets = [0] * 4 + [0xA7, len(psdu) & 0x7F] + list(psdu)
    symbols = []
    for octet in octets:
        symbols += [octet & 0xF, octet >> 4]
    return symbols


def oqpsk(symbols, sample_rate):
    per_chip = int(round(sample_rate / CHIP_RATE))
    chips = []
    for symbol in symbols:
        chips += chip_sequence(symbol)
    length = (len(chips) + 1) * per_chip
    pulse = np.sin(np.pi * np.arange(2 * per_chip) / (2 * per_chip))
    signal = np.zeros(length, dtype=complex)
    for k, chip in enumerate(chips):
        value = 1.0 if chip else -1.0
        start = k * per_chip
        if k % 2:
            signal[start:start + 2 * per_chip] += 1j * value * pulse
        else:
            signal[start:start + 2 * per_chip] += value * pulse
    return signal


def level(signal):
    power = np.mean(np.abs(signal) ** 2)
    return 10 * np.log10(power / FULL_SCALE ** 2) if power > 0 else -np.inf


def scale_to(signal, dbfs):
    power = np.mean(np.abs(signal) ** 2)
    return signal * (FULL_SCALE * 10 ** (dbfs / 20) / np.sqrt(power))


def shift(signal, frequency, sample_rate, phase=0.0):
    n = np.arange(len(signal))
    return signal * np.exp(1j * (2 * np.pi * frequency * n / sample_rate + phase))


def band_noise(generator, length, low, high, sample_rate):
    noise = generator.standard_normal(length) + 1j * generator.standard_normal(length)
    spectrum = np.fft.fft(noise)
    frequencies = np.fft.fftfreq(length, 1 / sample_rate)
    spectrum[(frequencies < low) | (frequencies > high)] = 0
    return np.fft.ifft(spectrum)


def tone(length, frequency, sample_rate, phase=0.0):
    return shift(np.ones(length, dtype=complex), frequency, sample_rate, phase)


def white_noise(generator, length):
    return (generator.standard_normal(length) + 1j * generator.standard_normal(length)) / np.sqrt(2)


def gate(length, start, stop, ramp=8):
    envelope = np.zeros(length)
    envelope[max(start, 0):min(stop, length)] = 1.0
    if ramp:
        kernel = np.hanning(2 * ramp + 1)
        envelope = np.convolve(envelope, kernel / kernel.sum(), mode="same")
    return envelope


def quantize(signal):
    re = np.clip(np.round(signal.real), -512, 511).astype(int)
    im = np.clip(np.round(signal.imag), -512, 511).astype(int)
    return list(zip(re.tolist(), im.tolist()))


def db_to_amplitude(dbfs):
    return FULL_SCALE * 10 ** (dbfs / 20)
