from fixed import saturate


class IqCorrector:
    def __init__(self, gain, phase, window, step, track):
        self.gain = gain
        self.phase = phase
        self.order = 5 + window
        self.step = step
        self.track = track
        self.count = 0
        self.sum_ii = 0
        self.sum_qq = 0
        self.sum_iq = 0
        self.pending = None

    def process(self, in_phase, quadrature):
        # a window's update takes effect two samples into the next window
        if self.pending is not None and self.count % (1 << self.order) == 2:
            self.gain, self.phase = self.pending
            self.pending = None

        corrected = saturate((self.gain * quadrature + self.phase * in_phase + (1 << 13)) >> 14, 16)

        self.sum_ii += in_phase * in_phase
        self.sum_qq += corrected * corrected
        self.sum_iq += in_phase * corrected
        self.count += 1

        if self.count % (1 << self.order) == 0:
            if self.track:
                gain = saturate(self.gain + ((self.sum_ii - self.sum_qq) >> (self.order + 17 + self.step)), 16)
                phase = saturate(self.phase - (self.sum_iq >> (self.order + 16 + self.step)), 16)
                self.pending = (gain, phase)
            self.sum_ii = 0
            self.sum_qq = 0
            self.sum_iq = 0

        return in_phase, corrected
