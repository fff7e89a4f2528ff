#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import edch_stim as stim
from edch_common import (BASIS, CHANNEL_BITS, CHIP0_POSITION, CODE_SET_BITS, CODE_SET_CHANNELS,
                         CONFIG_RESET, CONTROL_SF, CONTROL_SYMBOLS, DTX_THRESHOLD_RESET,
                         HADAMARD_POSITION, HARQ_VALUES_PER_WORD, INDEX_BITS,
                         PILOT, PILOTS_PER_SLOT, POSITIONS, PROCESSES, REG_CONFIG,
                         REG_DTX_THRESHOLD, REG_ETFCI, REG_FINGER, REG_RING_STATUS,
                         REG_SCRATCH, REG_STATUS, REG_XSTATE, SENT_CODE_BITS, SLOT_CHIPS,
                         SLOTS_PER_TTI, SUBFRAMES, SYMBOLS_PER_POSITION, SYMBOLS_PER_SLOT,
                         TTI_CHIPS, TTI_NUMBERS, TTI_SAMPLES, WINDOW_SAMPLES,
                         WORDS_PER_POSITION, WRITTEN_POSITIONS, XSTATE_RESET, YSTATE, antipodal,
                         channel_positions, config_fields, copies, entry_accepted, entry_fields,
                         entry_np, finger_fields, interleaver_times, register_mask, rs, sat,
                         scrambling_code)

NUM_FINGERS = 10

# Timing bounds used only to prove that an outcome cannot depend on latency. The model is
# not cycle-accurate, so every uncertain ordering is an error rather than a guess.
CORE_CYCLE_NS = 11.76
RING_CYCLE_NS = 50.0
FRAME_CYCLES = 500             # ring frame, from queueing to its return
SYNC_CYCLES = 60               # core reset as seen by the ring node
RESET_ENTRY_EDGES = 3          # core_rst_n falls after edge E0, the logic is in reset after E3
RESET_EXIT_EDGES = 4           # core_rst_n rises after edge E0, the logic is out of reset after E4
CONFIG_MARGIN_CYCLES = 4500    # over 400 samples at the nominal spacing
DECISION_CYCLES = 4000         # window flush end to lookup
PASS_OVERHEAD_CYCLES = 2000
RANDOM_READY_SHARE = 1 / 3     # lowest share of high cycles assumed for random sb_ready
WINDOW_GUARD = 8               # samples by which a late enable must fall inside the window
INFINITY = 1 << 62

RELEASES = ("1.0", "1.1")


class ModelError(Exception):
    pass


# STIMULUS
@dataclass
class Event:
    op: int
    position: int                # samples before the event
    cycle: int                   # cycle of the sample before it
    fields: dict
    word_index: int


@dataclass
class Stimulus:
    data: np.ndarray
    start: np.ndarray
    number: np.ndarray
    cycle: np.ndarray
    events: list


def parse(words):
    data, start, number, cycles, events = [], [], [], [], []
    cycle = 0
    ended = False
    for index, word in enumerate(words):
        if ended:
            raise ModelError(f"stimulus word {index} follows END")
        op, fields = stim.decode(word)
        if op == stim.OP_SAMPLE:
            cycle += fields["gap"]
            data.append(fields["data"])
            start.append(fields["start"])
            number.append(fields["number"])
            cycles.append(cycle)
        elif op == stim.OP_END:
            ended = True
        else:
            events.append(Event(op, len(data), cycle, fields, index))
    if not ended:
        raise ModelError("stimulus has no END word")
    return Stimulus(np.array(data, dtype=np.uint64), np.array(start, dtype=bool),
                    np.array(number, dtype=np.int64), np.array(cycles, dtype=np.int64), events)


def antenna_samples(data):
    data = data.astype(np.int64)
    fields = [((data >> shift) & 0xFF).astype(np.uint8).view(np.int8).astype(np.int64)
              for shift in (0, 8, 16, 24)]
    return np.stack([fields[0], fields[2]]), np.stack([fields[1], fields[3]])


# RESETS AND RING FRAMES
@dataclass
class CoreReset:
    position: int
    assert_cycle: int            # edge E0 of the fall
    release_cycle: int           # edge E0 of the rise

    @property
    def reset_cycle(self):
        return self.assert_cycle + RESET_ENTRY_EDGES

    def drops(self, cycle):
        return self.reset_cycle <= cycle <= self.release_cycle + RESET_EXIT_EDGES


@dataclass
class RingReset:
    assert_cycle: int
    release_cycle: int


@dataclass
class RingOp:
    index: int                   # order on the ring
    event: Event
    address: int
    data: int
    read: bool
    earliest: int = 0
    latest: int = 0
    refused: bool = False
    expected: int | None = None

    @property
    def core_side(self):
        return self.address < 0x40 or self.address >= 0x80


@dataclass
class RingTiming:
    """Ring latencies in core cycles, stretched for a ring clock slower than the 50 ns of the
    bounds above."""
    period_ns: float = RING_CYCLE_NS

    @property
    def scale(self):
        return max(1.0, self.period_ns / RING_CYCLE_NS)

    @property
    def frame_cycles(self):
        return int(np.ceil(FRAME_CYCLES * self.scale))

    @property
    def sync_cycles(self):
        return int(np.ceil(SYNC_CYCLES * self.scale))


