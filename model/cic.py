RATE = 8
STAGES = 5


def impulse_response():
    response = [1]
    for _ in range(STAGES):
        widened = [0] * (len(response) + RATE - 1)
        for position, value in enumerate(response):
            for offset in range(RATE):
                widened[position + offset] += value
        response = widened
    return response


IMPULSE = impulse_response()


class Cic:
    def __init__(self):
        self.history_i = [0] * len(IMPULSE)
        self.history_q = [0] * len(IMPULSE)
        self.count = 0

    def push(self, in_phase, quadrature):
        self.history_i = self.history_i[1:] + [in_phase]
        self.history_q = self.history_q[1:] + [quadrature]
        self.count += 1
        if self.count % RATE:
            return None

        # history[-1 - j] is u[8k + 7 - j]
        acc_i = 0
        acc_q = 0
        for j, weight in enumerate(IMPULSE):
            acc_i += weight * self.history_i[-1 - j]
            acc_q += weight * self.history_q[-1 - j]
        return (acc_i + (1 << 14)) >> 15, (acc_q + (1 << 14)) >> 15
