import functools

import numpy as np

# FRAME STRUCTURE
TTI_CHIPS = 7680
TTI_SAMPLES = 2 * TTI_CHIPS
SLOT_CHIPS = 2560
SLOTS_PER_TTI = 3
CONTROL_SF = 256
CONTROL_SYMBOLS = TTI_CHIPS // CONTROL_SF
SYMBOLS_PER_SLOT = SLOT_CHIPS // CONTROL_SF
PILOTS_PER_SLOT = 6
WINDOW_SAMPLES = 128
CHIP0_POSITION = 127
LAST_CHIP_POSITION = 2 * (TTI_CHIPS - 1) + CHIP0_POSITION - TTI_SAMPLES
TTI_NUMBERS = 40
SUBFRAMES = 5
PROCESSES = 8

# Pilot patterns for Npilot = 6 of the 3GPP specification Physical channels and mapping of
# transport channels onto physical channels (FDD), clause Dedicated uplink physical channels.
# Bit k is pilot k of the slot.
PILOT = (0x1F, 0x19, 0x2D, 0x09, 0x2B, 0x1F, 0x0F, 0x0B,
         0x1D, 0x3F, 0x2D, 0x3B, 0x0B, 0x39, 0x39)

COLUMN_PERMUTATION = (0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21,
                      6, 16, 26, 4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17)
COLUMN_INVERSE = tuple(COLUMN_PERMUTATION.index(column) for column in range(30))

# CODE SETS
POSITIONS = 4
SYMBOLS_PER_POSITION = TTI_CHIPS // 2
WORDS_PER_POSITION = SYMBOLS_PER_POSITION // 10
CODE_SET_POSITIONS = ((2,), (2, 3), (0, 1), (0, 1, 2, 3))
# A user sends smaller blocks on smaller code sets, so every set up to CODE_SET_MAX is written
WRITTEN_POSITIONS = tuple(tuple(sorted(set().union(*CODE_SET_POSITIONS[:code_set_max + 1])))
                          for code_set_max in range(len(CODE_SET_POSITIONS)))
CODE_SET_CHANNELS = (
    ((2, 4),),
    ((2, 4), (3, 4)),
    ((0, 2), (1, 2)),
    ((0, 2), (1, 2), (2, 4), (3, 4)),
)
CHANNEL_BITS = {2: 3840, 4: 1920}
CODE_SET_BITS = tuple(sum(CHANNEL_BITS[sf] for _, sf in channels)
                      for channels in CODE_SET_CHANNELS)
HARQ_VALUES_PER_WORD = 12

# REGISTER MAP
REG_CONFIG = 0x00
REG_DTX_THRESHOLD = 0x01
REG_XSTATE = 0x02
REG_FINGER = 0x10
REG_STATUS = 0x20
REG_RING_STATUS = 0x40
REG_SCRATCH = 0x41
REG_ETFCI = 0x80

CONFIG_RESET = 3 | (6 << 4) | (4 << 8) | (8 << 12)
DTX_THRESHOLD_RESET = 400
XSTATE_RESET = 1 << 24


def register_mask(address):
    if address == REG_CONFIG:
        return 0xFFF3
    if address == REG_DTX_THRESHOLD:
        return 0x1FFF
    if REG_XSTATE <= address < REG_XSTATE + SUBFRAMES:
        return 0x1FFFFFF
    if REG_FINGER <= address < REG_FINGER + 16:
        return 0x7F03
    return 0xFFFFFFFF


def config_word(code_set_max, sym_shift, ec_shift, est_shift):
    return code_set_max | (sym_shift << 4) | (ec_shift << 8) | (est_shift << 12)


def config_fields(word):
    return word & 3, (word >> 4) & 15, (word >> 8) & 15, (word >> 12) & 15


def finger_word(enable, antenna, delay):
    return int(enable) | (antenna << 1) | (delay << 8)


def finger_fields(word):
    return word & 1, (word >> 1) & 1, (word >> 8) & 0x7F


# ARITHMETIC
def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def rs(value, shift, width):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return sat(value, width)


