from agc import PowerLoop
from fixed import saturate

MANTISSA = [4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512]
DGAIN_TOP = 4095


class DigitalGain:
    def __init__(self, initial, loop_word, loop_on):
        self.value = initial * 64
        self.loop = PowerLoop(loop_word) if loop_on else None
        self.pending = []
        self.saturated = False

    def apply(self, sample):
        # a window's step takes effect from the second output after the window's last one
        if self.pending:
            self.pending = [[wait - 1, step] for wait, step in self.pending]
            while self.pending and self.pending[0][0] == 0:
                _, step = self.pending.pop(0)
                self.value = min(max(self.value + step, 0), DGAIN_TOP)

        code = self.value >> 6
        factor = MANTISSA[code % 8] << (code // 8)
        out = []
        for value in sample:
            scaled = (value * factor + (1 << 13)) >> 14
            clipped = saturate(scaled, 16)
            self.saturated |= clipped != scaled
            out.append(clipped)

        if self.loop is not None:
            step = self.loop.add(out[0] * out[0] + out[1] * out[1])
            if step is not None:
                self.pending.append([2, step])
        return tuple(out)
