import heapq

from agc import PowerLoop, VgaAccumulator
from cic import Cic
from dgain import DigitalGain
from fixed import signed
from fir import FirEngine
from iq import IqCorrector
from nco import Mixer
from notch import SECTIONS, NotchBank
from registers import (AGC_CTRL, AGC_DGAIN, AGC_FAST, AGC_SLOW, IQ_CFG, IQ_INIT, NCO_FREQ, NOTCH_CFG,
                       ctrl_fields)

FAST_LANDING = 6
SLOW_PIPELINE = 4
OUTPUT_PIPELINE = 16
RESTART_FIELDS = ("iq_track", "notch_on", "notch_track", "fast_agc", "slow_agc", "dgain_loop")


class Run:
    def __init__(self, registers, fields, start):
        values = registers.values
        self.start = start
        self.fields = fields

        self.mixer = Mixer(values[NCO_FREQ])
        self.cic = Cic()

        init = values[IQ_INIT]
        config = values[IQ_CFG]
        self.iq = IqCorrector(signed(init, 16), signed(init >> 16, 16), config & 7, config >> 4 & 15,
                              fields["iq_track"])

        self.bank = NotchBank(plan_words(registers, fields["plan"]), fields["notch_on"], fields["notch_track"],
                              values[NOTCH_CFG] & 15)
        self.post_cic = 0

        stages = registers.stages(fields["profile"])
        self.engine = FirEngine(stages, registers.banks, fields["profile"])
        self.last_period = 8
        for decimation, _, _ in stages:
            self.last_period *= decimation

        self.dgain = DigitalGain(registers.profile_gain[fields["profile"]], values[AGC_DGAIN],
                                 fields["dgain_loop"])
        self.fast = PowerLoop(values[AGC_FAST]) if fields["fast_agc"] else None
        self.slow = PowerLoop(values[AGC_SLOW]) if fields["slow_agc"] else None


def plan_words(registers, plan):
    return registers.spur[SECTIONS * plan:SECTIONS * (plan + 1)]


class Chain:
    """Sample-by-sample model of the whole block; time counts samples from the first start."""

    def __init__(self, registers, output_pipeline=OUTPUT_PIPELINE):
        self.registers = registers
        self.output_pipeline = output_pipeline
        self.ctrl = 0
        self.run = None
        self.time = 0
        self.vga = VgaAccumulator(64)
        self.landing = []
        self.sequence = 0
        self.outputs = []
        self.vga_updates = []
        self.saturation = {"out_sat": False, "fir_sat": False, "notch_sat": False}

    def control(self, value):
        """Apply a CTRL value with the current sample as the first sample under it."""
        if self.registers.refuses_ctrl(value):
            raise ValueError("CTRL value 0x%08X selects an invalid profile" % value)
        old = ctrl_fields(self.ctrl)
        new = ctrl_fields(value)
        self.ctrl = value

        if new["enable"] and (not old["enable"] or new["profile"] != old["profile"]):
            self.collect()
            self.landing = []
            self.vga = VgaAccumulator(self.registers.values[AGC_CTRL] & 0x7F)
            # the new bank seeds from the new plan, so seedings still pending are dropped
            self.run = Run(self.registers, new, self.time)
            return

        if not new["enable"]:
            self.collect()
            self.landing = []
            self.run = None
            return

        # the bits below take effect at an unspecified sample unless the data path restarts
        if any(new[name] != old[name] for name in RESTART_FIELDS):
            raise ValueError("loop and notch enables change only at a restart")
        if new["plan"] != old["plan"]:
            round_index = (self.time - self.run.start) // 8 + 3
            self.run.bank.replan(plan_words(self.registers, new["plan"]), round_index)

    def schedule(self, time, loop, step):
        # on the same cycle the order bit decides which loop steps first
        fast_first = not self.registers.values[AGC_CTRL] >> 8 & 1
        rank = 0 if (loop == "fast") == fast_first else 1
        heapq.heappush(self.landing, (time, rank, self.sequence, loop, step))
        self.sequence += 1

    def land(self, until):
        while self.landing and self.landing[0][0] <= until:
            time, _, _, loop, step = heapq.heappop(self.landing)
            self.vga.apply(step)
            if loop == "fast":
                self.vga_updates.append((time - FAST_LANDING, self.vga.code))

    def step(self, sample):
        """Process one ADC sample at the current time and advance the time."""
        self.land(self.time)
        run = self.run
        if run is None:
            self.time += 1
            return

        index = self.time - run.start
        if run.fast is not None:
            step = run.fast.add(sample * sample)
            if step is not None:
                self.schedule(self.time + FAST_LANDING, "fast", step)

        formed = run.cic.push(*run.mixer.mix(index, sample))
        if formed is not None:
            corrected = run.iq.process(*formed)
            self.notch_round(run, (corrected, self.time))
        self.time += 1

    def notch_round(self, run, entry):
        filtered = run.bank.process(entry)
        if filtered is None:
            return
        for (sample, newest) in run.engine.push(filtered):
            self.emit(run, sample, newest)

    def emit(self, run, sample, newest):
        if run.slow is not None:
            step = run.slow.add(sample[0] * sample[0] + sample[1] * sample[1])
            if step is not None:
                leave = newest + run.last_period + self.output_pipeline
                self.schedule(max(leave + SLOW_PIPELINE, self.time), "slow", step)
        out = run.dgain.apply(sample)
        self.outputs.append((out[0], out[1], newest))

    def drain(self):
        """Flush the notch wavefront so that every output of the samples seen so far is formed."""
        if self.run is not None:
            for _ in range(SECTIONS - 1):
                self.notch_round(self.run, None)
            self.collect()
        self.land(float("inf"))

    def collect(self):
        if self.run is None:
            return
        self.saturation["out_sat"] |= self.run.dgain.saturated
        self.saturation["fir_sat"] |= self.run.engine.saturated
        self.saturation["notch_sat"] |= self.run.bank.saturated

    def state(self):
        run = self.run
        result = {"vga": self.vga.value, "vga_rail": self.vga.railed}
        result.update(self.saturation)
        if run is not None:
            result["iq_gain"] = run.iq.gain
            result["iq_phase"] = run.iq.phase
            result["notch_frequencies"] = run.bank.frequencies()
            result["dgain"] = run.dgain.value
        return result


def simulate(registers, events, samples, output_pipeline=OUTPUT_PIPELINE):
    """Run a case: events are (relative index, CTRL value) pairs, the first one at index 0."""
    chain = Chain(registers, output_pipeline)
    pending = sorted(events)
    for sample in samples:
        while pending and pending[0][0] == chain.time:
            chain.control(pending.pop(0)[1])
        chain.step(sample)
    chain.drain()
    return chain