def antipodal(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# LONG SCRAMBLING CODE
STATE_BITS = 25
STATE_MASK = (1 << STATE_BITS) - 1


def step_x(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def step_y(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def advance(state, steps, step):
    for _ in range(steps):
        state = step(state)
    return state


def xstate_for_code(code_number, subframe):
    initial = (code_number & 0xFFFFFF) | (1 << 24)
    return advance(initial, TTI_CHIPS * subframe, step_x)


YSTATE = tuple(advance(STATE_MASK, TTI_CHIPS * subframe, step_y)
               for subframe in range(SUBFRAMES))


def sequence_bits(state, length, taps):
    bits = [(state >> k) & 1 for k in range(STATE_BITS)]
    for i in range(length):
        feedback = 0
        for tap in taps:
            feedback ^= bits[i + tap]
        bits.append(feedback)
    return np.array(bits, dtype=np.int64)


@functools.lru_cache(maxsize=64)
def scrambling_code(xstate, ystate):
    x = sequence_bits(xstate, TTI_CHIPS, (0, 3))
    y = sequence_bits(ystate, TTI_CHIPS, (0, 1, 2, 3))
    chips = np.arange(TTI_CHIPS)
    c1 = x[chips] ^ y[chips]
    c2 = x[chips + 4] ^ x[chips + 7] ^ x[chips + 18] ^ y[chips + 4] ^ y[chips + 6] ^ y[chips + 17]
    a = antipodal(c1)
    b = antipodal(c2[chips & ~1])
    s = np.where(chips % 2 == 0, b, -b)
    a.flags.writeable = False
    s.flags.writeable = False
    return a, s


# E-DPCCH CODE
# Basis sequences for the (32,10) TFCI code of the 3GPP specification Multiplexing and channel
# coding (FDD), clause Coding of transport-format-combination indicator (TFCI), which the E-DPCCH
# coding takes over. Row i holds M_i,0 to M_i,9.
BASIS = np.array([[int(bit) for bit in row.split()] for row in """
1 0 0 0 0 1 0 0 0 0
0 1 0 0 0 1 1 0 0 0
1 1 0 0 0 1 0 0 0 1
0 0 1 0 0 1 1 0 1 1
1 0 1 0 0 1 0 0 0 1
0 1 1 0 0 1 0 0 1 0
1 1 1 0 0 1 0 1 0 0
0 0 0 1 0 1 0 1 1 0
1 0 0 1 0 1 1 1 1 0
0 1 0 1 0 1 1 0 1 1
1 1 0 1 0 1 0 0 1 1
0 0 1 1 0 1 0 1 1 0
1 0 1 1 0 1 0 1 0 1
0 1 1 1 0 1 1 0 0 1
1 1 1 1 0 1 1 1 1 1
1 0 0 0 1 1 1 1 0 0
0 1 0 0 1 1 1 1 0 1
1 1 0 0 1 1 1 0 1 0
0 0 1 0 1 1 0 1 1 1
1 0 1 0 1 1 0 1 0 1
0 1 1 0 1 1 0 0 1 1
1 1 1 0 1 1 0 1 1 1
0 0 0 1 1 1 0 1 0 0
1 0 0 1 1 1 1 1 0 1
0 1 0 1 1 1 1 0 1 0
1 1 0 1 1 1 1 0 0 1
0 0 1 1 1 1 0 0 1 0
1 0 1 1 1 1 1 1 0 0
0 1 1 1 1 1 1 1 1 0
1 1 1 1 1 1 1 1 1 1
0 0 0 0 0 1 0 0 0 0
0 0 0 0 1 1 1 0 0 0
""".strip().splitlines()], dtype=np.int64)

SENT_CODE_BITS = 30
# Hadamard position of row i: columns 0..4 read as a 5-bit number
HADAMARD_POSITION = BASIS[:, :5] @ (1 << np.arange(5))
INDEX_BITS = np.array([[(v >> k) & 1 for k in range(5)] for v in range(32)], dtype=np.int64)


def information_bits(etfci, rsn, happy):
    word = ((etfci & 0x7F) << 3) | ((rsn & 3) << 1) | (happy & 1)
    return np.array([(word >> n) & 1 for n in range(10)], dtype=np.int64)


def edpcch_codeword(etfci, rsn, happy):
    return (BASIS @ information_bits(etfci, rsn, happy)) & 1


# E-TFCI TABLE
def entry_word(code_set, nt, np_bits, valid=1):
    return (code_set & 3) | ((nt & 0x3FFF) << 2) | ((np_bits & 0x7FFF) << 16) | ((valid & 1) << 31)


def entry_fields(word):
    return word & 3, (word >> 2) & 0x3FFF, (word >> 16) & 0x7FFF, (word >> 31) & 1


def entry_accepted(word, code_set_max):
    code_set, nt, np_bits, valid = entry_fields(word)
    channel_bits = CODE_SET_BITS[code_set]
    return (valid == 1 and 1 <= nt <= channel_bits
            and np_bits == (3 * nt - channel_bits) & 0x7FFF
            and code_set <= code_set_max)


# The field holds np modulo 2^15 and np runs from -11,517 to 23,040, so the signed np of an
# accepted entry is taken from nt and its code set.
def entry_np(word):
    code_set, nt, _, _ = entry_fields(word)
    return 3 * nt - CODE_SET_BITS[code_set]


# RATE MATCHING
# The e rule in closed form. After bit k - 1 the events of the stream number
# R(k) = floor((k e_minus - e_ini) / e_plus) + 1, since e ends each bit in (0, e_plus].
def rate_matching_events(nt, e_ini, e_minus, e_plus):
    events = (np.arange(nt + 1) * e_minus - e_ini) // e_plus + 1
    return np.diff(events)


def systematic_bits(nt, np_bits):
    return nt if np_bits >= 0 else nt - np_bits // 3


def copies(nt, np_bits):
    """Channel bits that each coded bit takes, stream by stream: 0 or 1 when puncturing, 1 or
    more when repeating."""
    count = np.ones((nt, 3), dtype=np.int64)
    if np_bits >= 0:
        for stream, deletions, a in ((1, (np_bits + 1) // 2, 2), (2, np_bits // 2, 1)):
            count[:, stream] -= rate_matching_events(nt, nt, a * deletions, a * nt)
        return count

    # repetition with s = 1 and r = 0, so e_ini = X - floor(e_plus / 4)
    repeats = -np_bits // 3
    for stream, a in ((0, 1), (1, 2), (2, 1)):
        count[:, stream] += rate_matching_events(nt, nt - a * nt // 4, a * repeats, a * nt)
    return count


# BIT COLLECTION
def channel_positions(nt, np_bits):
    """Channel bit of each transmitted copy in pass order: for each k the copies of s_k, p1_k
    and p2_k."""
    stream = np.repeat(np.tile(np.arange(3), nt), copies(nt, np_bits).ravel())
    start = systematic_bits(nt, np_bits)
    position = np.zeros(len(stream), dtype=np.int64)
    for number, first, step in ((0, 0, 1), (1, start + 1, 2), (2, start, 2)):
        sent = stream == number
        position[sent] = first + step * np.arange(np.count_nonzero(sent))
    return position


# SECOND INTERLEAVER
@functools.lru_cache(maxsize=4)
def interleaver_times(bits):
    rows = bits // 30
    u = np.arange(bits)
    t = np.array(COLUMN_INVERSE)[u % 30] * rows + u // 30
    t.flags.writeable = False
    return t
