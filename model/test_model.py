#!/usr/bin/env python3
import argparse
import sys
import time

import numpy as np

import edch_stim as stim
from edch_common import (BASIS, CHANNEL_BITS, CODE_SET_BITS, COLUMN_PERMUTATION,
                         HADAMARD_POSITION, PILOT, REG_XSTATE, SENT_CODE_BITS, WRITTEN_POSITIONS,
                         antipodal, channel_positions, copies, edpcch_codeword, entry_accepted, entry_word,
                         interleaver_times, sat)
from edch_rx import BackEnd, Dump, Model, ModelError, Tti, decode_edpcch
from gen_cases import Case, case_early_markers
from edch_tx import Gains, coded_packet, collect_bits, physical_channels

FAULT = False


# HIGH-SNR CHAIN
def high_snr_case():
    case = Case("selfcheck", 201)
    case.add_paths(0, (6,), (1.0,))
    case.add_paths(1, (71,), (1.0,))
    case.code_set_max = 3
    case.fingers = [(0, 6), (1, 71)]
    case.entries = {120: entry_word(3, 5760, 5760), 77: entry_word(2, 3001, 1323),
                    34: entry_word(1, 1500, 660), 20: entry_word(0, 799, 477)}
    case.gains = Gains(dpcch=1.0, edpcch=2.0, sf2=4.0, sf4=4.0)
    case.noise = 0.7
    for name, etfci in (("a", 120), ("b", 77), ("c", 34), ("d", 20)):
        case.add_packet(name, etfci)
    case.tti(0, edch=True, etfci=120, rsn=0, happy=1, packet="a")
    case.tti(1, marker=False, edch=True, etfci=77, rsn=0, happy=0, packet="b")
    case.tti(2, marker=False, edch=True, etfci=34, rsn=0, happy=1, packet="c")
    case.tti(10, edch=True, etfci=34, rsn=1, happy=1, packet="c", combine=True)
    case.tti(11, marker=False, edch=True, etfci=20, rsn=0, happy=0, packet="d")
    return case


def test_high_snr():
    case = high_snr_case()
    case.layout()
    case.scale_paths()
    samples = case.samples()
    case.tune(samples)
    words, ring_index = case.build(samples)
    if FAULT:
        # a wrong long-code state for subframe 2 stands in for a bad input
        index = next(i for i in ring_index if stim.decode(words[i])[1]["address"] == REG_XSTATE + 2)
        words[index] ^= 1 << 5
    result = Model(words).run()
    if not FAULT:
        case.check(result)

    delivered = [tti for tti in result.ttis if tti.delivered]
    if len(delivered) != len(case.ttis):
        return f"{len(delivered)} TTIs delivered of {len(case.ttis)}"
    offset = 0
    for number, (plan, tti) in enumerate(zip(case.ttis, delivered)):
        words = np.array(result.triplets[offset:offset + tti.triplets])
        offset += tti.triplets
        soft = np.stack([(words >> shift) & 31 for shift in (10, 5, 0)], axis=1)
        soft = np.where(soft > 15, soft - 32, soft)
        sent = case.packets[plan.packet].triplets
        nt = len(sent)
        present = soft != 0
        wrong = np.count_nonzero((soft < 0)[present] != sent[present].astype(bool))
        if wrong:
            return f"TTI {number}: {wrong} hard decisions differ from the sent bits"
        if number > 0:
            punctured = ~present
            expected_punctured = max(3 * nt - CODE_SET_BITS[entry_code_set(case, plan)], 0)
            if np.count_nonzero(punctured) != expected_punctured:
                return f"TTI {number}: {np.count_nonzero(punctured)} zero soft values, {expected_punctured} punctured"
    return None


def entry_code_set(case, plan):
    return case.entries[plan.etfci] & 3


