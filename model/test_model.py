import os
import random
import sys
from fractions import Fraction

import kingpost_model as km
import stimulus as st


def rounded(value, shift):
    scaled = Fraction(abs(value), 2 ** shift) + Fraction(1, 2)
    return int(scaled.__floor__()) * (1 if value >= 0 else -1)


def simple_setup(gains=None, midamble_gain=0, shifts=0, code=0, scramble=0, norm=(1, 0)):
    writes = st.cell_writes(0, midamble_gain, shifts, code, scramble, gains or [0] * 16)
    writes.append((km.cell_register(0, km.OFFSET_NORM), st.norm_value(*norm)))
    return km.CellSetup(dict(writes), 0)


# NUMBER FORMATS

def test_rnd_ties_away_from_zero():
    assert km.rnd(3, 1) == 2
    assert km.rnd(-3, 1) == -2
    assert km.rnd(6, 2) == 2
    assert km.rnd(-6, 2) == -2
    assert km.rnd(2, 2) == 1
    assert km.rnd(-2, 2) == -1
    assert km.rnd(5, 2) == 1
    assert km.rnd(-5, 2) == -1
    assert km.rnd(7, 2) == 2
    assert km.rnd(-7, 2) == -2
    assert km.rnd(-32, 6) == -1
    assert km.rnd(-31, 6) == 0


def test_rnd_shift_zero_is_identity():
    assert km.rnd(-7, 0) == -7
    assert km.rnd(12345, 0) == 12345


def test_rnd_against_exact_division():
    rng = random.Random(1)
    for _ in range(2000):
        value = rng.randint(-10 ** 9, 10 ** 9)
        shift = rng.randint(1, 31)
        assert km.rnd(value, shift) == rounded(value, shift)


def test_saturation():
    assert km.sat12(2047) == 2047
    assert km.sat12(2048) == 2047
    assert km.sat12(-2048) == -2048
    assert km.sat12(-2049) == -2048
    assert km.sat16(40000) == 32767
    assert km.sat16(-40000) == -32768
    assert km.sat31(-32) == -31
    assert km.sat31(32) == 31
    assert km.sat31(-30) == -30


def test_complex_product_and_conjugate():
    assert km.cmul((3, 4), (5, -2)) == (3 * 5 + 4 * 2, 3 * -2 + 4 * 5)
    assert km.cmul((0, 1), (0, 1)) == (-1, 0)
    assert km.conj((7, -9)) == (7, 9)


# CHIPS

def test_data_chip_by_hand():
    gains = [0] * 16
    gains[0] = 3
    gains[5] = 2
    setup = simple_setup(gains=gains, scramble=1 << 6)
    # code 0: I +1, Q -1; code 5: I -1, Q +1
    word = (0 << 0) | (1 << 1) | (1 << 10) | (0 << 11)
    # q = 6: W_0 = +1, W_5 = (-1)^popcount(4) = -1, so u = (5, -5), scrambled to (-5, 5)
    words = [0] * km.SYMBOLS
    words[2] = word
    words[25] = word
    chips = km.cell_chips(setup, words)
    assert chips[38] == (5, -5)      # symbol 2, n mod 4 = 2
    assert chips[550] == (5, -5)     # symbol 25, n mod 4 = 2
    # q = 7: W_5 = (-1)^popcount(5) = +1, so u = (1, -1), unscrambled, turned by j^3
    assert km.data_chip(word, 7, setup) == (1, -1)
    assert chips[39] == (-1, -1)


def test_data_chip_saturates_symmetrically():
    setup = simple_setup(gains=[15] * 16)
    assert km.data_chip(0, 0, setup) == (31, 31)
    assert km.data_chip(0xFFFFFFFF, 0, setup) == (-31, -31)
    assert km.data_chip(0, 1, setup) == (0, 0)


def test_midamble_chip_by_hand():
    # shifts 0 and 2: B[i] and B[(i + 32) mod 128]
    code = (1 << 31) | (1 << 100)
    setup = simple_setup(midamble_gain=20, shifts=0b101, code=code)
    assert km.midamble_chip(5, setup) == (31, 0)          # 20 x 2, saturated
    assert km.midamble_chip(127, setup) == (0, 0)         # B[127] = +1, B[31] = -1
    assert km.midamble_chip(68, setup) == (0, 0)          # B[68] = +1, B[100] = -1
    setup = simple_setup(midamble_gain=7, shifts=0b101, code=code)
    assert km.midamble_chip(99, setup) == (14, 0)
    chips = km.cell_chips(setup, [0] * km.SYMBOLS)
    assert chips[352 + 5] == (0, 14)                      # n mod 4 = 1
    assert chips[352 + 6] == (-14, 0)                     # n mod 4 = 2
    assert chips[352 + 7] == (0, -14)                     # n mod 4 = 3


