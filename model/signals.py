import math
import random

ADC_RATE = 80e6
POST_CIC_RATE = 10e6
ADC_LOW = -2048
ADC_HIGH = 2047


def nco_word(frequency):
    return round(frequency / ADC_RATE * (1 << 32)) & 0xFFFFFFFF


def omega_word(offset):
    return round(offset / POST_CIC_RATE * (1 << 16)) & 0xFFFF


def seed_word(offset, shift, valid=1):
    return valid << 31 | shift << 16 | omega_word(offset)


def if_samples(length, carrier, tones, imbalance=(1.0, 0.0), noise=0.0, seed=1, envelope=None):
    """Real IF samples of a complex baseband sum of tones, with an IQ gain and phase error before upconversion.

    tones holds (offset in Hz, amplitude in ADC steps, phase in radians); envelope, when given, maps the
    sample index to an amplitude factor.
    """
    generator = random.Random(seed)
    gain, phase = imbalance
    samples = []
    for n in range(length):
        t = n / ADC_RATE
        base_i = 0.0
        base_q = 0.0
        for offset, amplitude, start in tones:
            angle = 2 * math.pi * offset * t + start
            base_i += amplitude * math.cos(angle)
            base_q += amplitude * math.sin(angle)
        skewed_q = gain * (base_q * math.cos(phase) + base_i * math.sin(phase))

        angle = 2 * math.pi * carrier * t
        value = base_i * math.cos(angle) - skewed_q * math.sin(angle)
        if envelope is not None:
            value *= envelope(n)
        if noise:
            value += generator.gauss(0.0, noise)
        samples.append(min(max(round(value), ADC_LOW), ADC_HIGH))
    return samples