# E-DPCCH CODE
def test_code():
    problems = []
    if not (BASIS[:, 5] == 1).all():
        problems.append("column 5 is not all ones")
    expected = [i + 1 for i in range(15)] + [i + 2 for i in range(15, 30)] + [0, 16]
    if HADAMARD_POSITION.tolist() != expected:
        problems.append(f"columns 0..4 give positions {HADAMARD_POSITION.tolist()}")

    # The code is linear, so its distances are the weights of its nonzero words.
    words = np.array([[(word >> n) & 1 for n in range(10)] for word in range(1024)])
    codewords = (words @ BASIS.T) & 1
    distance = int(codewords[1:].sum(axis=1).min())
    if distance != 12:
        problems.append(f"32-bit minimum distance {distance}")
    distance = int(codewords[1:, :SENT_CODE_BITS].sum(axis=1).min())
    if distance != 10:
        problems.append(f"30-bit minimum distance {distance}")
    weights = sorted(set(codewords.sum(axis=1).tolist()))
    if weights != [0, 12, 16, 20, 32]:
        problems.append(f"32-bit code weights {weights}")
    return "; ".join(problems) or None


def test_decoder():
    for word in range(1024):
        etfci, rsn, happy = word >> 3, (word >> 1) & 3, word & 1
        received = antipodal(edpcch_codeword(etfci, rsn, happy))[:SENT_CODE_BITS] * 50
        decoded = decode_edpcch(received, 1)
        if (decoded["etfci"], decoded["rsn"], decoded["happy"], decoded["dtx"]) != (etfci, rsn, happy, False):
            return f"word {word:03x} decoded as {decoded}"
        if decoded["metric"] != 30 * 50:
            return f"word {word:03x} metric {decoded['metric']}"
    return None


# DPCCH PILOTS
# Frame synchronization words, slot 0 first
SYNC_WORDS = {1: "100011110101100", 2: "101001101110000", 4: "110001001101011", 5: "001010000111011"}


def test_pilots():
    for slot, word in enumerate(PILOT):
        if word & 0x09 != 0x09:
            return f"slot {slot}: pilot word {word:02x} has bit 0 or 3 clear"
    for bit, sequence in SYNC_WORDS.items():
        column = "".join(str((word >> bit) & 1) for word in PILOT)
        if column != sequence:
            return f"pilot bit {bit} over the slots is {column}, not {sequence}"
        chips = antipodal([int(c) for c in sequence])
        correlation = [int(chips @ np.roll(chips, shift)) for shift in range(15)]
        if correlation != [15] + [-1] * 14:
            return f"pilot bit {bit}: periodic autocorrelation {correlation}"
    return None


