#!/usr/bin/env python3
import argparse
import math
import os
import sys
import time
from collections import defaultdict
from dataclasses import dataclass

import numpy as np

import edch_stim as stim
from edch_common import (CHIP0_POSITION, CODE_SET_BITS, CODE_SET_CHANNELS, CONFIG_RESET,
                         CONTROL_SF, DTX_THRESHOLD_RESET, LAST_CHIP_POSITION, PILOT, PILOTS_PER_SLOT, SLOT_CHIPS, YSTATE,
                         REG_CONFIG, REG_DTX_THRESHOLD, REG_ETFCI, REG_FINGER, REG_RING_STATUS,
                         REG_SCRATCH, REG_STATUS, REG_XSTATE, SUBFRAMES, TTI_CHIPS, TTI_NUMBERS,
                         TTI_SAMPLES, WINDOW_SAMPLES, WRITTEN_POSITIONS, config_fields, config_word,
                         copies, entry_fields, entry_np, entry_word, finger_word, rs, scrambling_code, to_signed,
                         xstate_for_code)
from edch_rx import (CONFIG_MARGIN_CYCLES, DECISION_CYCLES, FRAME_CYCLES, NUM_FINGERS, RESET_EXIT_EDGES,
                     Model, ModelError, RingTiming, decode_edpcch)
from edch_tx import (Gains, Path, Segment, Transmitter, TtiSignal, coded_packet, collect_bits,
                     quantize, receive)

CASES_FOLDER = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
SETUP_SAMPLE = 19
FLUSH_SAMPLES = 2 * 64
ALL_ONES = 0xFFFFFFFF
DTX_THRESHOLD_ALWAYS = 0x1FFF      # above any E-DPCCH metric, so every TTI is DTX

# A table read aimed at a decision can land its request in the six cycles from the lookup request
# on, in which the back end holds ring accesses off. Both figures are latencies of the RTL, read
# off its simulation: from the sample that carries a TTI's last chip to the lookup request (two
# cycles more for each written position), and from queueing a frame to its table request
# (up to three cycles more, by the ring clock's phase). A change of either moves the reads off the
# lock, where they are still plain reads, so each case spreads its aims over some 40 cycles.
LOOKUP_AFTER_LAST_CHIP = 629
TABLE_REQUEST_CYCLES = 37
RESET_IN_PASS_CYCLES = 6000


class CaseError(Exception):
    pass


# SCENARIO
@dataclass
class Packet:
    etfci: int
    triplets: np.ndarray


@dataclass
class TtiPlan:
    number: int
    marker: bool = True
    edch: bool = False
    etfci: int = 0
    rsn: int = 0
    happy: int = 0
    packet: str | None = None
    chips: int = TTI_CHIPS
    half_chips: int | None = None    # samples before the next start marker, where that is odd
    mark: bool = False
    expect: str = "delivered"        # delivered, dtx, dropped, none
    combine: bool | None = None
    written: bool | None = None      # whether the TTI finds a symbol bank at its chip 0
    first_sample: int = 0


@dataclass
class Action:
    tti: int
    position: int
    kind: str
    payload: tuple = ()


@dataclass
class Registers:
    sym_shift: int = 6
    ec_shift: int = 4
    est_shift: int = 8
    dtx_threshold: int = 400


