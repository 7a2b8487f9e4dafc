import math

QUARTER = [math.floor(8191 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


def sine(address):
    address &= 1023
    low = address & 255
    quadrant = address >> 8
    if quadrant == 0:
        return QUARTER[low]
    if quadrant == 1:
        return QUARTER[255 - low]
    if quadrant == 2:
        return -QUARTER[low]
    return -QUARTER[255 - low]


def cosine(address):
    return sine(address + 256)


class Mixer:
    def __init__(self, frequency):
        self.frequency = frequency & 0xFFFFFFFF

    def mix(self, index, sample):
        phase = (index * self.frequency) & 0xFFFFFFFF
        address = phase >> 22
        in_phase = (sample * cosine(address) + 512) >> 10
        quadrature = (-sample * sine(address) + 512) >> 10
        return in_phase, quadrature