def ring_schedule(events, timing=RingTiming()):
    # A sweep's frames and resets are the testbench's own and take the ring for an unknown time
    sweeps = [event for event in events if event.op == stim.OP_SWEEP]
    others = [event for event in events if event.op in (stim.OP_RING, stim.OP_CORE_RESET, stim.OP_RING_RESET)]
    if sweeps and others:
        raise ModelError(f"stimulus word {sweeps[0].word_index}: a sweep shares the ring and the resets "
                         "with frames or resets of the case")

    core_resets, ring_resets, ops = [], [], []
    for event in events:
        if event.op == stim.OP_CORE_RESET:
            core_resets.append(CoreReset(event.position, event.cycle, event.cycle + event.fields["cycles"]))
        elif event.op == stim.OP_RING_RESET:
            length = int(np.ceil(event.fields["cycles"] * timing.period_ns / CORE_CYCLE_NS))
            ring_resets.append(RingReset(event.cycle, event.cycle + length))

    earliest = latest = 0
    for event in events:
        if event.op != stim.OP_RING:
            continue
        fields = event.fields
        if fields["hops"] != 0:
            raise ModelError(f"stimulus word {event.word_index}: hops must be 0 for a single node")
        op = RingOp(len(ops), event, fields["address"], fields["data"], bool(fields["read"]))
        queued = event.cycle + fields["hold"]
        for reset in ring_resets:
            if reset.assert_cycle <= queued <= reset.release_cycle:
                queued = reset.release_cycle + 3
        op.earliest = earliest = max(queued, earliest)
        op.latest = latest = max(queued, latest) + timing.frame_cycles
        for reset in ring_resets:
            if op.earliest <= reset.release_cycle and op.latest >= reset.assert_cycle:
                raise ModelError(f"ring frame {op.index} may be in flight during a ring reset")
        if op.core_side:
            for reset in core_resets:
                if op.latest < reset.assert_cycle or op.earliest > reset.release_cycle + timing.sync_cycles:
                    continue
                if op.earliest > reset.assert_cycle + timing.sync_cycles and op.latest < reset.release_cycle:
                    op.refused = True
                else:
                    raise ModelError(f"ring frame {op.index} meets a core reset edge")
        ops.append(op)
    return core_resets, ring_resets, ops


# CONFIGURATION REGISTERS
class Register:
    def __init__(self, reset_value):
        self.reset_value = reset_value
        self.changes = []        # (earliest, latest, value)

    def add(self, earliest, latest, value):
        self.changes.append((earliest, latest, value))

    def nominal(self, cycle):
        value = self.reset_value
        for _, latest, new in self.changes:
            if latest > cycle:
                break
            value = new
        return value

    def possible(self, cycle):
        """Every value the register may hold at `cycle`."""
        values = {self.reset_value}
        for earliest, latest, new in self.changes:
            if latest < cycle or (earliest == latest and latest <= cycle):
                values = {new}
            elif earliest <= cycle:
                values.add(new)
            else:
                break
        return values

    def certain(self, cycle, before, after, what):
        """Value at `cycle`; a write whose landing window meets cycle-before..cycle+after is an error.
        Reset edges are exact and never make the value uncertain."""
        value = self.reset_value
        for earliest, latest, new in self.changes:
            exact = earliest == latest
            if latest < cycle - before or (exact and latest <= cycle):
                value = new
                continue
            if earliest > cycle + after:
                break
            if not exact and new != value:
                raise ModelError(f"{what}: a register write may land within {before} cycles before "
                                 f"or {after} after cycle {cycle}")
            if not exact:
                value = new
        return value


class RegisterFile:
    def __init__(self, ops, core_resets, num_fingers):
        self.num_fingers = num_fingers
        self.config = Register(CONFIG_RESET)
        self.dtx_threshold = Register(DTX_THRESHOLD_RESET)
        self.xstate = [Register(XSTATE_RESET) for _ in range(SUBFRAMES)]
        self.finger = [Register(0) for _ in range(num_fingers)]
        self.changes = []        # every change time, for the sample walk

        events = [(op.earliest, 0, op) for op in ops if op.core_side and not op.refused and not op.read]
        events += [(reset.reset_cycle, 1, reset) for reset in core_resets]
        events.sort(key=lambda item: (item[0], item[1]))
        for _, kind, item in events:
            if kind == 1:
                for register in self.all():
                    register.add(item.reset_cycle, item.reset_cycle, register.reset_value)
                self.changes.append(item.reset_cycle)
                continue
            register = self.lookup(item.address)
            if register is None:
                continue
            register.add(item.earliest, item.latest, item.data & register_mask(item.address))
            self.changes.append(item.latest)
        self.changes.sort()

    def all(self):
        return [self.config, self.dtx_threshold, *self.xstate, *self.finger]

    def front_surely_off(self, cycle):
        return all(finger_fields(value)[0] == 0 for register in self.finger for value in register.possible(cycle))

    def lookup(self, address):
        if address == REG_CONFIG:
            return self.config
        if address == REG_DTX_THRESHOLD:
            return self.dtx_threshold
        if REG_XSTATE <= address < REG_XSTATE + SUBFRAMES:
            return self.xstate[address - REG_XSTATE]
        if REG_FINGER <= address < REG_FINGER + self.num_fingers:
            return self.finger[address - REG_FINGER]
        return None


# TTI RECORDS
@dataclass
class FingerSlot:
    enabled: bool
    antenna: int
    delay: int


@dataclass
class Tti:
    index: int
    number: int
    first_sample: int
    marker: bool
    epoch: int
    chip0_sample: int = -1
    done_sample: int = -1
    killed: bool = False
    truncated: bool = False
    cut_sample: int = -1
    cut_by_reset: bool = False
    processed: bool = False
    config: int = CONFIG_RESET
    xstate: int = XSTATE_RESET
    slots: list = field(default_factory=list)
    # despreading results
    symbols: np.ndarray | None = None
    ec: np.ndarray | None = None
    combined: np.ndarray | None = None
    combined_control: np.ndarray | None = None
    pilot_sums: list = field(default_factory=list)
    # decision
    decoded: tuple | None = None
    written: bool = True
    report: int | None = None
    delivered: bool = False
    combine: bool = False
    triplets: int = 0

    @property
    def process(self):
        return self.number % PROCESSES

    @property
    def subframe(self):
        return self.number % SUBFRAMES

    @property
    def complete(self):
        return self.done_sample >= 0 and not self.killed and not self.truncated


def truncate(current, previous, position, sample):
    """An early start marker restarts the count, once the previous TTI is despread. A processed
    TTI that is cut runs on to its last chip index over the new TTI's first half-chips and is
    decided then, but only its DTX outcome is specified (see the back end)."""
    if position < CHIP0_POSITION and previous is not None and previous.processed and previous.done_sample < 0:
        raise ModelError(f"sample {sample}: start marker cuts the last chips of TTI {previous.number}")
    current.truncated = True
    current.cut_sample = sample