def test_guard_chip_is_zero():
    setup = simple_setup(gains=[15] * 16, midamble_gain=31, shifts=0xFF)
    chips = km.cell_chips(setup, [0] * km.SYMBOLS)
    assert all(x == (0, 0) for x in chips[848:])
    assert chips[496] == (31, 31)
    assert chips[352] != (0, 0)


def test_rotation():
    assert km.rotate((3, 5), 0) == (3, 5)
    assert km.rotate((3, 5), 1) == (-5, 3)
    assert km.rotate((3, 5), 2) == (-3, -5)
    assert km.rotate((3, 5), 7) == (5, -3)


def test_bent_decisions_put_every_data_chip_at_full_scale():
    rng = random.Random(4)
    setup = simple_setup(gains=[15] * 16)
    chips = km.cell_chips(setup, st.bent_decisions(rng))
    data = chips[:352] + chips[496:848]
    assert all(abs(x[0]) == 31 and abs(x[1]) == 31 for x in data)


# PHASES

def random_pairs(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


def test_convolution_against_direct_formula():
    rng = random.Random(2)
    taps = random_pairs(rng, km.TAPS, 2047)
    chips = random_pairs(rng, km.SLOT_CHIPS, 31)
    replica = km.convolve(taps, chips)
    for n in (0, 1, 7, 15, 16, 400, 863):
        total = sum(complex(*taps[k]) * complex(*chips[n - k]) for k in range(km.TAPS) if n >= k)
        assert replica[n] == (rounded(int(total.real), 6), rounded(int(total.imag), 6))


def test_convolution_by_hand():
    taps = [(64, 0), (0, 32)] + [(0, 0)] * 14
    chips = [(1, 2), (3, -1)] + [(0, 0)] * (km.SLOT_CHIPS - 2)
    replica = km.convolve(taps, chips)
    # n = 1: 64 (3 - j) + 32j (1 + 2j) = 128 - 32j, over 64
    assert replica[0] == (1, 2)
    assert replica[1] == (2, -1)
    # n = 2: 32j (3 - j) = 32 + 96j, over 64 = 0.5 + 1.5j
    assert replica[2] == (1, 2)


def test_correlation_against_direct_formula():
    rng = random.Random(3)
    residual = random_pairs(rng, km.SLOT_CHIPS, 2048)
    chips = random_pairs(rng, km.SLOT_CHIPS, 31)
    sums = km.correlate(residual, chips)
    for k in (0, 1, 9, 15):
        total = sum(complex(*residual[n]) * complex(*chips[n - k]).conjugate()
                    for n in range(k, km.SLOT_CHIPS))
        assert sums[k] == (int(total.real), int(total.imag))


def test_residual_by_hand():
    samples = [(100, -100), (2000, -2000)]
    total = [(300, 40), (-3000, 3000)]
    own = [(100, 0), (0, 0)]
    result = km.residual(samples, total, own, 192)
    # 192 x 200 / 256 = 150; 192 x 40 / 256 = 30; then -2250 and 2250 saturate
    assert result == [(-50, -130), (2047, -2048)]


def test_normalizer_by_hand():
    assert km.normalize([(1000, -1000)], 3, 4) == [(188, -188)]
    assert km.normalize([(10 ** 8, -(10 ** 8))], 40000, 20) == [(2047, -2048)]
    assert km.normalize([(5, -5)], 7, 0) == [(35, -35)]


def test_clips_at_the_range_edges():
    assert not km.clips([(2047, -2048)], 1, 0)
    assert km.clips([(2048, 0)], 1, 0)
    assert km.clips([(0, -2049)], 1, 0)
    # rounding comes first: 4095 / 2 rounds to 2048, -4097 / 2 to -2049
    assert not km.clips([(4093, -4096)], 1, 1)
    assert km.clips([(4095, 0)], 1, 1)
    assert km.clips([(0, -4097)], 1, 1)
    assert km.clips([(0, 0)] * 15 + [(0, 1024)], 2, 0)
    assert not km.clips([(0, 0)] * 15 + [(0, 1023)], 2, 0)


def test_norm_register_rule():
    for energy in (1, 2, 1000, 123456, 1491488):
        gain, shift = st.norm_register(energy)
        assert gain < 65536
        assert abs(gain - Fraction(64 * 2 ** shift, energy)) <= Fraction(1, 2)
        assert round(64 * 2 ** (shift + 1) / energy) >= 65536
    assert st.norm_register(1491488) == (46074, 30)


# PACKET FORMATS

def test_tap_header_and_word():
    assert km.tap_header(0xF, 3, 0x12345) == 0xAF302345
    assert km.tap_header(0x0, 1, 7) == 0xA0100007
    assert km.tap_header(0x3, 2, 9, saturated=True) == 0xA3600009
    assert km.tap_word(3, 15, (-1, 2047)) == 0xFCFFF7FF
    assert km.tap_word(1, 2, (-2048, -2048)) == 0x48800800


def test_tap_packet_of_empty_slot_is_one_word():
    assert km.tap_packet(0, 2, 5, {}) == [(True, 0xA0200005)]


def test_tap_packet_order():
    taps = {c: [(c, k) for k in range(km.TAPS)] for c in (1, 3)}
    packet = km.tap_packet(0xA, 2, 1, taps)
    assert len(packet) == 33
    assert [last for last, _ in packet].count(True) == 1 and packet[-1][0]
    assert packet[1][1] == km.tap_word(1, 0, (1, 0))
    assert packet[17][1] == km.tap_word(3, 0, (3, 0))
    assert packet[32][1] == km.tap_word(3, 15, (3, 15))


# STREAM PARSER AND SAMPLE WRITER

def config(*writes):
    return st.stream(st.config_packet(list(writes)))


def test_register_writes_mask_value_bits_and_skip_unknown_addresses():
    block = km.Kingpost()
    for last, word in config((0x00, 0xFFFFFF), (0x03, 0xFFFFFF), (0x10, 0xFFFFFF),
                             (0x1A, 0xFFFFFF), (0x1F, 5), (0x50, 5), (0x04, 5)):
        block.decision(word, last)
    assert block.registers == {0x00: 0x3F, 0x03: 0x1FF, 0x10: 0xFF1F, 0x1A: 0x1FFFFF}
    assert km.stage_count(block.registers) == 3
    assert km.stage_count({0x00: 0x0F}) == 1


def test_initial_taps_packet_lengths():
    taps = [(k, -k) for k in range(km.TAPS)]
    block = km.Kingpost()
    for last, word in st.stream(st.initial_taps_packet(2, taps, high_bits=0xFF)):
        block.decision(word, last)
    assert block.load_flags == [False, False, True, False]
    assert block.loaded_taps[2] == taps
    for length in (1, 16, 18, 30):
        for last, word in st.stream((st.initial_taps_packet(2, taps) + [0] * 13)[:length]):
            block.decision(word, last)
        assert block.load_flags[2] is False
        for last, word in st.stream(st.initial_taps_packet(2, taps)):
            block.decision(word, last)
        assert block.load_flags[2] is True


def one_cell_config():
    writes = st.slot_writes(0x1, 1, (0,)) + st.cell_writes(0, 4, 0x0F, 0x1234567, 0x5A5A,
                                                          [3] * 16)
    writes.append((km.cell_register(0, km.OFFSET_NORM), st.norm_value(40000, 24)))
    return ("dec", st.stream(st.config_packet(writes)))


def slot_run(seed, count=km.SLOT_CHIPS):
    return ("smp", st.stream(st.sample_words(st.random_samples(random.Random(seed), count))))


def decisions(seed, cells=1, extra=0):
    rng = random.Random(seed)
    words = [st.random_decisions(rng) for _ in range(cells)]
    packet = st.decision_packet(words) + [0] * extra
    return ("dec", st.stream(packet))


DISCARD = ("smp", [(False, 1), (True, 2)])


def test_writer_discards_up_to_first_tlast_after_reset():
    reference, _ = km.play([DISCARD, slot_run(1), one_cell_config(), decisions(9)])
    shifted, _ = km.play([("smp", [(True, 1)]), slot_run(1), one_cell_config(), decisions(9)])
    assert reference == shifted
    assert len(reference) == 17
    missing, _ = km.play([slot_run(1), one_cell_config(), decisions(9)])
    assert missing == []


def test_short_and_long_slots_are_discarded():
    reference, _ = km.play([DISCARD, slot_run(1), one_cell_config(), decisions(9)])
    with_errors, _ = km.play([DISCARD, slot_run(5, 863), slot_run(6, 871), slot_run(1),
                              one_cell_config(), decisions(9)])
    assert with_errors == reference
    # the samples after chip 863 are dropped through the next tlast, even a whole slot of them
    long_only, _ = km.play([DISCARD, slot_run(6, 2 * km.SLOT_CHIPS), one_cell_config(),
                            decisions(9)])
    assert long_only == []


def test_decision_packets_pair_with_the_oldest_waiting_slot():
    first, _ = km.play([DISCARD, slot_run(1), one_cell_config(), decisions(9)])
    second, _ = km.play([DISCARD, slot_run(2), one_cell_config(), decisions(9)])
    both, _ = km.play([DISCARD, slot_run(1), slot_run(2), one_cell_config(), decisions(9),
                       decisions(9)])
    assert first != second
    assert both[:17] == first
    assert both[17] == (False, km.tap_header(0x1, 1, 1, saturated=True))
    assert both[18:] == second[1:]


def test_malformed_decision_packets_leave_the_slot_waiting():
    reference, _ = km.play([DISCARD, slot_run(1), one_cell_config(), decisions(9)])
    steps = [DISCARD, decisions(8), slot_run(1), one_cell_config(), decisions(7, extra=1),
             ("dec", [(True, km.PACKET_DECISIONS << 28)]), decisions(9), decisions(6)]
    tap_stream, records = km.play(steps)
    assert tap_stream == reference
    assert len(records) == 1


def test_empty_slot_sends_a_header_only():
    steps = [DISCARD, slot_run(1), ("dec", config((0x00, 0x20))),
             ("dec", [(True, km.PACKET_DECISIONS << 28)])]
    tap_stream, _ = km.play(steps)
    assert tap_stream == [(True, 0xA0200000)]


def test_sample_with_both_buffers_waiting_is_unplayable():
    try:
        km.play([DISCARD, slot_run(1), slot_run(2), slot_run(3)])
    except km.UnplayableCase:
        return
    raise AssertionError("third slot accepted with two slots waiting")


def test_seed_is_loaded_then_latest_final_taps():
    loaded = [(100 + k, -k) for k in range(km.TAPS)]
    load = ("dec", st.stream(st.initial_taps_packet(0, loaded)))
    steps = [DISCARD, load, slot_run(1), one_cell_config(), decisions(9), slot_run(2),
             decisions(8)]
    _, records = km.play(steps)
    assert records[0].seeds[0] == loaded
    assert records[1].seeds[0] == records[0].stage_taps[-1][0]
    _, records = km.play(steps[:1] + steps[2:])
    assert records[0].seeds[0] == km.zero_taps()


# SATURATION FLAG

def shared_pair_slot(stages, weights, seed0, seed1):
    """Cells 0 and 1 with the same chips on a slot of zero samples, at twice the nominal gain.

    Each cell's residual is then minus the other's weighted replica, so a stage gives
    t0 = -2 w t1 and t1 = -2 w t0 at tap 0 from the seeds or the previous stage."""
    rng = random.Random(11)
    writes = st.slot_writes(0x3, stages, weights)
    for cell in (0, 1):
        writes += st.cell_writes(cell, 4, 0x0F, 0x1234567, 0x5A5A, [3] * 16)
    words = st.random_decisions(rng)
    chips = km.cell_chips(km.CellSetup(dict(writes), 0), words)
    gain, shift = st.norm_register(km.chip_energy(chips))
    writes += [(km.cell_register(c, km.OFFSET_NORM), st.norm_value(gain, shift - 1)) for c in (0, 1)]
    seeds = {0: [(seed0, 0)] + [(0, 0)] * 15, 1: [(seed1, 0)] + [(0, 0)] * 15}
    _, record = km.process_slot(dict(writes), words + words, [(0, 0)] * km.SLOT_CHIPS, seeds, 4)
    return record


def test_sat_follows_the_last_stage_only():
    early = shared_pair_slot(2, (256, 0), 0, 1500)
    assert early.stage_clipped == [True, False]
    assert early.tap_words[0] == (False, km.tap_header(0x3, 2, 4, saturated=False))
    late = shared_pair_slot(2, (256, 511), 0, 500)
    assert late.stage_clipped == [False, True]
    assert late.tap_words[0] == (False, km.tap_header(0x3, 2, 4, saturated=True))
    assert late.tap_words[0][1] >> km.TAP_HEADER_SAT & 1
    # the taps themselves are the saturated ones
    assert 2047 in [v for last, word in late.tap_words[1:] for v in km.unpack_pair(word)]


def test_sat_is_set_for_each_slot_alone():
    def norm_config(gain, shift):
        kind, words = one_cell_config()
        value = st.norm_value(gain, shift)
        extra = st.config_packet([(km.cell_register(0, km.OFFSET_NORM), value)])
        return kind, words + st.stream(extra)

    empty = ("dec", config((0x00, 0x20)))
    steps = [DISCARD, slot_run(1), norm_config(65535, 0), decisions(9),
             slot_run(2), empty, ("dec", [(True, km.PACKET_DECISIONS << 28)]),
             slot_run(3), norm_config(1, 31), decisions(8)]
    tap_stream, records = km.play(steps)
    assert [r.saturated for r in records] == [True, False, False]
    assert tap_stream[0] == (False, km.tap_header(0x1, 1, 0, saturated=True))
    assert tap_stream[17] == (True, km.tap_header(0x0, 2, 1))
    assert tap_stream[18] == (False, km.tap_header(0x1, 1, 2))


def lone_cell_slot(stages, gain, shift):
    rng = random.Random(12)
    writes = st.slot_writes(0x1, stages, (0,)) + st.cell_writes(0, 4, 0x0F, 0x1234567, 0x5A5A, [3] * 16)
    writes.append((km.cell_register(0, km.OFFSET_NORM), st.norm_value(gain, shift)))
    words = st.random_decisions(rng)
    samples = st.random_samples(rng, km.SLOT_CHIPS)
    _, record = km.process_slot(dict(writes), words, samples, {0: km.zero_taps()}, 5)
    return record


def test_sat_with_stage_counts_0_and_1():
    # a stage count of 0 acts as 1, so its one stage is the last one
    for stages in (0, 1):
        clipped = lone_cell_slot(stages, 65535, 0)
        assert clipped.stage_clipped == [True]
        assert clipped.tap_words[0] == (False, km.tap_header(0x1, 1, 5, saturated=True))
        clear = lone_cell_slot(stages, 1, 31)
        assert clear.stage_clipped == [False]
        assert clear.tap_words[0] == (False, km.tap_header(0x1, 1, 5))


# CASE FILES

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_hex(path, digits):
    with open(path) as file:
        lines = file.read().split("\n")
    assert lines[-1] == ""
    lines = lines[:-1]
    assert len(lines[0]) == 8 and int(lines[0], 16) == len(lines) - 1
    assert all(len(line) == digits for line in lines[1:])
    return [int(line, 16) for line in lines[1:]]


def read_case(folder):
    step_words = read_hex(os.path.join(folder, "steps.hex"), 8)
    samples = read_hex(os.path.join(folder, "smp.hex"), 7)
    decisions = read_hex(os.path.join(folder, "dec.hex"), 9)
    taps = read_hex(os.path.join(folder, "tap.hex"), 9)
    steps = []
    for word in step_words:
        assert word & 0x7F000000 == 0
        count = word & 0xFFFFFF
        source, width = (decisions, 32) if word >> 31 else (samples, 24)
        taken = [(bool(value >> width), value & ((1 << width) - 1)) for value in source[:count]]
        assert len(taken) == count
        del source[:count]
        steps.append(("dec" if word >> 31 else "smp", taken))
    assert samples == [] and decisions == []
    return steps, [(bool(value >> 32), value & 0xFFFFFFFF) for value in taps]


def test_case_files_are_consistent():
    # the later saturation cases lie one level down, in saturation/
    folders = sorted(root for root, _, files in os.walk(CASES_DIR) if "steps.hex" in files)
    names = [os.path.relpath(folder, CASES_DIR) for folder in folders]
    assert "full" in names and "errors" in names and "saturation/satstages" in names
    for name, folder in zip(names, folders):
        steps, taps = read_case(folder)
        assert steps[0][0] == "smp" and 1 <= len(steps[0][1]) <= 20 and steps[0][1][-1][0]
        for kind, words in steps[1:]:
            if kind == "smp":
                assert [last for last, _ in words] == [False] * (len(words) - 1) + [True]
        position = 0
        while position < len(taps):
            header = taps[position][1]
            assert header >> 28 == km.TAP_HEADER_TYPE and header & 0x008F0000 == 0
            length = 1 + km.TAPS * len(km.active_cells((header >> 24) & 0xF))
            assert length > 1 or header >> km.TAP_HEADER_SAT & 1 == 0
            flags = [last for last, _ in taps[position:position + length]]
            assert flags == [False] * (length - 1) + [True]
            position += length
        if name == "first1":
            assert km.play(steps)[0] == taps


def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print("FAIL %s: %r" % (name, error))
    print("%d tests, %d failed" % (len(tests), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