# E-TFCI ENTRIES
def test_acceptance():
    problems = []
    for code_set, channel_bits in enumerate(CODE_SET_BITS):
        # nt = Nch puts np = 2 nt, and nt = 1 the most repetition
        for nt in (1, channel_bits):
            if not entry_accepted(entry_word(code_set, nt, 3 * nt - channel_bits), 3):
                problems.append(f"cs {code_set} nt {nt} refused")
        for nt, np_field in ((0, -channel_bits), (channel_bits + 1, 2 * channel_bits + 3),
                             (channel_bits // 3, 0x4000), (channel_bits // 6, 3 * (channel_bits // 6) - channel_bits + 1),
                             (channel_bits // 6, channel_bits - 3 * (channel_bits // 6))):
            if entry_accepted(entry_word(code_set, nt, np_field), 3):
                problems.append(f"cs {code_set} nt {nt} np field {np_field & 0x7FFF:#06x} accepted")
    for code_set, channel_bits in enumerate(CODE_SET_BITS):
        for nt in (channel_bits // 2, channel_bits // 6):
            accepted = entry_accepted(entry_word(code_set, nt, 3 * nt - channel_bits), 2)
            if accepted != (code_set <= 2):
                problems.append(f"cs {code_set} nt {nt} {'accepted' if accepted else 'refused'} at CODE_SET_MAX 2")
    if (entry_word(0, 400, -720) >> 16) & 0x7FFF != 0x7D30 or not entry_accepted(entry_word(0, 400, -720), 0):
        problems.append("cs 0 nt 400 np -720 is not field 0x7D30 or is refused")
    if WRITTEN_POSITIONS != ((2,), (2, 3), (0, 1, 2, 3), (0, 1, 2, 3)):
        problems.append(f"written positions {WRITTEN_POSITIONS}")
    return "; ".join(problems) or None


# RATE MATCHING AND BIT COLLECTION
def e_rule(nt, e_ini, e_minus, e_plus, repeat):
    """Channel bits of each coded bit of one stream, from e step by step."""
    count = np.ones(nt, dtype=np.int64)
    e = e_ini
    for k in range(nt):
        e -= e_minus
        if repeat:
            while e <= 0:
                count[k] += 1
                e += e_plus
        elif e <= 0:
            count[k] = 0
            e += e_plus
    return count


def e_parameters(nt, np_bits):
    """e_ini, e_minus, e_plus and the case of each stream, from the HARQ rate matching stage
    with rmax = 2, s = 1 and r = 0."""
    if np_bits >= 0:
        deletions = (0, (np_bits + 1) // 2, np_bits // 2)
        return [(nt, a * d, a * nt, False) for a, d in zip((1, 2, 1), deletions)]
    repeats = -np_bits // 3
    return [(((nt - (a * nt) // 4 - 1) % (a * nt)) + 1, a * repeats, a * nt, True) for a in (1, 2, 1)]


def test_rate_matching():
    checked = repeating = 0
    for code_set, channel_bits in enumerate(CODE_SET_BITS):
        for nt in range(1, channel_bits + 1):
            np_bits = 3 * nt - channel_bits
            entry = f"cs {code_set} nt {nt} np {np_bits}"
            if not entry_accepted(entry_word(code_set, nt, np_bits), 3):
                return f"entry {entry} not accepted"
            count = copies(nt, np_bits)
            if np_bits >= 0:
                start = nt
                change = [0, -((np_bits + 1) // 2), -(np_bits // 2)]
                if not ((count == 0) | (count == 1)).all() or not (count[:, 0] == 1).all():
                    return f"{entry}: copy counts outside 0 and 1, or a systematic bit punctured"
            else:
                start = channel_bits // 3
                change = [start - nt] * 3
                if count.min() < 1:
                    return f"{entry}: a coded bit without a copy"
                repeating += 1
            if (count.sum(axis=0) - nt).tolist() != change:
                return f"{entry}: streams change by {(count.sum(axis=0) - nt).tolist()} bits, not {change}"

            # the e rule step by step at both ends of each case and on every 50th entry
            if nt % 50 == 0 or abs(np_bits) < 12 or np_bits > 2 * nt - 4 or nt < 4:
                for stream, parameters in enumerate(e_parameters(nt, np_bits)):
                    if not np.array_equal(count[:, stream], e_rule(nt, *parameters)):
                        return f"{entry}: stream {stream} differs from the e rule"

            positions = channel_positions(nt, np_bits)
            if not np.array_equal(np.sort(positions), np.arange(channel_bits)):
                return f"{entry}: copies do not fill the {channel_bits} channel bits exactly"
            stream = np.repeat(np.tile(np.arange(3), nt), count.ravel())
            for number, first, step in ((0, 0, 1), (1, start + 1, 2), (2, start, 2)):
                sent = positions[stream == number]
                if not np.array_equal(sent, first + step * np.arange(len(sent))):
                    return f"{entry}: stream {number} is not on every {step} channel bits from {first}"
            checked += 1
    if (checked, repeating) != (24960, 8316):
        return f"{checked} accepted entries with {repeating} repeating, 24960 with 8316 expected"
    return None


# ROUND TRIP WITHOUT NOISE
def test_round_trip():
    rng = np.random.default_rng(11)
    backend = BackEnd(Dump(None))
    entries = [(0, 800, 480), (0, 799, 477), (1, 1500, 660), (1, 1499, 657), (2, 3000, 1320),
               (2, 3001, 1323), (3, 5760, 5760), (3, 5759, 5757), (0, 641, 3), (2, 2560, 0),
               (3, 11520, 23040), (1, 2001, 2163), (0, 1919, 3837),
               (0, 400, -720), (0, 400, -720), (1, 1000, -840), (1, 1001, -837), (3, 1000, -8520),
               (0, 1, -1917), (3, 1, -11517), (2, 2559, -3), (3, 3839, -3), (2, 1777, -2349)]
    previous = None
    for code_set, nt, np_bits in entries:
        # a repeated entry resends its block and combines with it
        combine = (code_set, nt, np_bits) == previous
        previous = (code_set, nt, np_bits)
        if not combine:
            sent = coded_packet(rng, nt)
        tti = Tti(0, 0, 0, True, 0)
        tti.combine = combine
        tti.symbols = np.zeros((4, CHANNEL_BITS[2]), dtype=np.int64)
        for position, (sf, symbols) in physical_channels(code_set, collect_bits(sent, np_bits)).items():
            if sf == 2:
                tti.symbols[position] = 8 * symbols
            else:
                tti.symbols[position, 0::2] = 8 * symbols
                tti.symbols[position, 1::2] = -8 * symbols
        first = len(backend.triplets)
        backend.run_pass(tti, entry_word(code_set, nt, np_bits))
        words = np.array(backend.triplets[first:])
        soft = np.stack([(words >> shift) & 31 for shift in (10, 5, 0)], axis=1)
        soft = np.where(soft > 15, soft - 32, soft)
        value = 8 if combine else 4
        expected = sat(value * copies(nt, np_bits) * antipodal(sent), 5)
        if not np.array_equal(soft, expected):
            wrong = np.count_nonzero(soft != expected)
            return f"cs {code_set} nt {nt} np {np_bits}: {wrong} of {3 * nt} soft bits differ from those sent"

    # copies of mixed sign on 2xSF2, summed here channel bit by channel bit
    code_set, nt, np_bits = 2, 1000, -4680
    tti = Tti(0, 0, 0, True, 0)
    tti.symbols = rng.integers(-31, 32, size=(4, CHANNEL_BITS[2]))
    times = interleaver_times(CHANNEL_BITS[2])
    channel = sat(np.concatenate([(tti.symbols[position][times] + 1) >> 1 for position in (0, 1)]), 5)
    first = len(backend.triplets)
    backend.run_pass(tti, entry_word(code_set, nt, np_bits))
    words = np.array(backend.triplets[first:])
    start = CODE_SET_BITS[code_set] // 3
    sent = [0, 0, 0]
    for k, count in enumerate(copies(nt, np_bits)):
        for stream, shift, offset in ((0, 10, 0), (1, 5, 1), (2, 0, 0)):
            total = 0
            for _ in range(count[stream]):
                total += channel[sent[stream] if stream == 0 else start + 2 * sent[stream] + offset]
                sent[stream] += 1
            if (int(words[k]) >> shift) & 31 != sat(total, 5) & 31:
                return f"cs {code_set} nt {nt} np {np_bits}: triplet {k} stream {stream} is not the saturated sum"

    for etfci, rsn, happy in ((0x44, 3, 1), (0, 0, 0)):
        received = 20 * antipodal(edpcch_codeword(etfci, rsn, happy))[:SENT_CODE_BITS]
        decoded = decode_edpcch(received, 400)
        if (decoded["dtx"], decoded["etfci"], decoded["rsn"], decoded["happy"]) != (False, etfci, rsn, happy):
            return f"E-TFCI {etfci} RSN {rsn} happy {happy} decoded as {decoded}"
    return None


# SECOND INTERLEAVER
def test_interleaver():
    for bits in CHANNEL_BITS.values():
        rows = bits // 30
        sent_at = np.empty(bits, dtype=np.int64)
        for column in range(30):
            for row in range(rows):
                sent_at[column * rows + row] = row * 30 + COLUMN_PERMUTATION[column]
        times = interleaver_times(bits)
        if sorted(times) != list(range(bits)):
            return f"{bits} bits: de-interleaver is not a permutation"
        if not np.array_equal(sent_at[times], np.arange(bits)):
            return f"{bits} bits: de-interleaving does not invert the interleaver"
    rng = np.random.default_rng(7)
    bits = rng.integers(0, 2, CODE_SET_BITS[3])
    channels = physical_channels(3, bits)
    recovered = np.concatenate([channels[position][1][interleaver_times(CHANNEL_BITS[sf])]
                                for position, sf in ((0, 2), (1, 2), (2, 4), (3, 4))])
    if not np.array_equal(recovered, antipodal(bits)):
        return "transmitter mapping and receiver de-interleaving disagree"
    return None


# EARLY START MARKERS
def unweighted_slot0(tti):
    positions = [p for p in range(4) if tti.symbols[p].any()]
    first_slot = tti.symbols[positions, :SLOT_PAIRS]
    return positions and not first_slot.any() and tti.symbols[positions, SLOT_PAIRS:].any()


SLOT_PAIRS = 1280
DTX_REPORT = 0x800


def test_early_markers():
    outcomes = {}
    for scenario in ("early_harq", "early_next", "early_tail"):
        case = case_early_markers((scenario,))
        result = case.generate()
        outcomes[case.name] = (case, result)

        # release 1.0 leaves these outcomes open and must stop rather than guess
        try:
            Model(case.words).run()
            return f"{case.name}: the release 1.0 model decided the cut TTIs"
        except ModelError:
            pass

        cut = [tti for tti in result.ttis if tti.truncated and tti.processed]
        if not cut or any(tti.report != DTX_REPORT for tti in cut):
            return f"{case.name}: cut TTIs {[tti.index for tti in cut]} not all reported as DTX"
        if len(result.reports) != sum(1 for tti in result.ttis if tti.processed and tti.done_sample >= 0):
            return f"{case.name}: {len(result.reports)} reports for the processed TTIs"
        for tti in result.ttis:
            marker_before = tti.index > 0 and result.ttis[tti.index - 1].truncated
            if tti.delivered and marker_before and not unweighted_slot0(tti):
                return f"{case.name}: TTI {tti.index} after an early marker weights its slot 0"

    # a cut RSN 1 counts, so RSN 2 combines
    case, result = outcomes["early_harq"]
    delivered = [tti for tti in result.ttis if tti.delivered]
    if [tti.combine for tti in delivered] != [False, True]:
        return f"early_harq: combine decisions {[tti.combine for tti in delivered]}"

    # half-chips 126 and 127 cut nothing in flight, 128 cuts the next TTI, 1 and 125 the one before
    case, result = outcomes["early_next"]
    kinds = [(tti.processed, tti.truncated, tti.delivered) for tti in result.ttis if tti.first_sample >= case.preroll]
    if kinds[:7] != [(True, False, True), (False, True, False), (True, False, True), (False, True, False),
                     (True, False, True), (True, True, False), (True, False, True)]:
        return f"early_next: TTI outcomes {kinds[:7]}"
    case, result = outcomes["early_tail"]
    kinds = [(tti.processed, tti.truncated, tti.delivered) for tti in result.ttis if tti.first_sample >= case.preroll]
    if kinds[:5] != [(True, True, False), (False, True, False), (True, True, False), (False, True, False),
                     (True, False, True)]:
        return f"early_tail: TTI outcomes {kinds[:5]}"
    return None


TESTS = [test_code, test_decoder, test_pilots, test_acceptance, test_rate_matching, test_round_trip, test_interleaver,
         test_high_snr, test_early_markers]


def main():
    global FAULT
    parser = argparse.ArgumentParser(description="Self-check of the receiver model and the transmitter.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="program a wrong long-code state in the high-SNR run, which must then fail")
    FAULT = parser.parse_args().inject_fault
    passed = failed = 0
    for test in TESTS:
        started = time.time()
        try:
            problem = test()
        except Exception as error:
            problem = f"{type(error).__name__}: {error}"
        if problem is None:
            passed += 1
            print(f"PASS {test.__name__} ({time.time() - started:.1f} s)")
        else:
            failed += 1
            print(f"FAIL {test.__name__}: {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
