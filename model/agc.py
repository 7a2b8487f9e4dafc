from fixed import signed

VGA_TOP = 8191


def power_log(total):
    if total <= 0:
        return 0
    exponent = total.bit_length() - 1
    return 8 * exponent + (8 * total >> exponent) - 8


def decode_loop(word):
    return word & 15, word >> 4 & 15, signed(word >> 16, 10)


class PowerLoop:
    """Sums sample powers over windows of 2^W samples and gives a step at each window's end."""

    def __init__(self, word):
        self.window, self.gain, self.target = decode_loop(word)
        self.total = 0
        self.count = 0

    def add(self, power):
        self.total += power
        self.count += 1
        if self.count < 1 << self.window:
            return None

        error = self.target - (power_log(self.total) - 8 * self.window)
        self.total = 0
        self.count = 0
        return error * 64 >> self.gain


class VgaAccumulator:
    def __init__(self, initial):
        self.value = initial * 64
        self.railed = False

    def apply(self, step):
        value = self.value + step
        self.value = min(max(value, 0), VGA_TOP)
        self.railed |= self.value != value

    @property
    def code(self):
        return self.value >> 6
