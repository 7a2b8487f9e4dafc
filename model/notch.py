from fixed import saturate
from nco import cosine, sine

SECTIONS = 8


def decode_seed(word):
    return word >> 31 & 1, word >> 16 & 15, word & 0xFFFF


class Notch:
    def __init__(self, word):
        self.seed(word)

    def seed(self, word):
        self.valid, self.shift, self.omega = decode_seed(word)
        self.x1 = (0, 0)
        self.y1 = (0, 0)

    def process(self, sample, track, step):
        c = cosine(self.omega >> 6)
        s = sine(self.omega >> 6)

        ry_r = self.y1[0] - (self.y1[0] >> self.shift)
        ry_i = self.y1[1] - (self.y1[1] >> self.shift)
        d_r = self.x1[0] - ry_r
        d_i = self.x1[1] - ry_i
        v_r = (c * d_r - s * d_i + (1 << 12)) >> 13
        v_i = (c * d_i + s * d_r + (1 << 12)) >> 13
        y_r = sample[0] - v_r
        y_i = sample[1] - v_i

        out = (saturate(y_r, 16), saturate(y_i, 16))
        state = (saturate(y_r, 17), saturate(y_i, 17))
        clipped = out != (y_r, y_i)
        self.x1 = sample
        self.y1 = state

        if track:
            error = state[0] * v_i - state[1] * v_r
            self.omega = (self.omega - (error >> (16 + step))) & 0xFFFF
        return out, clipped


class NotchBank:
    """Runs the wavefront: in round r notch k processes post-CIC sample r - k."""

    def __init__(self, words, on, track, step):
        self.notches = [Notch(word) for word in words]
        self.on = on
        self.track = track
        self.step = step
        self.round = 0
        self.stage = [None] * SECTIONS
        self.reseeds = []
        self.saturated = False

    def replan(self, words, round_index):
        self.reseeds.append((round_index, words))

    def process(self, entry):
        """Run one round with entry as notch 0's input; return notch 7's output or None."""
        # of two changes naming this round, the later plan seeds
        due = [words for round_index, words in self.reseeds if round_index == self.round]
        if due:
            for notch, word in zip(self.notches, due[-1]):
                notch.seed(word)
            self.reseeds = [pending for pending in self.reseeds if pending[0] != self.round]

        inputs = [entry] + self.stage[:-1]
        outputs = []
        for notch, item in zip(self.notches, inputs):
            if item is not None and self.on and notch.valid:
                sample, tag = item
                sample, clipped = notch.process(sample, self.track, self.step)
                self.saturated |= clipped
                item = (sample, tag)
            outputs.append(item)
        self.stage = outputs
        self.round += 1
        return outputs[-1]

    def frequencies(self):
        return [notch.omega for notch in self.notches]
