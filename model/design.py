import math


def lowpass(length, cutoff, total=1 << 15):
    """Windowed-sinc low-pass taps scaled to sum to total; cutoff is a fraction of the input rate."""
    middle = (length - 1) / 2
    shape = []
    for n in range(length):
        t = n - middle
        ideal = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        window = 0.42 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / length) + 0.08 * math.cos(4 * math.pi * (n + 0.5) / length)
        shape.append(ideal * window)
    scale = total / sum(shape)
    taps = [round(value * scale) for value in shape]

    # put the rounding remainder on the middle tap, or split it over the middle pair
    remainder = total - sum(taps)
    if length % 2:
        taps[length // 2] += remainder
    else:
        taps[length // 2 - 1] += remainder // 2
        taps[length // 2] += remainder - remainder // 2
    return taps


def response(taps, frequency):
    real = sum(tap * math.cos(2 * math.pi * frequency * n) for n, tap in enumerate(taps))
    imaginary = sum(tap * math.sin(2 * math.pi * frequency * n) for n, tap in enumerate(taps))
    return math.hypot(real, imaginary) / sum(taps)