def cut_early(current, flight, sample):
    """Release 1.1: an early start marker cuts the TTI in flight, which runs on to its chip 7,679
    over the new TTI's first half-chips, and the TTI whose chip 0 has not come yet."""
    if flight is not None and not flight.truncated:
        flight.truncated = True
        flight.cut_sample = sample
    if current.chip0_sample < 0:
        current.truncated = True
        current.cut_sample = sample


def walk_samples(stimulus, registers, core_resets, num_fingers, release="1.0"):
    """Follow the TTI position counter and the chip events sample by sample."""
    cycles = stimulus.cycle
    ttis = []
    current = previous = None
    flight = None                # release 1.1: from its chip-0 event to its chip-7,679 event
    known = False
    position = 0
    epoch = 0
    window_count = 0
    front_on = False
    code_valid = False
    resets = sorted(core_resets, key=lambda reset: reset.position)
    reset_index = 0
    change_index = 0
    changes = registers.changes
    enables = [0] * num_fingers
    accepted = np.ones(len(cycles), dtype=bool)

    for i in range(len(cycles)):
        cycle = int(cycles[i])
        while reset_index < len(resets) and resets[reset_index].position <= i:
            for tti in (current, previous, flight):
                if tti is not None and tti.done_sample < 0:
                    tti.killed = True
            current = previous = flight = None
            known = False
            epoch += 1
            window_count = 0
            code_valid = False
            reset_index += 1
        if any(reset.drops(cycle) for reset in resets):
            accepted[i] = False
            continue

        if change_index < len(changes) and changes[change_index] <= cycle:
            while change_index < len(changes) and changes[change_index] <= cycle:
                change_index += 1
            enables = [finger_fields(register.nominal(cycle))[0] for register in registers.finger]
        now_on = any(enables)
        if not now_on:
            window_count = 0
            code_valid = False
        front_on = now_on
        if front_on:
            window_count += 1

        if stimulus.start[i]:
            if known and position != TTI_SAMPLES - 1:
                if release == "1.1":
                    cut_early(current, flight, i)
                else:
                    truncate(current, previous, position, i)
            previous = current
            current = Tti(len(ttis), int(stimulus.number[i]), i, True, epoch)
            ttis.append(current)
            position = 0
            known = True
        elif known:
            position += 1
            if position == TTI_SAMPLES:
                position = 0
                previous = current
                current = Tti(len(ttis), (current.number + 1) % TTI_NUMBERS, i, False, epoch)
                ttis.append(current)
        else:
            continue

        if position % 2 == 0:
            continue
        if position >= CHIP0_POSITION:
            tti = current
            chip = (position - CHIP0_POSITION) // 2
        elif release == "1.1":
            tti = flight
            chip = (position + TTI_SAMPLES - CHIP0_POSITION) // 2
            if tti is None:
                continue
        else:
            tti = previous
            chip = (position + TTI_SAMPLES - CHIP0_POSITION) // 2
            if tti is None or tti.chip0_sample < 0 or tti.truncated:
                continue

        if chip == 0:
            code_valid = front_on and window_count >= WINDOW_SAMPLES
            tti.chip0_sample = i
            flight = tti
            # A front end that was surely off within the window leaves it short of full, whenever
            # the enables landed. Otherwise front_on must be settled over the whole window.
            late = any(registers.front_surely_off(int(cycles[j]))
                       for j in range(max(i - WINDOW_SAMPLES + WINDOW_GUARD, 0), i + 1))
            if late:
                if code_valid:
                    raise ModelError(f"sample {i}: window full although the front end was off within it")
            else:
                window = cycle - int(cycles[max(i - WINDOW_SAMPLES, 0)]) + CONFIG_MARGIN_CYCLES
                for f, register in enumerate(registers.finger):
                    register.certain(cycle, window, CONFIG_MARGIN_CYCLES, f"finger {f} at chip 0 of TTI {tti.index}")
            if code_valid:
                tti.config = registers.config.certain(cycle, CONFIG_MARGIN_CYCLES, CONFIG_MARGIN_CYCLES,
                                                      f"CONFIG at chip 0 of TTI {tti.index}")
                tti.xstate = registers.xstate[tti.subframe].certain(
                    cycle, CONFIG_MARGIN_CYCLES, CONFIG_MARGIN_CYCLES,
                    f"XSTATE{tti.subframe} at chip 0 of TTI {tti.index}")
            else:
                tti.config = registers.config.nominal(cycle)
                tti.xstate = registers.xstate[tti.subframe].nominal(cycle)
        if chip % SLOT_CHIPS == 0:
            slot = []
            for f, register in enumerate(registers.finger):
                if code_valid:
                    word = register.certain(cycle, CONFIG_MARGIN_CYCLES, CONFIG_MARGIN_CYCLES,
                                            f"finger {f} at slot boundary {chip} of TTI {tti.index}")
                else:
                    word = register.nominal(cycle)
                enable, antenna, delay = finger_fields(word)
                slot.append(FingerSlot(bool(enable) and code_valid, antenna, delay))
            tti.slots.append(slot)
            if chip == 0:
                tti.processed = any(finger.enabled for finger in slot)
        if chip == TTI_CHIPS - 1:
            tti.done_sample = i
            flight = None

    return ttis, accepted


# FINGERS AND COMBINER
@dataclass
class FingerState:
    enabled: bool = False
    antenna: int = 0
    delay: int = 0
    estimate: tuple = (0, 0)


