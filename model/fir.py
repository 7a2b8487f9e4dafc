from fixed import saturate, signed

STAGES = 3
BANK_WORDS = 512
PROFILE_WORDS = 128


def decode_stage(word):
    return word & 15, word >> 4 & 255, word >> 16 & 31


def profile_valid(stages):
    period = 8
    for decimation, length, _ in stages:
        due = 2 * decimation * period
        if not 1 <= decimation <= 8 or length < 1 or length + decimation > min(due, 128):
            return False
        period *= decimation
    return True


def coefficient_words(taps, decimation):
    length = len(taps)
    words = []
    for w in range(length + decimation):
        low = taps[length - 1 - w] if w < length else 0
        high = taps[length - 1 - w + decimation] if w >= decimation else 0
        words.append((high & 0xFFFF) << 16 | (low & 0xFFFF))
    return words


def first_pair(decimation, length):
    return max(0, -((decimation - length) // (2 * decimation)))


class FirStage:
    def __init__(self, decimation, length, shift, words):
        self.decimation = decimation
        self.length = length
        self.shift = shift
        self.low = [signed(word, 16) for word in words[:length + decimation]]
        self.high = [signed(word >> 16, 16) for word in words[:length + decimation]]
        self.history = []
        self.pair = first_pair(decimation, length)
        self.saturated = False

    def scale(self, acc):
        if self.shift:
            acc = (acc + (1 << (self.shift - 1))) >> self.shift
        value = saturate(acc, 16)
        self.saturated |= value != acc
        return value

    def push(self, entry):
        """Take one input (sample, tag) and return the outputs it completes, oldest first."""
        self.history.append(entry)
        span = self.length + self.decimation
        end = 2 * self.decimation * (self.pair + 1)
        if len(self.history) < end:
            return []

        window = self.history[end - span:end]
        results = []
        for coefficients in (self.low, self.high):
            acc_i = 0
            acc_q = 0
            for weight, ((sample_i, sample_q), _) in zip(coefficients, window):
                acc_i += weight * sample_i
                acc_q += weight * sample_q
            results.append((self.scale(acc_i), self.scale(acc_q)))

        # lane a's newest sample is D inputs before the window's end
        tag_a = self.history[end - 1 - self.decimation][1]
        tag_b = self.history[end - 1][1]
        self.pair += 1
        return [(results[0], tag_a), (results[1], tag_b)]


class FirEngine:
    def __init__(self, stages, banks, profile):
        base = PROFILE_WORDS * profile
        self.stages = []
        for (decimation, length, shift), bank in zip(stages, banks):
            self.stages.append(FirStage(decimation, length, shift, bank[base:base + PROFILE_WORDS]))

    def push(self, entry):
        entries = [entry]
        for stage in self.stages:
            produced = []
            for item in entries:
                produced.extend(stage.push(item))
            entries = produced
        return entries

    @property
    def saturated(self):
        return any(stage.saturated for stage in self.stages)
