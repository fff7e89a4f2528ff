from dataclasses import dataclass, field

import numpy as np

from edch_common import (CHANNEL_BITS, CODE_SET_BITS, CODE_SET_CHANNELS, CONTROL_SF,
                         PILOT, PILOTS_PER_SLOT, SENT_CODE_BITS, SUBFRAMES, SYMBOLS_PER_SLOT,
                         TTI_CHIPS, YSTATE, antipodal, channel_positions, copies, edpcch_codeword,
                         interleaver_times, scrambling_code)


@dataclass
class Gains:
    dpcch: float = 1.0
    edpcch: float = 1.5
    sf2: float = 3.0
    sf4: float = 3.0


@dataclass
class TtiSignal:
    number: int
    edch: bool = False               # False: E-DCH in DTX, DPCCH only
    etfci: int = 0
    rsn: int = 0
    happy: int = 0
    code_set: int = 0
    channel_bits: np.ndarray | None = None


@dataclass
class Path:
    antenna: int
    delay: int                       # half-chips, 0..127
    gain: complex


@dataclass
class Segment:
    signal: TtiSignal
    first_chip: int = 0              # chip of the TTI where the segment begins
    chips: int = TTI_CHIPS


# CODING CHAIN
def coded_packet(rng, nt):
    return rng.integers(0, 2, size=(nt, 3), dtype=np.int64)


def collect_bits(triplets, np_bits):
    nt = len(triplets)
    channel_bits = np.zeros(3 * nt - np_bits, dtype=np.int64)
    sent = np.repeat(triplets.ravel(), copies(nt, np_bits).ravel())
    channel_bits[channel_positions(nt, np_bits)] = sent
    return channel_bits


def physical_channels(code_set, channel_bits):
    if len(channel_bits) != CODE_SET_BITS[code_set]:
        raise ValueError("channel bit count does not match the code set")
    channels = {}
    offset = 0
    for position, sf in CODE_SET_CHANNELS[code_set]:
        bits = CHANNEL_BITS[sf]
        local = channel_bits[offset:offset + bits]
        symbols = np.zeros(bits, dtype=np.int64)
        symbols[interleaver_times(bits)] = antipodal(local)
        channels[position] = (sf, symbols)
        offset += bits
    return channels


# SPREADING AND SCRAMBLING
def dpcch_bits(rng, subframe):
    bits = rng.integers(0, 2, size=30, dtype=np.int64)
    for slot in range(3):
        pattern = PILOT[3 * subframe + slot]
        for k in range(PILOTS_PER_SLOT):
            bits[slot * SYMBOLS_PER_SLOT + k] = (pattern >> k) & 1
    return bits


def tti_chips(signal, xstates, gains, rng):
    subframe = signal.number % SUBFRAMES
    chips = np.arange(TTI_CHIPS)
    in_phase = np.zeros(TTI_CHIPS)
    quadrature = np.zeros(TTI_CHIPS)

    control = chips // CONTROL_SF
    quadrature += gains.dpcch * antipodal(dpcch_bits(rng, subframe))[control]

    if signal.edch:
        edpcch = antipodal(edpcch_codeword(signal.etfci, signal.rsn, signal.happy))[:SENT_CODE_BITS]
        ovsf = np.where(chips % CONTROL_SF < CONTROL_SF // 2, 1, -1)
        in_phase += gains.edpcch * edpcch[control] * ovsf

        for position, (sf, symbols) in physical_channels(signal.code_set, signal.channel_bits).items():
            if sf == 2:
                spread = symbols[chips // 2] * np.where(chips % 2 == 0, 1, -1) * gains.sf2
            else:
                spread = symbols[chips // 4] * np.where(chips % 4 < 2, 1, -1) * gains.sf4
            if position in (0, 2):
                in_phase += spread
            else:
                quadrature += spread

    a, s = scrambling_code(xstates[subframe], YSTATE[subframe])
    real = a * (in_phase - s * quadrature)
    imaginary = a * (quadrature + s * in_phase)
    return real + 1j * imaginary


@dataclass
class Transmitter:
    xstates: tuple
    gains: Gains = field(default_factory=Gains)

    def chip_stream(self, segments, rng):
        parts = []
        for segment in segments:
            chips = tti_chips(segment.signal, self.xstates, self.gains, rng)
            parts.append(chips[segment.first_chip:segment.first_chip + segment.chips])
        return np.concatenate(parts)


# CHANNEL
def receive(chips, first_chip, paths, noise, samples, rng):
    """Half-chip samples 0..samples-1 of both antennas; chips[0] is global chip first_chip."""
    received = np.zeros((2, samples), dtype=complex)
    half_chips = np.arange(samples)
    for path in paths:
        index = (half_chips - path.delay) // 2 - first_chip
        valid = (index >= 0) & (index < len(chips))
        received[path.antenna, valid] += path.gain * chips[index[valid]]
    received += noise * (rng.standard_normal((2, samples)) + 1j * rng.standard_normal((2, samples)))
    return received


def quantize(received):
    """Round to 8 bits. The clip is symmetric so that I + Q never reaches -256 before the
    descrambler, whose 9-bit result could not hold +256."""
    real = np.clip(np.rint(received.real), -127, 127).astype(np.int64)
    imaginary = np.clip(np.rint(received.imag), -127, 127).astype(np.int64)
    words = ((real[0] & 0xFF) | ((imaginary[0] & 0xFF) << 8)
             | ((real[1] & 0xFF) << 16) | ((imaginary[1] & 0xFF) << 24))
    clipped = np.count_nonzero(np.abs(np.rint(received.real)) > 127) + \
        np.count_nonzero(np.abs(np.rint(received.imag)) > 127)
    return words.astype(np.uint64), clipped