CONTROL_OVSF = np.where(np.arange(CONTROL_SF) < CONTROL_SF // 2, 1, -1)


class Dump:
    def __init__(self, handle, ttis=None):
        self.handle = handle
        self.ttis = None if ttis is None else set(ttis)

    def wants(self, tti):
        return self.handle is not None and (self.ttis is None or tti.index in self.ttis)

    def line(self, text):
        self.handle.write(text + "\n")


def despread(tti, samples_i, samples_q, accepted, states, dump, num_fingers):
    code_set_max, sym_shift, ec_shift, est_shift = config_fields(tti.config)
    positions = WRITTEN_POSITIONS[code_set_max]
    a, s = scrambling_code(tti.xstate, YSTATE[tti.subframe])
    combined = np.zeros((POSITIONS, SYMBOLS_PER_POSITION), dtype=np.int64)
    combined_control = np.zeros(CONTROL_SYMBOLS, dtype=np.int64)
    finger_outputs = {}
    tti.pilot_sums = []
    dumping = dump.wants(tti)

    for f in range(num_fingers):
        state = states[f]
        outputs = np.zeros((POSITIONS, SYMBOLS_PER_POSITION), dtype=np.int64)
        for slot in range(SLOTS_PER_TTI):
            config = tti.slots[slot][f]
            if not config.enabled:
                if dumping:
                    dump.line(f"SLOT tti={tti.index} slot={slot} finger={f} enabled=0")
                state = FingerState()
                continue
            fresh = (not state.enabled or config.antenna != state.antenna
                     or abs(config.delay - state.delay) > 1)
            weight_re, weight_im = (0, 0) if fresh else state.estimate

            chips = np.arange(slot * SLOT_CHIPS, (slot + 1) * SLOT_CHIPS)
            index = tti.first_sample + 2 * chips + config.delay
            if index[-1] >= len(accepted) or not accepted[index].all():
                raise ModelError(f"TTI {tti.index}: finger {f} reads a sample that was not sent or was dropped")
            sample_i = samples_i[config.antenna, index]
            sample_q = samples_q[config.antenna, index]
            code_a = a[chips]
            code_s = s[chips]
            real = code_a * (sample_i + code_s * sample_q)
            imaginary = code_a * (sample_q - code_s * sample_i)

            # SF2 pairs
            pair_a_re = real[0::2] - real[1::2]
            pair_a_im = imaginary[0::2] - imaginary[1::2]
            pair_b_re = real[0::2] + real[1::2]
            pair_b_im = imaginary[0::2] + imaginary[1::2]

            # SF256 control symbols
            control_re = real.reshape(SYMBOLS_PER_SLOT, CONTROL_SF)
            control_im = imaginary.reshape(SYMBOLS_PER_SLOT, CONTROL_SF)
            dpcch_re = control_re.sum(axis=1)
            dpcch_im = control_im.sum(axis=1)
            edpcch_re = (control_re * CONTROL_OVSF).sum(axis=1)
            edpcch_im = (control_im * CONTROL_OVSF).sum(axis=1)

            # pilot estimate
            pattern = PILOT[3 * tti.subframe + slot]
            pilots = antipodal([(pattern >> k) & 1 for k in range(PILOTS_PER_SLOT)])
            pilot_re = int((pilots * dpcch_im[:PILOTS_PER_SLOT]).sum())
            pilot_im = int((-pilots * dpcch_re[:PILOTS_PER_SLOT]).sum())
            estimate = (rs(pilot_re, est_shift, 8), rs(pilot_im, est_shift, 8))
            tti.pilot_sums.append((pilot_re, pilot_im))

            # maximal-ratio weighting
            weighted = (pair_a_re * weight_re + pair_a_im * weight_im,
                        pair_a_im * weight_re - pair_a_re * weight_im,
                        pair_b_re * weight_re + pair_b_im * weight_im,
                        pair_b_im * weight_re - pair_b_re * weight_im)
            pairs = slice(slot * SLOT_CHIPS // 2, (slot + 1) * SLOT_CHIPS // 2)
            for position in positions:
                outputs[position, pairs] = rs(weighted[position], 4, 14)
            edpcch_short_re = rs(edpcch_re, 7, 10)
            edpcch_short_im = rs(edpcch_im, 7, 10)
            control_out = rs(edpcch_short_re * weight_re + edpcch_short_im * weight_im, 4, 14)
            symbols = slice(slot * SYMBOLS_PER_SLOT, (slot + 1) * SYMBOLS_PER_SLOT)
            combined_control[symbols] += control_out

            if dumping:
                dump.line(f"SLOT tti={tti.index} slot={slot} finger={f} enabled=1 antenna={config.antenna} "
                          f"delay={config.delay} fresh={int(fresh)} weight={weight_re},{weight_im} "
                          f"pilot_sum={pilot_re},{pilot_im} estimate={estimate[0]},{estimate[1]}")
                for q in range(SYMBOLS_PER_SLOT):
                    dump.line(f"CTRL tti={tti.index} finger={f} q={slot * SYMBOLS_PER_SLOT + q} "
                              f"dpcch={dpcch_re[q]},{dpcch_im[q]} edpcch={edpcch_re[q]},{edpcch_im[q]} "
                              f"edpcch10={edpcch_short_re[q]},{edpcch_short_im[q]} fe={control_out[q]}")
            state = FingerState(True, config.antenna, config.delay, estimate)
        states[f] = state
        combined += outputs
        finger_outputs[f] = outputs

    if dumping:
        for f, outputs in finger_outputs.items():
            if not any(tti.slots[slot][f].enabled for slot in range(SLOTS_PER_TTI)):
                continue
            for k in range(SYMBOLS_PER_POSITION):
                values = " ".join(str(outputs[p, k]) if p in positions else "-" for p in range(POSITIONS))
                dump.line(f"FP tti={tti.index} finger={f} k={k} {values}")

    tti.combined = combined
    tti.combined_control = combined_control
    tti.symbols = np.zeros((POSITIONS, SYMBOLS_PER_POSITION), dtype=np.int64)
    for position in positions:
        tti.symbols[position] = rs(combined[position], sym_shift, 6)
    tti.ec = rs(combined_control, ec_shift, 8)

    if dumping:
        for address, word in symbol_words(tti.symbols, positions):
            dump.line(f"SYM tti={tti.index} address=0x{address:03x} data=0x{word:016x}")
        for q in range(CONTROL_SYMBOLS):
            dump.line(f"EC tti={tti.index} q={q} sum={combined_control[q]} ec={tti.ec[q]}")


def symbol_words(symbols, positions):
    for position in positions:
        lanes = (symbols[position].reshape(WORDS_PER_POSITION, 10) & 0x3F).astype(np.uint64)
        for word_index in range(WORDS_PER_POSITION):
            word = 0
            for lane in range(10):
                word |= int(lanes[word_index, lane]) << (6 * lane)
            yield position * WORDS_PER_POSITION + word_index, word


# E-DPCCH DECODER
HADAMARD = antipodal((INDEX_BITS @ INDEX_BITS.T) & 1)     # (-1)^popcount(v AND j)
SENT_POSITIONS = HADAMARD_POSITION[:SENT_CODE_BITS]


def mask_signs(mask):
    selected = np.array([(mask >> b) & 1 for b in range(4)])
    signs = np.ones(32, dtype=np.int64)
    signs[SENT_POSITIONS] = antipodal((BASIS[:SENT_CODE_BITS, 6:] @ selected) & 1)
    return signs


MASK_SIGNS = np.stack([mask_signs(mask) for mask in range(16)])


def decode_edpcch(ec, threshold):
    received = np.zeros(32, dtype=np.int64)
    received[SENT_POSITIONS] = ec
    transforms = (received * MASK_SIGNS) @ HADAMARD
    best = int(np.argmax(np.abs(transforms)))   # first of equal maxima, m outer and j inner
    mask, j = divmod(best, 32)
    value = int(transforms[mask, j])
    metric = abs(value)
    happy = j & 1
    rsn = (j >> 1) & 3
    etfci = (mask << 3) | (int(value < 0) << 2) | (j >> 3)
    dtx = metric < threshold
    return {"dtx": dtx, "etfci": etfci, "rsn": rsn, "happy": happy,
            "metric": metric, "mask": mask, "j": j, "value": value}


def report_word(dtx, dropped, happy, rsn, etfci):
    return (int(dtx) << 11) | (int(dropped) << 10) | (happy << 9) | (rsn << 7) | etfci


# SB_READY TIMELINE
class ReadyTimeline:
    def __init__(self, events):
        self.segments = [(0, stim.READY_HIGH)]
        for event in events:
            if event.op != stim.OP_READY:
                continue
            self.segments.append((event.cycle, event.fields["mode"]))
            if event.fields["cycles"]:
                self.segments.append((event.cycle + event.fields["cycles"], stim.READY_HIGH))
        self.segments.sort(key=lambda item: item[0])

    def reach(self, start, count, rates):
        """Cycle by which `count` high cycles have passed after `start`, with a rate per mode."""
        remaining = count
        for index, (begin, mode) in enumerate(self.segments):
            end = self.segments[index + 1][0] if index + 1 < len(self.segments) else INFINITY
            if end <= start:
                continue
            begin = max(begin, start)
            rate = rates[mode]
            if rate > 0 and (end - begin) * rate >= remaining:
                return begin + int(np.ceil(remaining / rate))
            remaining -= (end - begin) * rate
        return INFINITY

    def earliest(self, start, count):
        return self.reach(start, count, {0: 1.0, 1: 1.0, 2: 0.0})

    def latest(self, start, count):
        return self.reach(start, count, {0: 1.0, 1: RANDOM_READY_SHARE, 2: 0.0})


# BACK END
@dataclass
class HarqProcess:
    stored: bool = False
    last_rsn: int = 0
    etfci: int = 0
    count: int = 0


class BackEnd:
    def __init__(self, dump):
        self.dump = dump
        self.memory = np.full((PROCESSES, CODE_SET_BITS[3]), -99, dtype=np.int64)
        self.table = [None] * 128
        self.processes = [HarqProcess() for _ in range(PROCESSES)]
        self.dropped_count = 0
        self.reports = []
        self.triplets = []

    def core_reset(self):
        self.processes = [HarqProcess() for _ in range(PROCESSES)]
        self.dropped_count = 0

    def table_write(self, entry, word):
        self.table[entry] = word
        for process in self.processes:
            if process.stored and process.etfci == entry:
                process.stored = False

    def status(self, num_fingers):
        flags = sum(int(process.stored) << h for h, process in enumerate(self.processes))
        return num_fingers | (self.dropped_count << 8) | (flags << 16)

    def unprocessed(self, tti):
        process = self.processes[tti.process]
        process.count = min(process.count + 1, 3)

    def decide(self, tti, threshold):
        process = self.processes[tti.process]
        count_next = min(process.count + 1, 3)
        decoded = decode_edpcch(tti.ec, threshold)
        tti.decoded = decoded
        dumping = self.dump.wants(tti)
        if dumping:
            self.dump.line(f"DEC tti={tti.index} mask={decoded['mask']} j={decoded['j']} f={decoded['value']} "
                           f"metric={decoded['metric']} threshold={threshold} dtx={int(decoded['dtx'])} "
                           f"etfci={decoded['etfci']} rsn={decoded['rsn']} happy={decoded['happy']}")
        if decoded["dtx"]:
            tti.report = report_word(1, 0, 0, 0, 0)
            process.count = count_next
        else:
            etfci, rsn, happy = decoded["etfci"], decoded["rsn"], decoded["happy"]
            entry = self.table[etfci]
            code_set_max = config_fields(tti.config)[0]
            if tti.written and entry is None:
                raise ModelError(f"TTI {tti.index} looks up E-TFCI entry {etfci}, which was never written")
            if not tti.written or not entry_accepted(entry, code_set_max):
                tti.report = report_word(0, 1, happy, rsn, etfci)
                process.stored = False
                process.count = count_next
                self.dropped_count = min(self.dropped_count + 1, 255)
            else:
                tti.report = report_word(0, 0, happy, rsn, etfci)
                tti.combine = (process.stored and rsn != 0 and rsn == min(process.last_rsn + count_next, 3)
                               and etfci == process.etfci)
                self.run_pass(tti, entry)
                process.stored = True
                process.last_rsn = rsn
                process.etfci = etfci
                process.count = 0
                tti.delivered = True
        self.reports.append(tti.report)
        if dumping:
            self.dump.line(f"DECIDE tti={tti.index} number={tti.number} process={tti.process} "
                           f"written={int(tti.written)} report=0x{tti.report:03x} "
                           f"entry={'-' if decoded['dtx'] else hex(self.table[decoded['etfci']] or 0)} "
                           f"combine={int(tti.combine)}")

    def run_pass(self, tti, entry):
        code_set, nt, _, _ = entry_fields(entry)
        np_bits = entry_np(entry)
        values = []
        for position, sf in CODE_SET_CHANNELS[code_set]:
            times = interleaver_times(CHANNEL_BITS[sf])
            symbols = tti.symbols[position]
            if sf == 2:
                values.append(rs(symbols[times], 1, 5))
            else:
                values.append(rs(symbols[2 * times] - symbols[2 * times + 1], 2, 5))
        values = np.concatenate(values)[channel_positions(nt, np_bits)]
        memory = self.memory[tti.process, :len(values)]
        if tti.combine:
            if (memory == -99).any():
                raise ModelError(f"TTI {tti.index} combines with HARQ memory that was never written")
            values = sat(values + memory, 5)
        memory[:] = values

        # copies add exactly and saturate once
        count = copies(nt, np_bits)
        soft = np.zeros(3 * nt, dtype=np.int64)
        np.add.at(soft, np.repeat(np.arange(3 * nt), count.ravel()), values)
        soft = sat(soft.reshape(nt, 3), 5)
        words = (((soft[:, 0] & 31) << 10) | ((soft[:, 1] & 31) << 5) | (soft[:, 2] & 31))
        words[0] |= 1 << 16
        words[-1] |= 1 << 15
        self.triplets.extend(int(word) for word in words)
        tti.triplets = nt

        if self.dump.wants(tti):
            bank = tti.process // 2
            base = (tti.process % 2) * 1024
            lanes = (values.reshape(-1, HARQ_VALUES_PER_WORD) & 31).astype(np.uint64)
            for word_index, row in enumerate(lanes):
                word = 0
                for lane, value in enumerate(row):
                    word |= int(value) << (5 * lane)
                self.dump.line(f"HARQ tti={tti.index} bank={bank} address=0x{base + word_index:03x} data=0x{word:016x}")


# MODEL
@dataclass
class Result:
    reports: list
    triplets: list
    ops: list
    ttis: list
    drops: list


class Model:
    def __init__(self, words, num_fingers=NUM_FINGERS, dump_handle=None, dump_ttis=None,
                 expected_drops=None, ring_period_ns=RING_CYCLE_NS, release="1.0"):
        if release not in RELEASES:
            raise ModelError(f"unknown release {release}")
        self.words = words
        self.release = release
        self.timing = RingTiming(ring_period_ns)
        self.num_fingers = num_fingers
        self.dump = Dump(dump_handle, dump_ttis)
        self.expected_drops = expected_drops

    def front(self):
        stimulus = parse(self.words)
        core_resets, ring_resets, ops = ring_schedule(stimulus.events, self.timing)
        registers = RegisterFile(ops, core_resets, self.num_fingers)
        ttis, accepted = walk_samples(stimulus, registers, core_resets, self.num_fingers, self.release)
        samples_i, samples_q = antenna_samples(stimulus.data)
        cycles = stimulus.cycle

        states = [FingerState() for _ in range(self.num_fingers)]
        last = None
        for tti in ttis:
            if not tti.complete:
                continue
            if self.dump.wants(tti):
                self.dump.line(f"TTI index={tti.index} number={tti.number} process={tti.process} "
                               f"subframe={tti.subframe} first_sample={tti.first_sample} "
                               f"processed={int(tti.processed)} config=0x{tti.config:04x} xstate=0x{tti.xstate:07x}")
            if last is None or last.index != tti.index - 1 or last.epoch != tti.epoch or not tti.processed:
                states = [FingerState() for _ in range(self.num_fingers)]
            if tti.processed:
                chip0 = int(cycles[tti.chip0_sample])
                span = int(cycles[tti.done_sample]) - chip0
                registers.config.certain(chip0, CONFIG_MARGIN_CYCLES, span + CONFIG_MARGIN_CYCLES,
                                         f"CONFIG while TTI {tti.index} is despread")
                despread(tti, samples_i, samples_q, accepted, states, self.dump, self.num_fingers)
            last = tti

        self.stimulus = stimulus
        self.core_resets = core_resets
        self.ring_resets = ring_resets
        self.ops = ops
        self.registers = registers
        self.ttis = ttis
        return self

    def run(self):
        self.front()
        backend = BackEnd(self.dump)
        drops = self.decide(self.ttis, self.ops, self.core_resets, self.registers, backend, self.stimulus)
        self.ring_reads(self.ops, self.core_resets, self.ring_resets, self.registers, backend)
        return Result(backend.reports, backend.triplets, self.ops, self.ttis, drops)

    def decide(self, ttis, ops, core_resets, registers, backend, stimulus):
        cycles = stimulus.cycle
        ready = ReadyTimeline(stimulus.events)
        pending = [op for op in ops if not op.refused and op.core_side
                   and (op.address >= REG_ETFCI or op.address == REG_STATUS)]
        resets = sorted(core_resets, key=lambda reset: reset.assert_cycle)
        held = []
        epoch = 0
        previous_end = 0
        drops = []

        def apply_until(cycle):
            while pending and pending[0].latest < cycle:
                op = pending.pop(0)
                while resets and resets[0].reset_cycle < op.earliest:
                    backend.core_reset()
                    resets.pop(0)
                self.table_access(op, backend)
            while resets and resets[0].reset_cycle < cycle:
                backend.core_reset()
                resets.pop(0)

        for tti in ttis:
            if tti.truncated and tti.processed:
                if tti.epoch != epoch:
                    held = []
                    previous_end = 0
                    epoch = tti.epoch
                if self.release == "1.1":
                    end = self.decide_cut_early(tti, backend, stimulus, held, previous_end, apply_until, resets)
                else:
                    end = self.decide_cut(tti, registers, backend, stimulus, held, previous_end, apply_until, resets)
                previous_end = max(previous_end, end)
                continue
            if tti.truncated:
                # Past its chip 0 a cut TTI has been counted as unprocessed, before it not at all.
                if tti.chip0_sample >= 0:
                    apply_until(int(cycles[tti.chip0_sample]))
                    backend.unprocessed(tti)
                    continue
                # Release 1.1 states that such a TTI is never counted.
                apply_until(int(cycles[tti.cut_sample]))
                if backend.processes[tti.process].stored and self.release == "1.0":
                    raise ModelError(f"TTI {tti.index} is cut short before its chip 0 while its process "
                                     f"holds data, and the specification gives it no count")
            if not tti.complete:
                continue
            done = int(cycles[tti.done_sample])
            if tti.epoch != epoch:
                held = []
                previous_end = 0
                epoch = tti.epoch
            if not tti.processed:
                apply_until(done)
                backend.unprocessed(tti)
                continue

            chip0 = int(cycles[tti.chip0_sample])
            certain = sum(1 for low, high in held if low > chip0)
            possible = sum(1 for low, high in held if high > chip0)
            if certain >= 2:
                tti.written = False
            elif possible <= 1:
                tti.written = True
            else:
                raise ModelError(f"TTI {tti.index}: symbol bank may or may not be free at chip 0")
            if not tti.written:
                drops.append(tti.index)

            decision_first = done
            decision_last = max(done, previous_end) + DECISION_CYCLES
            apply_until(decision_first)
            # A table read returns the entry whenever it lands, so only writes and STATUS reads
            # must keep clear of the decision.
            blocking = next((op for op in pending if not (op.read and op.address >= REG_ETFCI)), None)
            if blocking is not None and blocking.earliest <= decision_last:
                raise ModelError(f"ring access to the table or STATUS meets the decision of TTI {tti.index}")
            if resets and resets[0].assert_cycle <= decision_last:
                raise ModelError(f"core reset meets the decision of TTI {tti.index}")
            threshold = registers.dtx_threshold.certain(decision_first, 0, decision_last - decision_first,
                                                        f"DTX_THRESHOLD at the decision of TTI {tti.index}")
            backend.decide(tti, threshold)

            if tti.delivered:
                code_set, nt, _, _ = entry_fields(backend.table[tti.decoded["etfci"]])
                channel_bits = CODE_SET_BITS[code_set]
                end_first = max(decision_first + channel_bits, ready.earliest(decision_first, nt))
                end_last = ready.latest(decision_last, channel_bits + PASS_OVERHEAD_CYCLES)
            else:
                end_first, end_last = decision_first, decision_last
            previous_end = max(previous_end, end_last)
            if tti.written:
                held.append((end_first, end_last))
            if resets and resets[0].assert_cycle <= end_last:
                # After the report a core reset ends the pass, with some prefix of its triplets out
                if not tti.delivered or resets[0].assert_cycle <= decision_last:
                    raise ModelError(f"core reset while TTI {tti.index} is still in the back end")
                first = len(backend.triplets) - tti.triplets
                for index in range(first, len(backend.triplets)):
                    backend.triplets[index] |= stim.TRIPLET_CUT
                tti.cut_by_reset = True

        apply_until(INFINITY)

        if self.expected_drops is not None and sorted(self.expected_drops) != drops:
            raise ModelError(f"ping-pong drops {drops} differ from the expected {sorted(self.expected_drops)}")
        return drops

    def decide_cut(self, tti, registers, backend, stimulus, held, previous_end, apply_until, resets):
        """A processed TTI cut short is decided at chip index 7,679, which comes at half-chip 125
        of the new TTI. Its soft values are not specified, but no E-DPCCH metric can exceed
        30 x 128, so a DTX_THRESHOLD above that makes it DTX whatever it holds."""
        cycles = stimulus.cycle
        last = tti.cut_sample + CHIP0_POSITION - 2
        if last >= len(cycles) or stimulus.start[tti.cut_sample + 1:last + 1].any():
            raise ModelError(f"TTI {tti.index} is cut short and its chip index does not reach 7,679")
        chip0 = int(cycles[tti.chip0_sample])
        certain = sum(1 for low, high in held if low > chip0)
        possible = sum(1 for low, high in held if high > chip0)
        if possible > 1:
            raise ModelError(f"cut TTI {tti.index} may find no free symbol bank at chip 0")
        decision_first = int(cycles[last])
        decision_last = max(decision_first, previous_end) + DECISION_CYCLES
        apply_until(decision_first)
        if resets and resets[0].assert_cycle <= decision_last:
            raise ModelError(f"core reset meets the decision of cut TTI {tti.index}")
        threshold = registers.dtx_threshold.certain(decision_first, 0, decision_last - decision_first,
                                                    f"DTX_THRESHOLD at the decision of cut TTI {tti.index}")
        if threshold <= CONTROL_SYMBOLS * 128:
            raise ModelError(f"TTI {tti.index} is processed and cut short with DTX_THRESHOLD {threshold}, "
                             f"and the specification gives its E-DPCCH result only above {CONTROL_SYMBOLS * 128}")
        tti.decoded = {"dtx": True, "etfci": 0, "rsn": 0, "happy": 0, "metric": None}
        tti.report = report_word(1, 0, 0, 0, 0)
        process = backend.processes[tti.process]
        process.count = min(process.count + 1, 3)
        backend.reports.append(tti.report)
        held.append((decision_first, decision_last))
        return decision_last

    def decide_cut_early(self, tti, backend, stimulus, held, previous_end, apply_until, resets):
        """Release 1.1: a processed TTI cut short is reported as DTX at its chip-7,679 event, in TTI
        order, whatever its E-DPCCH holds. Its process steps its count, and its symbol bank is
        freed at that event, before the next chip 0 can take a bank."""
        cycles = stimulus.cycle
        if tti.done_sample < 0:
            raise ModelError(f"TTI {tti.index} is cut short and its chip index does not reach 7,679")

        # Whether it found a bank changes nothing at the ports, and is kept for the cases only.
        chip0 = int(cycles[tti.chip0_sample])
        certain = sum(1 for low, high in held if low > chip0)
        possible = sum(1 for low, high in held if high > chip0)
        tti.written = False if certain >= 2 else True if possible <= 1 else None
        decision_first = int(cycles[tti.done_sample])
        decision_last = max(decision_first, previous_end) + DECISION_CYCLES
        apply_until(decision_first)
        if resets and resets[0].assert_cycle <= decision_last:
            raise ModelError(f"core reset meets the decision of cut TTI {tti.index}")
        tti.decoded = {"dtx": True, "etfci": 0, "rsn": 0, "happy": 0, "metric": None}
        tti.report = report_word(1, 0, 0, 0, 0)
        process = backend.processes[tti.process]
        process.count = min(process.count + 1, 3)
        backend.reports.append(tti.report)
        if self.dump.wants(tti):
            self.dump.line(f"DECIDE tti={tti.index} number={tti.number} process={tti.process} cut=1 "
                           f"report=0x{tti.report:03x} combine=0")
        return decision_last

    def table_access(self, op, backend):
        if op.address == REG_STATUS:
            if op.read:
                op.expected = backend.status(self.num_fingers)
            return
        entry = op.address - REG_ETFCI
        if op.read:
            if backend.table[entry] is None:
                raise ModelError(f"ring frame {op.index} reads E-TFCI entry {entry}, never written")
            op.expected = backend.table[entry]
        else:
            backend.table_write(entry, op.data)

    def ring_reads(self, ops, core_resets, ring_resets, registers, backend):
        ring_resets = sorted(ring_resets, key=lambda reset: reset.assert_cycle)
        scratch = 0
        refused_count = 0
        last_write = {}
        for op in ops:
            while ring_resets and ring_resets[0].release_cycle < op.earliest:
                ring_resets.pop(0)
                scratch = 0
                refused_count = 0
            if op.refused:
                refused_count = min(refused_count + 1, 255)
                continue
            address = op.address
            if not op.read:
                if address == REG_SCRATCH:
                    scratch = op.data
                if registers.lookup(address) is not None:
                    last_write[address] = op
                continue
            if address >= REG_ETFCI or address == REG_STATUS:
                continue
            if address == REG_SCRATCH:
                op.expected = scratch
            elif address == REG_RING_STATUS:
                in_reset = 0
                for reset in core_resets:
                    if op.earliest > reset.assert_cycle + self.timing.sync_cycles and op.latest < reset.release_cycle:
                        in_reset = 1
                    elif not (op.latest < reset.assert_cycle or op.earliest > reset.release_cycle + self.timing.sync_cycles):
                        raise ModelError(f"ring frame {op.index} reads RING_STATUS near a core reset edge")
                op.expected = in_reset | (refused_count << 8)
            elif registers.lookup(address) is not None:
                # frames never straddle a core reset, so the last of write and reset decides
                register = registers.lookup(address)
                write = last_write.get(address)
                value = register.reset_value if write is None else write.data & register_mask(address)
                written_at = -1 if write is None else write.latest
                if any(written_at < reset.reset_cycle < op.earliest for reset in core_resets):
                    value = register.reset_value
                op.expected = value
            else:
                op.expected = 0


# COMMAND LINE
def compare(name, expected, got):
    if len(expected) != len(got):
        print(f"{name}: {len(got)} words from the model, {len(expected)} in the case files")
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            print(f"{name}: first difference at word {index}: case 0x{want:x}, model 0x{have:x}")
            return False
    return len(expected) == len(got)


def main():
    parser = argparse.ArgumentParser(
        description="Bit-exact model of the E-DPCH receiver block. Plays a case's stim.hex and "
                    "compares the model's results with its edpcch.hex, sb.hex and ring read values.")
    parser.add_argument("case", nargs="?", help="case folder holding counts.hex, stim.hex, edpcch.hex, sb.hex")
    parser.add_argument("--dump", metavar="FILE",
                        help="write intermediate values for comparison with the RTL: per TTI a TTI line; "
                             "per slot and finger a SLOT line (configuration, fresh flag, weight used, pilot "
                             "sums, estimate made); CTRL lines with the SF256 sums, the 10-bit E-DPCCH value and "
                             "Fe per control symbol; FP lines with F_p of every finger and chip pair k "
                             "(positions 0..3, '-' for positions not written); SYM lines with symbol buffer "
                             "words and addresses; EC lines with the combined sum and ec per control symbol; "
                             "DEC lines with the best mask, index, transform value and metric; DECIDE lines "
                             "with the report and combine decision; HARQ lines with the words written back")
    parser.add_argument("--dump-tti", metavar="N", type=int, nargs="+",
                        help="restrict the dump to these TTI indices (order of TTIs seen by the block)")
    parser.add_argument("--num-fingers", type=int, default=NUM_FINGERS)
    parser.add_argument("--release", choices=RELEASES, default="1.0",
                        help="behaviour at early start markers: 1.0 decides only what its specification gives "
                             "and stops otherwise, 1.1 cuts the TTI in flight and reports it as DTX")
    parser.add_argument("--ring-period-ns", type=float, default=RING_CYCLE_NS,
                        help="ring clock period of the run, which stretches the ring's latency bounds")
    parser.add_argument("--ystate", action="store_true",
                        help="print the y-sequence states at frame chips 7680 x subframe as SystemVerilog localparams")
    arguments = parser.parse_args()

    if arguments.ystate:
        for subframe, state in enumerate(YSTATE):
            print(f"localparam logic [24:0] YSTATE{subframe} = 25'h{state:07x};")
        if not arguments.case:
            return 0
    if not arguments.case:
        parser.error("a case folder is needed")

    stimulus, reports, triplets = stim.read_case(arguments.case)
    handle = open(arguments.dump, "w") if arguments.dump else None
    try:
        result = Model(stimulus, arguments.num_fingers, handle, arguments.dump_tti,
                       ring_period_ns=arguments.ring_period_ns, release=arguments.release).run()
    except ModelError as error:
        print(f"model error: {error}")
        return 1
    finally:
        if handle:
            handle.close()

    passed = compare("edpcch", reports, result.reports)
    passed &= compare("sb", triplets, result.triplets)
    for op in result.ops:
        if op.read and not op.refused and op.expected != op.data:
            print(f"ring read {op.index} of 0x{op.address:02x}: case 0x{op.data:08x}, model 0x{op.expected:08x}")
            passed = False
    delivered = sum(1 for tti in result.ttis if tti.delivered)
    print(f"{os.path.basename(os.path.normpath(arguments.case))}: {len(result.ttis)} TTIs seen, "
          f"{len(result.reports)} reports, {delivered} delivered, {len(result.triplets)} triplets, "
          f"ping-pong drops {result.drops}: {'match' if passed else 'MISMATCH'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
