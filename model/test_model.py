#!/usr/bin/env python3
import argparse
import sys
import time

import numpy as np

import edch_stim as stim
from edch_common import (BASIS, CHANNEL_BITS, CODE_SET_BITS, COLUMN_PERMUTATION,
                         HADAMARD_POSITION, PILOT, REG_XSTATE, SENT_CODE_BITS, WRITTEN_POSITIONS,
                         antipodal, channel_positions, edpcch_codeword, entry_accepted, entry_word,
                         interleaver_times, triplet_present)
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
            expected_punctured = 3 * nt - CODE_SET_BITS[entry_code_set(case, plan)]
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
        # 3 nt - np = Nch puts np = 2 nt at nt = Nch and np = 2 nt + 1 at nt = Nch + 1
        if not entry_accepted(entry_word(code_set, channel_bits, 2 * channel_bits), 3):
            problems.append(f"cs {code_set} np = 2 nt refused")
        if entry_accepted(entry_word(code_set, channel_bits + 1, 2 * channel_bits + 3), 3):
            problems.append(f"cs {code_set} np = 2 nt + 1 accepted")
    for code_set, channel_bits in enumerate(CODE_SET_BITS):
        nt = channel_bits // 2
        accepted = entry_accepted(entry_word(code_set, nt, 3 * nt - channel_bits), 2)
        if accepted != (code_set <= 2):
            problems.append(f"cs {code_set} {'accepted' if accepted else 'refused'} at CODE_SET_MAX 2")
    if WRITTEN_POSITIONS != ((2,), (2, 3), (0, 1, 2, 3), (0, 1, 2, 3)):
        problems.append(f"written positions {WRITTEN_POSITIONS}")
    return "; ".join(problems) or None


# RATE MATCHING AND BIT COLLECTION
def e_rule(nt, deletions, a):
    punctured = np.zeros(nt, dtype=bool)
    e = nt
    for k in range(nt):
        e -= a * deletions
        if e <= 0:
            punctured[k] = True
            e += a * nt
    return punctured


def test_puncturing():
    checked = 0
    for code_set, channel_bits in enumerate(CODE_SET_BITS):
        for nt in range(1, channel_bits + 1):
            np_bits = 3 * nt - channel_bits
            if not 0 <= np_bits <= 2 * nt:
                continue
            entry = f"cs {code_set} nt {nt} np {np_bits}"
            if not entry_accepted(entry_word(code_set, nt, np_bits), 3):
                return f"entry {entry} not accepted"
            present = triplet_present(nt, np_bits)
            lost = (nt - present.sum(axis=0)).tolist()
            if lost != [0, (np_bits + 1) // 2, np_bits // 2]:
                return f"{entry}: systematic, parity 1 and parity 2 lose {lost} bits"
            # the e rule step by step at both ends and on every 50th entry
            if nt % 50 == 0 or np_bits < 4 or np_bits > 2 * nt - 4:
                for number, deletions, a in ((1, (np_bits + 1) // 2, 2), (2, np_bits // 2, 1)):
                    if not np.array_equal(present[:, number], ~e_rule(nt, deletions, a)):
                        return f"{entry}: parity {number} differs from the e rule"

            positions = channel_positions(nt, np_bits)
            if not np.array_equal(np.sort(positions), np.arange(channel_bits)):
                return f"{entry}: transmitted bits do not fill the {channel_bits} channel bits exactly"
            stream = np.broadcast_to(np.arange(3), (nt, 3))[present]
            for number, offset in ((1, 1), (2, 0)):
                sent = positions[stream == number]
                if not np.array_equal(sent, nt + offset + 2 * np.arange(len(sent))):
                    return f"{entry}: parity {number} is not on every second channel bit from {nt + offset}"
            checked += 1
    if checked != 16644:
        return f"{checked} accepted entries, 16644 expected"
    return None


# ROUND TRIP WITHOUT NOISE
def test_round_trip():
    rng = np.random.default_rng(11)
    backend = BackEnd(Dump(None))
    entries = [(0, 800, 480), (0, 799, 477), (1, 1500, 660), (1, 1499, 657), (2, 3000, 1320),
               (2, 3001, 1323), (3, 5760, 5760), (3, 5759, 5757), (0, 641, 3), (2, 2560, 0),
               (3, 11520, 23040), (1, 2001, 2163), (0, 1919, 3837)]
    for code_set, nt, np_bits in entries:
        sent = coded_packet(rng, nt)
        tti = Tti(0, 0, 0, True, 0)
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
        expected = np.where(triplet_present(nt, np_bits), 4 * antipodal(sent), 0)
        if not np.array_equal(soft, expected):
            wrong = np.count_nonzero(soft != expected)
            return f"cs {code_set} nt {nt} np {np_bits}: {wrong} of {3 * nt} soft bits differ from those sent"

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


TESTS = [test_code, test_decoder, test_pilots, test_acceptance, test_puncturing, test_round_trip, test_interleaver,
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