class Case:
    def __init__(self, name, seed, minimum_spacing=False, release="1.0", varied_spacing=False):
        self.name = name
        self.seed = seed
        self.minimum_spacing = minimum_spacing
        self.varied_spacing = varied_spacing
        self.release = release
        setup_rng = np.random.default_rng([seed, 0])
        self.code_number = int(setup_rng.integers(0, 1 << 24))
        self.xstates = tuple(xstate_for_code(self.code_number, sf) for sf in range(SUBFRAMES))
        self.phase_rng = np.random.default_rng([seed, 1])
        self.gains = Gains()
        self.paths = []
        self.signal_rms = 20.0           # None: path and channel gains are amplitudes in LSB
        self.noise = 5.0
        self.fingers = []
        self.code_set_max = 3
        self.entries = {}
        self.packets = {}
        self.ttis = []
        self.actions = []
        self.extra_setup = []
        self.final_reads = [REG_STATUS]
        self.ready_mode = stim.READY_HIGH
        self.expected_drops = []
        self.false_detection = False
        self.false_entry = None
        self.tail = None
        self.registers = Registers()
        self.fixed_est_shift = None
        self.pilot_target = None         # real part given to every pilot sum
        self.tuned = True                # False: the registers keep the values set in the case
        self.exact_bits = False          # every transmitted soft bit must have the sent sign
        self.tti_metrics = {}            # E-DPCCH metric of each TTI, by its index in ttis
        self.description = ""

    # SCENARIO BUILDING
    def add_paths(self, antenna, delays, powers):
        for delay, power in zip(delays, powers):
            phase = self.phase_rng.uniform(0, 2 * math.pi)
            self.paths.append(Path(antenna, delay, math.sqrt(power) * complex(math.cos(phase), math.sin(phase))))

    def add_packet(self, name, etfci):
        nt = entry_fields(self.entries[etfci])[1]
        rng = np.random.default_rng([self.seed, 2, len(self.packets)])
        self.packets[name] = Packet(etfci, coded_packet(rng, nt))

    def tti(self, number, **options):
        plan = TtiPlan(number, **options)
        if plan.half_chips is not None:
            plan.chips = (plan.half_chips + 1) // 2
        self.ttis.append(plan)
        return len(self.ttis) - 1

    def model(self, words, **options):
        return Model(words, release=self.release, **options)

    def at(self, tti, position, kind, *payload):
        self.actions.append(Action(tti, position, kind, payload))

    def setup_ops(self):
        ops = []
        ops.append((REG_CONFIG, config_word(self.code_set_max, self.registers.sym_shift,
                                            self.registers.ec_shift, self.registers.est_shift), False))
        ops.append((REG_DTX_THRESHOLD, self.registers.dtx_threshold, False))
        ops += [(REG_XSTATE + sf, self.xstates[sf], False) for sf in range(SUBFRAMES)]
        ops += [(REG_ETFCI + etfci, word, False) for etfci, word in sorted(self.entries.items())]
        if self.false_detection:
            # the entry is known only after a first model run; the frame keeps its place
            ops.append((REG_ETFCI + (self.false_entry or 0), ALL_ONES, False))
        ops += [(REG_FINGER + f, finger_word(1, antenna, delay), False) for f, (antenna, delay) in enumerate(self.fingers)]
        ops += self.extra_setup
        return ops

    def reprogram_ops(self):
        ops = [op for op in self.setup_ops() if not REG_ETFCI <= op[0] < REG_ETFCI + 128]
        fingers = [op for op in ops if REG_FINGER <= op[0] < REG_FINGER + 16]
        others = [op for op in ops if op not in fingers]
        return others + fingers

    # LAYOUT
    def gap(self, index):
        if self.minimum_spacing:
            return 10
        if self.varied_spacing:
            return 10 + index % 3
        return 11 + ((index + 1) * 7 // 100 - index * 7 // 100)

    def layout(self):
        frames = len(self.setup_ops()) + 1
        preroll = SETUP_SAMPLE + math.ceil((frames + 1) * FRAME_CYCLES / 10) + \
            math.ceil(CONFIG_MARGIN_CYCLES / 10) + WINDOW_SAMPLES + 40
        self.preroll = preroll + preroll % 2
        position = self.preroll
        for plan in self.ttis:
            plan.first_sample = position
            position += 2 * plan.chips if plan.half_chips is None else plan.half_chips
        if self.tail is None:
            self.tail = self.default_tail()
        self.total = position + self.tail + self.tail % 2

    def default_tail(self):
        # The testbench waits for every expected output after END, so the tail only has to carry
        # the last chips through the window and keep the final reads clear of the last decision.
        cycles = DECISION_CYCLES + (len(self.final_reads) + 2) * FRAME_CYCLES
        return FLUSH_SAMPLES + math.ceil(cycles / 10) + 40

    # TRANSMITTER AND CHANNEL
    def signal(self, plan):
        if not plan.edch:
            return TtiSignal(plan.number)
        packet = self.packets[plan.packet]
        entry = self.entries[packet.etfci]
        return TtiSignal(plan.number, True, plan.etfci, plan.rsn, plan.happy, entry_fields(entry)[0],
                         collect_bits(packet.triplets, entry_np(entry)))

    def scale_paths(self):
        if self.signal_rms is None:
            return
        data_plans = [plan for plan in self.ttis if plan.edch]
        power = self.gains.dpcch ** 2
        if data_plans:
            code_set = entry_fields(self.entries[self.packets[data_plans[0].packet].etfci])[0]
            power += self.gains.edpcch ** 2
            for position, sf in CODE_SET_CHANNELS[code_set]:
                power += (self.gains.sf2 if sf == 2 else self.gains.sf4) ** 2
        for antenna in (0, 1):
            paths = [path for path in self.paths if path.antenna == antenna]
            total = sum(abs(path.gain) ** 2 for path in paths)
            for path in paths:
                path.gain *= self.signal_rms / math.sqrt(total * power)

    def samples(self):
        first = self.ttis[0]
        lead_in = self.preroll // 2 + 64
        segments = [Segment(TtiSignal((first.number - 1) % TTI_NUMBERS), TTI_CHIPS - lead_in, lead_in)]
        segments += [Segment(self.signal(plan), 0, plan.chips) for plan in self.ttis]
        last = self.ttis[-1]
        segments.append(Segment(TtiSignal((last.number + 1) % TTI_NUMBERS), 0, min(self.tail // 2 + 64, TTI_CHIPS)))
        if self.tail // 2 + 64 > TTI_CHIPS:
            raise CaseError("tail longer than one TTI")
        transmitter = Transmitter(self.xstates, self.gains)
        chips = transmitter.chip_stream(segments, np.random.default_rng([self.seed, 3]))

        # A TTI cut after an odd number of half-chips is sent to its next whole chip, and the
        # sample in excess is taken out, so that the next TTI starts on its start marker.
        excess = []
        sent = self.preroll
        for plan in self.ttis:
            if plan.half_chips is not None and plan.half_chips % 2:
                excess.append(sent + plan.half_chips)
            sent += 2 * plan.chips
        received = receive(chips, -64, self.paths, self.noise, self.total + len(excess),
                           np.random.default_rng([self.seed, 4]))
        if excess:
            received = np.delete(received, excess, axis=1)
        words, clipped = quantize(received)
        self.clipped = clipped
        return words

    # STIMULUS
    def build(self, samples):
        gaps = [self.gap(index) for index in range(self.total)]
        cycles = np.cumsum(gaps)
        after = defaultdict(list)
        before = [stim.ready_word(self.ready_mode)]
        starts = {plan.first_sample: plan for plan in self.ttis if plan.marker}

        for address, data, read in self.setup_ops() + [(REG_CONFIG, 0, True)]:
            after[SETUP_SAMPLE].append(("ring", address, data, read, 0))

        for action in self.actions:
            plan = self.ttis[action.tti]
            anchor = plan.first_sample + action.position
            if action.kind == "core_reset":
                # the target sample lands on the first accepted edge after the release
                target = self.ttis[action.payload[0]].first_sample
                length = int(cycles[target] - cycles[anchor]) - RESET_EXIT_EDGES - 1
                if length < 3:
                    raise CaseError("core reset release too close")
                after[anchor].append(("word", stim.core_reset_word(length)))
            elif action.kind == "core_reset_in_pass":
                # asserted this many cycles after the sample that carries the TTI's last chip
                offset, length = action.payload
                last_chip = plan.first_sample + TTI_SAMPLES + LAST_CHIP_POSITION
                sample = int(np.searchsorted(cycles, cycles[last_chip] + offset, side="right")) - 1
                after[sample].append(("word", stim.core_reset_word(length)))
            elif action.kind == "ring_reset":
                after[anchor].append(("word", stim.ring_reset_word(action.payload[0])))
            elif action.kind == "ready":
                after[anchor].append(("word", stim.ready_word(*action.payload)))
            elif action.kind == "ring":
                for address, data, read in action.payload:
                    after[anchor].append(("ring", address, data, read, 0))
            elif action.kind == "aim":
                address, offset = action.payload
                last_chip = plan.first_sample + TTI_SAMPLES + LAST_CHIP_POSITION
                lookup = int(cycles[last_chip]) + LOOKUP_AFTER_LAST_CHIP + offset \
                    + 2 * len(WRITTEN_POSITIONS[self.code_set_max])
                queued = lookup - TABLE_REQUEST_CYCLES
                sample = int(np.searchsorted(cycles, queued, side="right")) - 1
                after[sample].append(("ring", address, 0, True, queued - int(cycles[sample])))
            elif action.kind == "threshold":
                value = self.threshold_value(action)
                after[anchor].append(("ring", REG_DTX_THRESHOLD, value, False, 0))
            elif action.kind == "reprogram":
                for address, data, read in self.reprogram_ops():
                    after[anchor].append(("ring", address, data, read, 0))
            else:
                raise CaseError(f"unknown action {action.kind}")

        final_anchor = self.total - 1 - math.ceil((len(self.final_reads) + 1) * FRAME_CYCLES / 10)
        for address in self.final_reads:
            after[final_anchor].append(("ring", address, 0, True, 0))

        words = list(before)
        ring_index = []
        for index in range(self.total):
            plan = starts.get(index)
            words.append(stim.sample_word(int(samples[index]), gaps[index], plan is not None,
                                          plan.number if plan else 0))
            for item in after.get(index, []):
                if item[0] == "ring":
                    _, address, data, read, hold = item
                    ring_index.append(len(words))
                    words.append(stim.ring_word(address, data, read, hold=hold))
                else:
                    words.append(item[1])
        words.append(stim.end_word())
        self.cycles = cycles
        return words, ring_index

    def threshold_value(self, action):
        setting = action.payload[0]
        if setting == "always":
            return DTX_THRESHOLD_ALWAYS
        if setting == "metric":
            # before the metrics are known the frame keeps its place with the tuned value
            if action.tti not in self.tti_metrics:
                return self.registers.dtx_threshold
            return self.tti_metrics[action.tti] + action.payload[1]
        return self.registers.dtx_threshold

    def raised_thresholds(self):
        """TTIs decided under a DTX_THRESHOLD above their own metric."""
        return {action.tti for action in self.actions
                if action.kind == "threshold" and action.payload[0] == "metric" and action.payload[1] > 0}

    def measure_metrics(self, samples):
        front = self.model(self.build(samples)[0]).front()
        for tti in front.ttis:
            plan = self.plan_for(tti)
            if tti.processed and tti.complete and plan is not None:
                self.tti_metrics[self.ttis.index(plan)] = decode_edpcch(tti.ec, 0)["metric"]

    def add_marks(self, words, result):
        delivered = [tti for tti in result.ttis if tti.delivered]
        marks = {}
        for order, tti in enumerate(delivered):
            plan = self.plan_for(tti)
            if plan is not None and plan.mark:
                marks[tti.first_sample + TTI_SAMPLES - 1] = order
        output = []
        sample = -1
        for word in words:
            output.append(word)
            if word >> 60 == stim.OP_SAMPLE:
                sample += 1
                if sample in marks:
                    output.append(stim.mark_word(marks[sample]))
        return output

    def plan_for(self, tti):
        for plan in self.ttis:
            if plan.first_sample == tti.first_sample:
                return plan
        return None

    # REGISTER TUNING
    def tune(self, samples):
        """Pick shifts so that estimates, symbols and ec use their range with little saturation."""
        self.registers = Registers()
        words, _ = self.build(samples)
        front = self.model(words).front()
        pilots = [abs(value) for tti in front.ttis if tti.processed for pair in tti.pilot_sums for value in pair]
        if not pilots:
            return
        est_shift = 0
        while max(pilots) / 2 ** est_shift > 100:
            est_shift += 1
        self.registers.est_shift = est_shift if self.fixed_est_shift is None else self.fixed_est_shift

        words, _ = self.build(samples)
        front = self.model(words).front()
        symbols, control = [], []
        for tti in front.ttis:
            plan = self.plan_for(tti)
            if not tti.processed or tti.combined is None or plan is None or not plan.edch:
                continue
            positions = WRITTEN_POSITIONS[self.code_set_max]
            symbols.append(np.abs(tti.combined[list(positions)]).ravel())
            control.append(np.abs(tti.combined_control))
        if symbols:
            level = np.percentile(np.concatenate(symbols), 99.5)
            sym_shift = 0
            while level / 2 ** sym_shift > 28:
                sym_shift += 1
            self.registers.sym_shift = min(sym_shift, 15)
            peak = max(value.max() for value in control)
            ec_shift = 0
            while peak / 2 ** ec_shift > 100:
                ec_shift += 1
            self.registers.ec_shift = min(ec_shift, 15)

        data_metrics, dtx_metrics = [], []
        for tti in front.ttis:
            plan = self.plan_for(tti)
            if not tti.processed or tti.combined_control is None or plan is None:
                continue
            ec = rs(tti.combined_control, self.registers.ec_shift, 8)
            metric = decode_edpcch(ec, 0)["metric"]
            (data_metrics if plan.edch else dtx_metrics).append(metric)
            if self.false_detection and not plan.edch:
                self.false_entry = decode_edpcch(ec, 0)["etfci"]
        self.metrics = (data_metrics, dtx_metrics)
        if self.false_detection:
            if self.false_entry in self.entries:
                raise CaseError(f"false detection lands on entry {self.false_entry}, which the case uses")
            self.registers.dtx_threshold = max(1, min(dtx_metrics) // 2)
        elif dtx_metrics and data_metrics:
            if min(data_metrics) < 2 * max(dtx_metrics):
                raise CaseError(f"DTX and data metrics too close: {dtx_metrics} {data_metrics}")
            self.registers.dtx_threshold = int(math.sqrt(max(dtx_metrics) * min(data_metrics)))
        elif data_metrics:
            self.registers.dtx_threshold = max(1, min(data_metrics) // 4)
        else:
            self.registers.dtx_threshold = 4000

    def aim_pilots(self):
        """Noise-free samples whose pilot sums all have the real part pilot_target.

        The signal is scaled close to the target, and then single Q samples move the real part
        of each sum by one each. A finger must own its samples for that, so no two fingers may
        share an antenna and the parity of their delays."""
        if len({(antenna, delay % 2) for antenna, delay in self.fingers}) != len(self.fingers):
            raise CaseError(f"{self.name}: two fingers share samples, so their pilot sums cannot be set apart")
        self.scale_paths()
        for path in self.paths:
            path.gain *= self.pilot_target / (2 * PILOTS_PER_SLOT * CONTROL_SF * self.gains.dpcch * abs(path.gain))
        samples = self.samples().astype(np.int64)

        front = self.model(self.build(samples.astype(np.uint64))[0]).front()
        for tti in front.ttis:
            if not tti.complete or not tti.processed:
                continue
            code_a, _ = scrambling_code(tti.xstate, YSTATE[tti.subframe])
            sums = iter(tti.pilot_sums)
            for f in range(NUM_FINGERS):
                for slot in range(3):
                    finger = tti.slots[slot][f]
                    if not finger.enabled:
                        continue
                    error = self.pilot_target - next(sums)[0]
                    pattern = PILOT[3 * tti.subframe + slot]
                    shift = 8 + 16 * finger.antenna
                    for chip in range(slot * SLOT_CHIPS, slot * SLOT_CHIPS + PILOTS_PER_SLOT * CONTROL_SF):
                        if error == 0:
                            break
                        k = (chip - slot * SLOT_CHIPS) // CONTROL_SF
                        step = (1 - 2 * ((pattern >> k) & 1)) * int(code_a[chip]) * int(np.sign(error))
                        index = tti.first_sample + 2 * chip + finger.delay
                        q = to_signed(int(samples[index]) >> shift, 8) + step
                        if abs(q) > 127:
                            continue
                        samples[index] = (samples[index] & ~(0xFF << shift)) | ((q & 0xFF) << shift)
                        error -= int(np.sign(error))
                    if error != 0:
                        raise CaseError(f"{self.name}: pilot sum of finger {f} in slot {slot} stays {error} off")

        samples = samples.astype(np.uint64)
        front = self.model(self.build(samples)[0]).front()
        sums = {pair[0] for tti in front.ttis if tti.complete and tti.processed for pair in tti.pilot_sums}
        if sums != {self.pilot_target}:
            raise CaseError(f"{self.name}: pilot sums {sorted(sums)} after aiming at {self.pilot_target}")
        return samples

    # GENERATION
    def generate(self, folder=None, verbose=True):
        self.layout()
        if self.pilot_target is None:
            self.scale_paths()
            samples = self.samples()
        else:
            samples = self.aim_pilots()
        if self.tuned:
            self.tune(samples)
        if any(action.kind == "threshold" and action.payload[0] == "metric" for action in self.actions):
            self.measure_metrics(samples)
        words, ring_index = self.build(samples)

        result = self.model(words, expected_drops=self.expected_drops).run()
        for op, index in zip(result.ops, ring_index):
            hold = op.event.fields["hold"]
            if op.read:
                words[index] = stim.ring_word(op.address, op.expected, True, op.refused, hold)
            elif op.refused:
                words[index] = stim.ring_word(op.address, op.data, False, True, hold)
        words = self.add_marks(words, result)
        self.check(result)

        again = self.model(words, expected_drops=self.expected_drops).run()
        if again.reports != result.reports or again.triplets != result.triplets:
            raise CaseError("second model run differs")
        for op in again.ops:
            if op.read and not op.refused and op.expected != op.data:
                raise CaseError(f"ring read {op.index} value not settled")

        self.words = words
        self.result = result
        if folder is not None:
            stim.write_case(folder, words, result.reports, result.triplets)
        return result

    def check(self, result):
        seen = {tti.first_sample: tti for tti in result.ttis}
        self.bit_errors = [0, 0]
        raised = self.raised_thresholds()
        for index, plan in enumerate(self.ttis):
            tti = seen.get(plan.first_sample)
            outcome = "none"
            if tti is not None and tti.processed and (tti.complete or tti.truncated):
                if tti.decoded["dtx"]:
                    outcome = "dtx"
                elif tti.delivered:
                    outcome = "delivered"
                else:
                    outcome = "dropped"
            if outcome != plan.expect:
                raise CaseError(f"{self.name}: TTI {plan.number} at sample {plan.first_sample} "
                                f"is {outcome}, planned {plan.expect}")
            if plan.written is not None and tti is not None and tti.written != plan.written:
                raise CaseError(f"{self.name}: TTI {plan.number} written {tti.written}, planned {plan.written}")
            if outcome == "none" or tti.truncated:
                continue
            decoded = tti.decoded
            if plan.edch and ((decoded["dtx"] and index not in raised)
                              or (decoded["etfci"], decoded["rsn"], decoded["happy"]) != (plan.etfci, plan.rsn, plan.happy)):
                raise CaseError(f"{self.name}: TTI {plan.number} E-DPCCH decoded as {decoded}")
            if not plan.edch and not self.false_detection and not decoded["dtx"]:
                raise CaseError(f"{self.name}: DTX TTI {plan.number} detected as {decoded}")
            if plan.combine is not None and outcome == "delivered" and tti.combine != plan.combine:
                raise CaseError(f"{self.name}: TTI {plan.number} combine {tti.combine}, planned {plan.combine}")
            if outcome == "delivered":
                self.count_bit_errors(plan, tti, result)

    def count_bit_errors(self, plan, tti, result):
        start = 0
        for earlier in result.ttis:
            if earlier is tti:
                break
            start += earlier.triplets
        words = np.array(result.triplets[start:start + tti.triplets])
        soft = np.stack([(words >> shift) & 31 for shift in (10, 5, 0)], axis=1)
        soft = np.where(soft > 15, soft - 32, soft)
        bits = self.packets[plan.packet].triplets
        known = soft != 0
        self.bit_errors[0] += int(np.count_nonzero((soft < 0)[known] != bits[known].astype(bool)))
        self.bit_errors[1] += int(np.count_nonzero(known))
        if self.exact_bits:
            entry = self.entries[plan.etfci]
            present = copies(entry_fields(entry)[1], entry_np(entry)) > 0
            wrong = np.count_nonzero(np.where(bits == 1, soft >= 0, soft <= 0)[present])
            if wrong or soft[~present].any():
                raise CaseError(f"{self.name}: TTI {plan.number} has {wrong} soft bits without the sent sign, "
                                f"{np.count_nonzero(soft[~present])} punctured bits not 0")


class SweepCase:
    """A sweep of the testbench's own ring steps over a stream of noise samples without a start
    marker, so that no TTI is known and the sweep alone decides what is checked."""

    def __init__(self, name, seed, sweep, samples, description):
        self.name = name
        self.seed = seed
        self.sweep = sweep
        self.total = samples
        self.description = description
        self.registers = Registers()
        self.bit_errors = [0, 0]
        self.clipped = 0

    def generate(self, folder=None, verbose=True):
        rng = np.random.default_rng([self.seed, 5])
        noise = rng.integers(-24, 25, size=(self.total, 4)) & 0xFF
        data = noise[:, 0] | (noise[:, 1] << 8) | (noise[:, 2] << 16) | (noise[:, 3] << 24)
        gaps = [11 + ((index + 1) * 7 // 100 - index * 7 // 100) for index in range(self.total)]
        words = [stim.ready_word(stim.READY_HIGH), stim.sweep_word(self.sweep)]
        words += [stim.sample_word(int(value), gap) for value, gap in zip(data, gaps)]
        words.append(stim.end_word())
        self.cycles = np.cumsum(gaps)

        result = Model(words).run()
        if result.reports or result.triplets or any(tti.processed for tti in result.ttis):
            raise CaseError(f"{self.name}: the sample stream alone gives results")
        self.words = words
        self.result = result
        if folder is not None:
            stim.write_case(folder, words, result.reports, result.triplets)
        return result


class RingCase:
    """Register and table frames over noise samples without a start marker, checked against the
    model, for a ring clock slower than the core's bounds assume. A long core reset first refuses
    the frames sent during it, and the frames after it write and read back every kind of register."""

    def __init__(self, name, seed, ring_period_ns, description):
        self.name = name
        self.seed = seed
        self.ring_period_ns = ring_period_ns
        self.description = description
        self.registers = Registers()
        self.bit_errors = [0, 0]
        self.clipped = 0

    def frames(self, rng):
        entries = [int(entry) for entry in rng.choice(128, size=2, replace=False)]
        writes = [(REG_CONFIG, int(rng.integers(0, 1 << 16)), False),
                  (REG_DTX_THRESHOLD, int(rng.integers(0, 1 << 16)), False),
                  (REG_XSTATE, int(rng.integers(0, 1 << 32)), False),
                  (REG_XSTATE + SUBFRAMES - 1, int(rng.integers(0, 1 << 32)), False),
                  (REG_FINGER, int(rng.integers(0, 1 << 32)) & ~1, False),
                  (REG_FINGER + NUM_FINGERS - 1, int(rng.integers(0, 1 << 32)) & ~1, False),
                  (REG_SCRATCH, int(rng.integers(0, 1 << 32)), False)]
        writes += [(REG_ETFCI + entry, int(rng.integers(0, 1 << 32)), False) for entry in entries]
        reads = [(address, 0, True) for address, _, _ in writes]
        reads += [(REG_STATUS, 0, True), (REG_RING_STATUS, 0, True)]
        during = [(REG_CONFIG, 0x0123, False), (REG_STATUS, 0, True)]
        return during, writes + reads

    def generate(self, folder=None, verbose=True):
        rng = np.random.default_rng([self.seed, 6])
        during, later = self.frames(rng)
        timing = RingTiming(self.ring_period_ns)
        reset_sample = 20
        during_sample = reset_sample + math.ceil((timing.sync_cycles + 40) / 10)
        reset_cycles = (during_sample - reset_sample) * 12 + (len(during) + 1) * timing.frame_cycles
        later_sample = reset_sample + math.ceil((reset_cycles + timing.sync_cycles) / 10) + 20
        total = later_sample + 40

        noise = rng.integers(-24, 25, size=(total, 4)) & 0xFF
        data = noise[:, 0] | (noise[:, 1] << 8) | (noise[:, 2] << 16) | (noise[:, 3] << 24)
        gaps = [11 + ((index + 1) * 7 // 100 - index * 7 // 100) for index in range(total)]
        after = defaultdict(list)
        after[reset_sample].append(stim.core_reset_word(reset_cycles))
        after[during_sample] += [stim.ring_word(*frame) for frame in during]
        after[later_sample] += [stim.ring_word(*frame) for frame in later]
        words = [stim.ready_word(stim.READY_HIGH)]
        ring_index = []
        for index in range(total):
            words.append(stim.sample_word(int(data[index]), gaps[index]))
            for word in after.get(index, []):
                if word >> 60 == stim.OP_RING:
                    ring_index.append(len(words))
                words.append(word)
        words.append(stim.end_word())
        self.cycles = np.cumsum(gaps)
        self.total = total

        result = Model(words, ring_period_ns=self.ring_period_ns).run()
        for op, index in zip(result.ops, ring_index):
            if op.refused:
                words[index] = stim.ring_word(op.address, op.data, op.read, True)
            elif op.read:
                words[index] = stim.ring_word(op.address, op.expected, True)
        again = Model(words, ring_period_ns=self.ring_period_ns).run()
        refused = [op.index for op in again.ops if op.refused]
        if refused != list(range(len(during))):
            raise CaseError(f"{self.name}: frames {refused} refused, only the {len(during)} sent during the reset should be")
        for op in again.ops:
            if op.read and not op.refused and op.expected != op.data:
                raise CaseError(f"{self.name}: ring read {op.index} value not settled")
        if again.reports or again.triplets:
            raise CaseError(f"{self.name}: the sample stream alone gives results")
        self.words = words
        self.result = again
        if folder is not None:
            stim.write_case(folder, words, again.reports, again.triplets)
        return again


# CASES
def standard_setup(case, code_set_max, fingers, entries):
    case.code_set_max = code_set_max
    case.fingers = fingers
    case.entries.update(entries)


def case_sustained():
    case = Case("sustained", 101)
    case.description = "every finger assigned, 2xSF2+2xSF4 at the largest E-TFCI, RSN 0 to 3 combined"
    case.add_paths(0, (4, 23, 60, 101, 125), (1.0, 0.6, 0.35, 0.2, 0.15))
    case.add_paths(1, (9, 37, 77, 118, 2), (1.0, 0.5, 0.3, 0.25, 0.15))
    fingers = [(path.antenna, path.delay) for path in case.paths]
    standard_setup(case, 3, fingers, {127: entry_word(3, 5760, 5760)})
    case.gains = Gains(dpcch=1.0, edpcch=2.0, sf2=4.0, sf4=4.0)
    case.noise = 6.0
    case.add_packet("a", 127)
    for rsn, number in enumerate((0, 8, 16, 24)):
        case.tti(number, edch=True, etfci=127, rsn=rsn, happy=rsn % 2, packet="a", mark=True,
                 combine=rsn > 0)
    return case


def case_idle():
    case = Case("idle", 102)
    case.description = "no finger assigned, E-DCH in DTX, half a TTI"
    case.add_paths(0, (12,), (1.0,))
    case.add_paths(1, (40,), (1.0,))
    standard_setup(case, 3, [], {})
    case.tti(0, expect="none", chips=TTI_CHIPS // 2)
    case.tail = 200
    return case


def case_partial():
    case = Case("partial", 103)
    case.description = ("two fingers, one SF4 code, a table rewrite between retransmissions "
                        "turns RSN 1 into an overwrite")
    case.add_paths(0, (30,), (1.0,))
    case.add_paths(1, (33,), (1.0,))
    standard_setup(case, 0, [(0, 30), (1, 33)], {20: entry_word(0, 800, 480)})
    case.gains = Gains(dpcch=1.0, edpcch=1.5, sf2=0.0, sf4=4.0)
    case.add_packet("a", 20)
    case.tti(31, edch=True, etfci=20, rsn=0, happy=1, packet="a", combine=False)
    rewrite = case.tti(39, edch=True, etfci=20, rsn=1, happy=0, packet="a", combine=False)
    case.at(rewrite, 7000, "ring", (REG_ETFCI + 20, entry_word(0, 800, 480), False), (REG_STATUS, 0, True))
    return case


def case_cut_reset():
    case = Case("cut_reset", 112, minimum_spacing=True)
    case.description = ("a core reset in the middle of a pass, on HARQ and symbol-bank accesses, then a stored "
                        "TTI; a processed TTI cut short by a start marker is reported DTX under a DTX_THRESHOLD "
                        "above every metric and counts for its process, so RSN 2 two TTIs of the process after "
                        "RSN 0 combines; unprocessed TTIs cut short around it")
    case.add_paths(0, (30,), (1.0,))
    case.add_paths(1, (33,), (1.0,))
    fingers = [(0, 30), (1, 33)]
    standard_setup(case, 3, fingers, {127: entry_word(3, 5760, 5760)})
    case.gains = Gains(dpcch=1.0, edpcch=2.0, sf2=4.0, sf4=4.0)
    case.add_packet("p", 127)
    case.add_packet("a", 127)
    on = tuple((REG_FINGER + f, finger_word(1, antenna, delay), False) for f, (antenna, delay) in enumerate(fingers))
    off = tuple((REG_FINGER + f, 0, False) for f in range(len(fingers)))

    # The pass of the largest entry reads a symbol word about every cycle and a HARQ word every
    # 12 cycles, from some 650 cycles after the last chip for 11,520 cycles. The reset comes
    # after the decision's latest bound and kills the TTI that follows.
    passed = case.tti(1, edch=True, etfci=127, rsn=0, happy=1, packet="p", combine=False)
    case.at(passed, 0, "core_reset_in_pass", RESET_IN_PASS_CYCLES, 40)
    killed = case.tti(2, marker=False, chips=1200, expect="none")
    case.at(killed, 1000, "reprogram")

    stored = case.tti(8, edch=True, etfci=127, rsn=0, happy=0, packet="a", combine=False)
    # fingers off in the last slot, and the threshold raised once the decision is made
    case.at(stored, 14000, "ring", *off)
    gap = case.tti(9, marker=False, chips=700, expect="none")
    case.at(gap, 600, "threshold", "always")
    case.at(gap, 700, "ring", *on)
    cut = case.tti(16, expect="dtx", chips=1000)
    case.at(cut, 1000, "ring", *off)
    after = case.tti(17, chips=700, expect="none")
    case.at(after, 600, "threshold", "tuned")
    case.at(after, 700, "ring", *on)
    case.tti(24, edch=True, etfci=127, rsn=2, happy=1, packet="a", combine=True)
    return case


# Ten fingers on both antennas at delays 0, 1, 126 and 127, the window's two ends.
SPACING_FINGERS = [(0, 0), (0, 1), (0, 126), (0, 127), (1, 0), (1, 1), (1, 126), (1, 127), (0, 60), (1, 64)]


def all_fingers(enable):
    return tuple((REG_FINGER + f, finger_word(enable, antenna, delay), False)
                 for f, (antenna, delay) in enumerate(SPACING_FINGERS))


def case_harq():
    case = Case("harq", 104, minimum_spacing=True)
    case.description = ("minimum spacing with ten fingers at the window ends; back-pressure drops the third TTI; "
                        "fingers enabled too late for a full window leave a TTI unprocessed, which counts, so "
                        "RSN 1 after it overwrites; a DTX TTI counts, so RSN 3 after it combines; moves between "
                        "opposite-phase paths and tracking steps of one half-chip; every finger removed in the "
                        "last slot of the last TTI; the entry fills 2xSF4 by repeating six channel bits (nt 1,278, "
                        "np -6), so the combining is on repeated bits")
    case.add_paths(0, (0, 126, 60), (1.0, 1.0, 0.3))
    case.add_paths(1, (0, 126, 64), (0.8, 1.0, 0.3))
    case.paths[1].gain = -case.paths[0].gain
    standard_setup(case, 1, SPACING_FINGERS, {34: entry_word(1, 1278, -6)})
    case.gains = Gains(dpcch=1.0, edpcch=1.5, sf2=0.0, sf4=3.5)
    case.ready_mode = stim.READY_RANDOM
    for name in "azcb":
        case.add_packet(name, 34)

    # back-pressure: the first pass stalls, the second TTI holds the other bank, the third finds none
    first = case.tti(3, edch=True, etfci=34, rsn=0, happy=0, packet="a", combine=False)
    second = case.tti(4, marker=False, edch=True, etfci=34, rsn=0, happy=1, packet="z", combine=False)
    third = case.tti(5, marker=False, edch=True, etfci=34, rsn=0, happy=0, packet="c", expect="dropped")
    case.at(first, 8000, "ready", stim.READY_LOW, 0)
    case.at(third, 1500, "ready", stim.READY_RANDOM, 0)
    case.expected_drops = [2]

    # Process 3 holds A at RSN 0. Its next TTI, where B is sent at RSN 0, is unprocessed: the
    # fingers come back 60 to 110 samples before its chip 0, short of a full window. It is cut
    # short once the fingers are settled for the next start marker.
    case.at(third, 11000, "ring", *all_fingers(0))
    unprocessed = case.tti(11, edch=True, etfci=34, rsn=0, happy=1, packet="b", chips=560, expect="none")
    case.at(unprocessed, 17, "ring", *all_fingers(1))
    overwrite = case.tti(19, edch=True, etfci=34, rsn=1, happy=1, packet="b", combine=False)
    dtx = case.tti(27, expect="dtx")
    moves = case.tti(35, edch=True, etfci=34, rsn=3, happy=0, packet="b", combine=True)

    # table reads around the decisions, spread to stay in the lock if its timing moves
    for tti, offset in zip((first, second, overwrite, dtx, moves), (-16, -14, -8, 18, 24)):
        case.at(tti, 0, "aim", REG_ETFCI + 34, offset)

    # slot 1: finger 0 to the opposite-phase path, finger 4 off
    case.at(moves, 2600, "ring", (REG_FINGER + 0, finger_word(1, 0, 126), False),
            (REG_FINGER + 4, finger_word(0, 1, 0), False))
    # slot 2: steps of plus and minus one half-chip, a two half-chip step, finger 4 back, an antenna change
    case.at(moves, 7700, "ring", (REG_FINGER + 6, finger_word(1, 1, 127), False),
            (REG_FINGER + 7, finger_word(1, 1, 126), False),
            (REG_FINGER + 3, finger_word(1, 0, 125), False),
            (REG_FINGER + 4, finger_word(1, 1, 0), False),
            (REG_FINGER + 1, finger_word(1, 1, 1), False),
            (REG_FINGER + 0, 0, True), (REG_FINGER + 7, 0, True))
    # every finger off late in slot 2: the TTI is still despread to its last chip and delivered
    case.at(moves, 14000, "ring", *all_fingers(0))
    return case


def case_invalid():
    case = Case("invalid", 106, minimum_spacing=True)
    case.description = ("inconsistent entry, code set outside CODE_SET_MAX, false detection on an all-ones entry, "
                        "TTI count from 39 to 0 without a start marker, a table read in each decision; then at "
                        "CODE_SET_MAX 2 a TTI of 1xSF4 and one of 2xSF4 with nt < np < 2 nt delivered, the "
                        "second under a DTX_THRESHOLD equal to its metric, and a TTI under one above its metric "
                        "reported as DTX; then two 1xSF4 entries dropped although their np field equals "
                        "3 nt - Nch modulo 2^15, one with nt 0 (0x7880) and one with nt 1,921 (0x0F03)")
    case.add_paths(0, (8,), (1.0,))
    case.add_paths(1, (90,), (1.0,))
    standard_setup(case, 2, [(0, 8), (1, 90)],
                   {50: entry_word(1, 1300, 100), 51: entry_word(3, 5760, 5760), 52: entry_word(1, 1500, 660),
                    53: entry_word(0, 701, 183), 54: entry_word(1, 2001, 2163),
                    55: entry_word(0, 0, 0x7880), 56: entry_word(0, 1921, 0x0F03)})
    case.gains = Gains(dpcch=1.0, edpcch=1.5, sf2=0.0, sf4=3.5)
    case.add_packet("a", 52)
    case.add_packet("b", 53)
    case.add_packet("c", 54)
    decisions = [case.tti(39, edch=True, etfci=50, rsn=0, happy=1, packet="a", expect="dropped"),
                 case.tti(0, marker=False, edch=True, etfci=51, rsn=0, happy=0, packet="a", expect="dropped"),
                 case.tti(1, marker=False, expect="dropped")]
    case.false_detection = True
    for tti, offset in zip(decisions, (4, 0, 8)):
        case.at(tti, 0, "aim", REG_ETFCI + 52, offset)

    # smaller blocks on the nested code sets
    case.tti(2, marker=False, edch=True, etfci=53, rsn=0, happy=1, packet="b", combine=False)
    last = case.tti(3, marker=False, edch=True, etfci=54, rsn=1, happy=0, packet="c", combine=False)

    # DTX_THRESHOLD on each side of a metric, written once the TTI before is decided
    case.at(last, 1000, "threshold", "metric", 0)
    below = case.tti(4, marker=False, edch=True, etfci=52, rsn=0, happy=0, packet="a", expect="dtx")
    case.at(below, 1000, "threshold", "metric", 1)

    # nt out of range with a consistent np field
    empty = case.tti(5, marker=False, edch=True, etfci=55, rsn=0, happy=1, packet="b", expect="dropped")
    case.at(empty, 1000, "threshold", "tuned")
    oversized = case.tti(6, marker=False, edch=True, etfci=56, rsn=0, happy=0, packet="b", expect="dropped")
    for tti, etfci, offset in ((empty, 55, 2), (oversized, 56, 6)):
        case.at(tti, 0, "aim", REG_ETFCI + etfci, offset)
    return case


def case_resets():
    case = Case("resets", 109, minimum_spacing=True)
    case.description = ("core reset mid-TTI with a refused frame and a start marker in the first accepted cycle, "
                        "from which the next TTI is counted; HARQ cleared; fingers back from idle in slot 0 of a whole "
                        "unprocessed TTI; ring reset mid-TTI with a frame in the first accepted ring cycle; a "
                        "strong path with EST_SHIFT 0 saturates every estimate upward")
    # One path an antenna without noise, on the real axis, so that the four fingers share their
    # pilot sums. With EST_SHIFT 0 the estimate is the pilot sum saturated at 127, and sums just
    # above 2^17 saturate through bit 17 alone.
    case.paths = [Path(0, 15, 1.0), Path(1, 100, 1.0)]
    case.noise = 0.0
    case.fixed_est_shift = 0
    case.pilot_target = (1 << 17) + 40
    standard_setup(case, 0, [(0, 15), (1, 100), (0, 16), (1, 101)], {5: entry_word(0, 640, 0)})
    case.gains = Gains(dpcch=1.0, edpcch=0.6, sf2=0.0, sf4=1.2)
    case.extra_setup = [(REG_SCRATCH, 0x5A5A1234, False), (REG_SCRATCH, 0, True)]
    case.add_packet("x", 5)
    case.add_packet("z", 5)
    first = case.tti(16, edch=True, etfci=5, rsn=0, happy=1, packet="x", combine=False)
    killed = case.tti(17, marker=False, edch=True, etfci=5, rsn=0, happy=0, packet="z", chips=800,
                      expect="none")
    # The fingers come back from idle after chip 0 of this TTI and the window fills in its slot 0.
    # It runs its full length, so a finger that took effect at slot 1 would despread two slots with
    # a code that was never loaded and weight slot 0 of the next TTI.
    resync = case.tti(23, expect="none")
    # no start marker of its own, so it is found only if the marker in the first accepted cycle was taken
    last = case.tti(24, marker=False, edch=True, etfci=5, rsn=1, happy=1, packet="x", combine=False)

    # core reset: the frame during it is refused, the start marker lands in the first accepted cycle
    case.at(killed, 1200, "ring", (REG_STATUS, 0, True))
    case.at(killed, 1450, "core_reset", resync)
    case.at(killed, 1460, "ring", (REG_FINGER + 0, finger_word(1, 1, 15), False), (REG_RING_STATUS, 0, True))
    case.at(resync, 600, "ring", (REG_CONFIG, 0, True), (REG_DTX_THRESHOLD, 0, True),
            (REG_XSTATE, 0, True), (REG_FINGER, 0, True), (REG_STATUS, 0, True), (REG_RING_STATUS, 0, True))
    case.at(resync, 600, "reprogram")
    case.at(resync, 600, "ring", (REG_ETFCI + 5, 0, True))

    # ring reset: the core keeps its configuration and the TTI in flight
    absent = REG_FINGER + NUM_FINGERS
    case.at(last, 7000, "ring_reset", 40)
    case.at(last, 7000, "ring", (REG_SCRATCH, 0, True), (REG_RING_STATUS, 0, True), (REG_CONFIG, 0, True),
            (REG_FINGER + 1, 0, True), (absent, finger_word(1, 0, 5), False), (absent, 0, True),
            (0x07, 0, True), (0x7F, 0, True), (REG_SCRATCH, 0xC0DE0042, False), (REG_SCRATCH, 0, True),
            (REG_DTX_THRESHOLD, 0, True), (REG_ETFCI + 5, 0, True))
    case.final_reads = [REG_STATUS, REG_RING_STATUS]
    case.at(first, 0, "aim", REG_ETFCI + 5, -4)
    case.at(last, 0, "aim", REG_ETFCI + 5, 12)
    return case


def case_table_resets():
    return SweepCase("table_resets", 110, stim.SWEEP_TABLE, 1500,
                     "E-TFCI writes with a core reset at each core cycle from 0 to 60 after the last byte, "
                     "short and long resets in turn; each entry and its partner read back, every refused "
                     "frame sent again")


def case_register_resets():
    return SweepCase("register_resets", 111, stim.SWEEP_REGISTERS, 400,
                     "a finger write whose last byte arrives in a core reset is refused; a core reset right "
                     "after a finger write does not repeat it; core-side writes cut by ring resets 1 to 14 "
                     "core cycles after the last byte leave the old or the new value whole")


def case_ring():
    return RingCase("ring", 113, 200.0,
                    "frames refused during a core reset, then configuration, finger, scratch and table "
                    "writes read back with STATUS and RING_STATUS; made for a 200 ns ring clock and run "
                    "at 50 ns too")


# A user as the air interface sends it: reset registers, both resets released at power-up, samples
# every 10 to 12 cycles. Every puncturing entry has an odd np, so parity 1 loses one bit more than
# parity 2 and the last channel bit is a parity-2 bit, and the largest entry of 2xSF2+2xSF4 has
# every parity bit punctured. Smaller blocks fill every code set by repetition. Beside nt 400 and
# 1,000 they have nt 1, 5 and 2,559, where the floors of nt/4 and nt/2 in e_ini differ from the
# ceilings, and the single coded bit on 2xSF2+2xSF4 has 3,840 copies a stream, whose sum needs
# 17 bits before it saturates.
STANDARD_ENTRIES = {0x44: entry_word(3, 5759, 5757), 0x00: entry_word(0, 799, 477),
                    0x2B: entry_word(1, 1499, 657), 0x75: entry_word(2, 3001, 1323),
                    0x7F: entry_word(3, 11520, 23040), 0x05: entry_word(0, 400, -720),
                    0x12: entry_word(1, 1000, -840), 0x63: entry_word(3, 1, -11517),
                    0x0E: entry_word(0, 5, -1905), 0x39: entry_word(2, 2559, -3)}


def case_standard_user():
    case = Case("standard_user", 114, varied_spacing=True)
    case.description = ("one user on two paths with amplitudes in LSB, CONFIG and DTX_THRESHOLD at reset, "
                        "a TTI of DPCCH alone, then four TTIs of 2xSF2+2xSF4, 1xSF4, 2xSF4 and 2xSF2 with odd np, "
                        "E-TFCI 0x44 RSN 3 happy 1 and E-TFCI 0 RSN 0 happy 0 among them, and 2xSF2+2xSF4 with "
                        "every parity bit punctured; then repetition on three processes in turn with E-TFCI 5 "
                        "(1xSF4, np -720), on 2xSF4 (np -840), on 2xSF2+2xSF4 with one coded bit (np -11,517), "
                        "on 1xSF4 with nt 5 (np -1,905) and on 2xSF2 with nt 2,559 (np -3); every soft bit as sent")
    case.add_paths(0, (19,), (1.0,))
    case.add_paths(1, (86,), (1.0,))
    case.signal_rms = None
    case.gains = Gains(dpcch=10.0, edpcch=18.0, sf2=14.0, sf4=14.0)
    case.noise = 0.5
    code_set_max, sym_shift, ec_shift, est_shift = config_fields(CONFIG_RESET)
    standard_setup(case, code_set_max, [(0, 19), (1, 86)], STANDARD_ENTRIES)
    case.registers = Registers(sym_shift, ec_shift, est_shift, DTX_THRESHOLD_RESET)
    case.tuned = False
    case.exact_bits = True

    # Slot 0 after the fingers come on has no estimate and gives zero soft bits, so a TTI of
    # DPCCH alone comes first.
    case.tti(4, expect="dtx")
    blocks = ((0x44, 3, 1), (0x00, 0, 0), (0x2B, 1, 1), (0x75, 2, 0), (0x7F, 0, 1),
              (0x05, 0, 1), (0x05, 0, 1), (0x05, 0, 1), (0x12, 0, 0), (0x63, 0, 1),
              (0x0E, 0, 0), (0x39, 0, 1))
    for name, (etfci, rsn, happy) in zip("abcdefghijkl", blocks):
        case.add_packet(name, etfci)
        case.tti(4 + len(case.ttis), edch=True, etfci=etfci, rsn=rsn, happy=happy, packet=name, combine=False)
    return case


# EARLY START MARKERS
# Release 1.1: a processed TTI in flight (chip 0 to chip 7,679) when an early start marker comes is
# reported as DTX at its chip 7,679 and counts for its process, and slot 0 of the next TTI has zero
# weight. Chip 0 is despread at half-chip 127 and chip 7,679 at half-chip 125 of the next TTI.
SLOT_BEFORE_SCALING = CHIP0_POSITION + 2 * (SLOT_CHIPS + 1000)    # slot 1, pilot symbol 3
SLOT_AFTER_SCALING = CHIP0_POSITION + 2 * (SLOT_CHIPS + 2200)     # slot 1, symbol 8

EARLY_ENTRIES = {60: entry_word(1, 1500, 660), 77: entry_word(2, 3000, 1320), 127: entry_word(3, 5760, 5760)}


# One stimulus carries every scenario in turn. A scenario that opens with a delivered TTI takes
# over the last TTI of the scenario before it, which is delivered after a marker and carries a
# start marker of its own, so its number and data are free.
def opening(case, previous, number, **options):
    if previous is None:
        return case.tti(number, **options)
    plan = case.ttis[previous]
    if not plan.marker or plan.expect != "delivered" or plan.half_chips is not None:
        raise CaseError(f"{case.name}: TTI {plan.number} cannot open the next scenario")
    plan.number = number
    for key, value in options.items():
        setattr(plan, key, value)
    return previous


def packet(case, name, etfci):
    case.add_packet(name, etfci)
    return dict(edch=True, etfci=etfci, packet=name)


def early_tail(case, previous):
    """Markers at half-chips 1 and 125 of the TTI after a whole one carrying data, which is then
    still in flight: it is DTX, its last chips despread again over the new TTI's first half-chips."""
    case.tti(0, rsn=0, happy=1, expect="dtx", **packet(case, "tail_a", 60))
    case.tti(1, marker=False, half_chips=1, expect="none")
    case.tti(2, rsn=0, happy=0, expect="dtx", **packet(case, "tail_b", 60))
    case.tti(3, marker=False, half_chips=125, expect="none")
    return case.tti(4, rsn=0, happy=1, combine=False, **packet(case, "tail_c", 60))


def early_harq(case, previous):
    """Process 1 holds packet A; a marker cuts A's RSN 1 at half-chip 8,001, in slot 1 before its
    estimate is scaled, while the back end is idle; a TTI of process 1 cut 60 half-chips later,
    before its chip 0, is not counted; the cut TTI is DTX and counts, so RSN 2 combines onto A."""
    data = packet(case, "harq_a", 60)
    opening(case, previous, 1, rsn=0, happy=1, combine=False, **data)
    case.tti(9, rsn=1, happy=0, half_chips=8001, expect="dtx", **data)
    case.tti(17, half_chips=60, expect="none")
    return case.tti(25, rsn=2, happy=1, combine=True, **data)


def early_estimate(case, previous):
    """Markers in slot 1 before its estimate is scaled (pilot symbol 3) and after it (symbol 8);
    the TTI after each is delivered with slot 0 unweighted, and DTX_THRESHOLD is above every
    metric while the cut TTIs are decided, so that only the weighting is tested."""
    before = case.tti(8, rsn=0, happy=1, half_chips=SLOT_BEFORE_SCALING, expect="dtx",
                      **packet(case, "estimate_a", 77))
    first = case.tti(9, rsn=0, happy=0, combine=False, **packet(case, "estimate_b", 77))
    after = case.tti(10, rsn=0, happy=1, half_chips=SLOT_AFTER_SCALING, expect="dtx",
                     **packet(case, "estimate_c", 77))
    last = case.tti(11, rsn=0, happy=0, combine=False, **packet(case, "estimate_d", 77))

    # raised after the decision of the TTI before, which ends some 200 half-chips in
    case.at(before, 1000, "threshold", "always")
    case.at(first, 2000, "threshold", "tuned")
    case.at(after, 1000, "threshold", "always")
    case.at(last, 2000, "threshold", "tuned")
    return last


def early_next(case, previous):
    """Markers at half-chips 126, 127 and 128 of the TTI after a delivered one: at 126 and 127 the
    last TTI is decided once and the cut TTI never reaches chip 0; at 128 the cut TTI is DTX and
    frees its bank during the previous pass, so the next TTI is written."""
    opening(case, previous, 0, rsn=0, happy=1, combine=False, **packet(case, "next_a", 127))
    case.tti(1, marker=False, half_chips=126, expect="none")
    case.tti(2, rsn=0, happy=0, combine=False, **packet(case, "next_c", 127))
    case.tti(3, marker=False, half_chips=127, expect="none")
    case.tti(4, rsn=0, happy=1, combine=False, **packet(case, "next_e", 127))
    case.tti(5, marker=False, half_chips=128, expect="dtx")
    return case.tti(6, rsn=0, happy=0, combine=False, **packet(case, "next_f", 127))


def early_pass(case, previous):
    """Two markers 60 half-chips apart, the first at half-chip 600 of a processed TTI while the
    previous pass holds the other bank; the cut TTI is decided once, after half-chip 125 of the
    TTI after the second marker, which takes the freed bank."""
    opening(case, previous, 16, rsn=0, happy=1, combine=False, **packet(case, "pass_a", 127))
    cut = case.tti(17, marker=False, half_chips=600, expect="dtx")
    case.tti(20, half_chips=60, expect="none")
    last = case.tti(21, rsn=0, happy=0, combine=False, **packet(case, "pass_b", 127))
    case.at(cut, 530, "threshold", "always")
    case.at(last, 2000, "threshold", "tuned")
    return last


def early_no_bank(case, previous):
    """sb_ready low holds both symbol banks, so a processed TTI finds none at its chip 0; a marker
    cuts it and it is DTX with dropped 0, and STATUS at the end shows no dropped TTI."""
    first = opening(case, previous, 3, rsn=0, happy=1, combine=False, **packet(case, "no_bank_a", 60))
    case.tti(4, marker=False, rsn=0, happy=0, combine=False, **packet(case, "no_bank_b", 60))
    cut = case.tti(5, marker=False, rsn=0, happy=1, half_chips=3000, expect="dtx", written=False,
                   **packet(case, "no_bank_c", 60))
    last = case.tti(13, chips=400, expect="none")
    case.at(first, 8000, "ready", stim.READY_LOW, 0)
    case.at(cut, 300, "ready", stim.READY_HIGH, 0)
    return last


# The held banks of early_no_bank drop any TTI that follows soon after, so it comes last.
EARLY_SCENARIOS = {
    "early_tail": early_tail,
    "early_harq": early_harq,
    "early_estimate": early_estimate,
    "early_next": early_next,
    "early_pass": early_pass,
    "early_no_bank": early_no_bank,
}


def case_early_markers(scenarios=tuple(EARLY_SCENARIOS)):
    name = "early_markers" if len(scenarios) > 1 else scenarios[0]
    case = Case(name, 127, minimum_spacing=True, release="1.1")
    case.description = (f"release 1.1 early start markers at the minimum spacing, the scenarios {', '.join(scenarios)} "
                        "one after another in one stimulus")
    case.add_paths(0, (7, 41), (1.0, 0.4))
    case.add_paths(1, (88,), (1.0,))
    standard_setup(case, 3, [(0, 7), (0, 41), (1, 88)], dict(EARLY_ENTRIES))
    case.gains = Gains(dpcch=1.0, edpcch=2.0, sf2=4.0, sf4=4.0)
    previous = None
    for scenario in scenarios:
        if scenario not in EARLY_SCENARIOS:
            raise CaseError(f"unknown early-marker scenario {scenario}")
        previous = EARLY_SCENARIOS[scenario](case, previous)
    return case


CASES = {
    "sustained": case_sustained,
    "idle": case_idle,
    "partial": case_partial,
    "harq": case_harq,
    "invalid": case_invalid,
    "resets": case_resets,
    "table_resets": case_table_resets,
    "register_resets": case_register_resets,
    "cut_reset": case_cut_reset,
    "ring": case_ring,
    "early_markers": case_early_markers,
    "standard_user": case_standard_user,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases tests/cases/NAME/{counts,stim,edpcch,sb}.hex "
                                                 "from the transmitter, the channel and the receiver model.")
    parser.add_argument("cases", nargs="*", help=f"cases to write (default all: {', '.join(CASES)})")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder that receives one folder per case")
    parser.add_argument("--list", action="store_true", help="list the cases and what each covers")
    parser.add_argument("--scenario", action="append", choices=list(EARLY_SCENARIOS), default=[],
                        help="also write this early-marker scenario alone, as a case of its own name")
    arguments = parser.parse_args()
    if arguments.list:
        for name, builder in CASES.items():
            print(f"{name:14} {builder().description}")
        for name, scenario in EARLY_SCENARIOS.items():
            print(f"{name:14} {' '.join(scenario.__doc__.split())}")
        return 0

    builders = dict(CASES)
    for scenario in arguments.scenario:
        builders[scenario] = lambda scenario=scenario: case_early_markers((scenario,))
    names = arguments.cases + arguments.scenario if arguments.cases or arguments.scenario else list(CASES)
    total_cycles = 0
    total_bytes = 0
    print(f"{'case':14} {'samples':>8} {'cycles':>9} {'reports':>7} {'triplets':>8} {'bytes':>9} "
          f"{'shifts s/e/h':>12} {'dtx thr':>7} {'raw BER':>8} {'clip':>5} {'time':>5}")
    failed = False
    for name in names:
        if name not in builders:
            parser.error(f"unknown case {name}")
        started = time.time()
        case = builders[name]()
        folder = os.path.join(arguments.output, name)
        try:
            result = case.generate(folder)
        except (CaseError, ModelError) as error:
            print(f"{name}: FAILED: {error}")
            failed = True
            continue
        size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
        cycles = int(case.cycles[-1])
        total_cycles += cycles
        total_bytes += size
        errors, known = case.bit_errors
        ber = f"{errors / known:.4f}" if known else "-"
        registers = case.registers
        print(f"{name:14} {case.total:8} {cycles:9} {len(result.reports):7} {len(result.triplets):8} {size:9} "
              f"{registers.sym_shift:>4}/{registers.ec_shift}/{registers.est_shift:<2}    "
              f"{registers.dtx_threshold:7} {ber:>8} {case.clipped:5} {time.time() - started:5.1f}")
    print(f"{'total':14} {'':8} {total_cycles:9} {'':7} {'':8} {total_bytes:9}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
