import argparse
import math
import os
import sys

from kingpost_model import (CELLS, OFFSET_GAIN, OFFSET_MID, SYMBOLS, TAPS, active_cells,
                            cell_chips, cell_register, chip_energy, correlate, play, register_bits,
                            rnd)
from stimulus import (NORM_SHIFT_LIMIT, Scenario, Slot, bent_decisions, cell_writes, channel_power,
                      config_packet, decision_packet, estimate_error_db, initial_taps_packet,
                      mean_chip_power, norm_register, quantize_taps, random_channel,
                      random_code_gains, random_decisions, random_samples, received_slot,
                      slot_writes)

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SERVING_LEVEL = 200                      # I or Q rms of the serving cell, sample LSBs
NEIGHBOUR_DB = (3, 6, 9)                 # neighbours below the serving cell
NOISE_RMS = 6
LEVELS = [SERVING_LEVEL] + [SERVING_LEVEL * 10 ** (-db / 20) for db in NEIGHBOUR_DB]
WEIGHTS = (128, 192, 224)
INITIAL_ERROR_DB = -6


class Case:
    def __init__(self, name, scenario):
        self.name = name
        self.scenario = scenario
        self.truth = []
        self.clipping = None
        self.folder = name

    @property
    def steps(self):
        return self.scenario.steps


def first_slot_group(scenario, slot, mask, stages, weights, loads):
    writes = slot_writes(mask, stages, weights) + scenario.all_writes() + slot.norm_writes()
    packets = [initial_taps_packet(c, scenario.estimate(c, INITIAL_ERROR_DB)) for c in loads]
    scenario.decisions(config_packet(writes), *packets, decision_packet(slot.decision_words()))


def next_slot_group(scenario, slot, mask, stages):
    writes = slot_writes(mask, stages, ()) + slot.norm_writes()
    scenario.decisions(config_packet(writes), decision_packet(slot.decision_words()))


def sequence_case(name, seed, masks, stages, loads_first=range(CELLS)):
    """Slots with the given masks, all cells configured once, loads in the first slot only."""
    case = Case(name, Scenario(seed, LEVELS, NOISE_RMS))
    for index, mask in enumerate(masks):
        slot = case.scenario.slot(active_cells(mask))
        case.scenario.samples(slot.samples)
        if index == 0:
            first_slot_group(case.scenario, slot, mask, stages, WEIGHTS[:stages], loads_first)
        else:
            next_slot_group(case.scenario, slot, mask, stages)
        case.truth.append(slot.channels)
    return case


# CASES

def case_full():
    return sequence_case("full", 101, [0xF] * 4, 3)


def case_partial():
    return sequence_case("partial", 102, [0x3] * 3, 2, loads_first=(0, 1))


def case_idle():
    case = Case("idle", Scenario(103, LEVELS, NOISE_RMS))
    slot = case.scenario.slot(range(CELLS))
    writes = slot_writes(0xF, 3, WEIGHTS) + case.scenario.all_writes() + slot.norm_writes()
    case.scenario.decisions(config_packet(writes))
    return case


def case_cells():
    return sequence_case("cells", 105, [0xF, 0x3, 0x1, 0xF], 3)


def case_first1():
    return sequence_case("first1", 106, [0x4, 0xF], 3, loads_first=())


def case_first2():
    return sequence_case("first2", 107, [0x6, 0xF], 3, loads_first=(1,))


def case_seeding():
    case = Case("seeding", Scenario(109, LEVELS, NOISE_RMS))
    scenario = case.scenario
    slot = scenario.slot(range(CELLS))
    scenario.samples(slot.samples)
    first_slot_group(scenario, slot, 0xF, 3, WEIGHTS, range(CELLS))
    case.truth.append(slot.channels)
    for mask, stages in ((0x3, 2), (0xF, 3)):
        slot = scenario.slot(active_cells(mask))
        scenario.samples(slot.samples)
        next_slot_group(scenario, slot, mask, stages)
        case.truth.append(slot.channels)
    return case


def case_random():
    case = Case("random", Scenario(104, LEVELS, NOISE_RMS))
    scenario = case.scenario
    rng = scenario.rng
    first = True
    for _ in range(6):
        cells = sorted(rng.sample(range(CELLS), rng.randint(1, CELLS)))
        mask = sum(1 << c for c in cells)
        stages = rng.randint(1, 3)
        weights = [rng.randint(0, 511) for _ in range(3)]

        # new code and midamble gains for the active cells
        writes = slot_writes(mask, stages, weights)
        if first:
            writes += scenario.all_writes()
            first = False
        for c in cells:
            regain(scenario, c)
            writes += [w for w in scenario.cells[c].writes
                       if w[0] == cell_register(c, OFFSET_MID)
                       or cell_register(c, OFFSET_GAIN) <= w[0] < cell_register(c, OFFSET_GAIN + 4)]

        slot = scenario.slot(cells)
        scenario.samples(slot.samples)
        writes += slot.norm_writes()

        packets = [config_packet(writes, header_bits=rng.getrandbits(28))]
        for c in range(CELLS):
            if rng.random() < 0.4:
                taps = scenario.estimate(c, INITIAL_ERROR_DB)
                packets.append(initial_taps_packet(c, taps, header_bits=rng.getrandbits(26) << 2,
                                                   high_bits=rng.getrandbits(8)))
        rng.shuffle(packets)
        packets.append(decision_packet(slot.decision_words(), header_bits=rng.getrandbits(28)))
        scenario.decisions(*packets)
        case.truth.append(slot.channels)
    return case


def regain(scenario, cell):
    rng = scenario.rng
    setup = scenario.cells[cell].setup()
    gains = random_code_gains(rng, rng.randint(1, 16), 0, 7)
    scenario.cells[cell].writes = cell_writes(cell, rng.randint(0, 15), setup.midamble_shifts,
                                              setup.basic_code, setup.scramble, gains)


def case_fullscale():
    case = Case("fullscale", Scenario(108, LEVELS, NOISE_RMS))
    scenario = case.scenario
    rng = scenario.rng
    normal_writes = [cell.writes for cell in scenario.cells]

    # full-scale samples against chips of +-31
    for cell in scenario.cells:
        setup = cell.setup()
        shifts = 0
        while bin(shifts).count("1") % 2 == 0:
            shifts = rng.getrandbits(8)
        cell.writes = cell_writes(cell.number, 31, shifts, setup.basic_code, setup.scramble,
                                  [15] * 16)
    slot = scenario.slot(range(CELLS), decisions=bent_decisions)
    chips = cell_chips(scenario.cells[0].setup(), slot.decisions[0])
    slot.samples = [(2047 if x[0] >= 0 else -2048, 2047 if x[1] >= 0 else -2048) for x in chips]
    scenario.samples(slot.samples)
    writes = slot_writes(0xF, 3, (256, 384, 511)) + scenario.all_writes() + slot.norm_writes()
    scenario.decisions(config_packet(writes), decision_packet(slot.decision_words()))
    case.truth.append(slot.channels)

    # strong neighbour with wrong initial taps, every stage at weight 511
    for cell, writes in zip(scenario.cells, normal_writes):
        cell.writes = writes
    strong = scenario.cells[1]
    strong.level = 2 * SERVING_LEVEL
    scenario.set_channel(strong)
    slot = scenario.slot(range(CELLS))
    scenario.samples(slot.samples)
    wrong = random_channel(rng, channel_power(strong.level, mean_chip_power(strong.setup())))
    loads = [initial_taps_packet(c, scenario.estimate(c, INITIAL_ERROR_DB)) for c in (0, 2, 3)]
    loads.append(initial_taps_packet(1, quantize_taps(wrong)))
    writes = slot_writes(0xF, 3, (511, 511, 511)) + scenario.all_writes() + slot.norm_writes()
    scenario.decisions(config_packet(writes), *loads, decision_packet(slot.decision_words()))
    case.truth.append(slot.channels)
    return case


def with_extra_bits(rng, writes):
    return [(address, value | (rng.getrandbits(24) & ~register_bits(address) & 0xFFFFFF))
            for address, value in writes]


def case_errors():
    case = Case("errors", Scenario(110, LEVELS, NOISE_RMS))
    scenario = case.scenario
    rng = scenario.rng

    # before any complete slot: junk configuration, unknown packets, an unpaired decision
    # packet, good loads, then a short and a long load that clear two of the flags
    slot = scenario.slot(range(CELLS))
    writes = slot_writes(0xF, 3, WEIGHTS) + scenario.all_writes() + slot.norm_writes()
    unknown = [(address, rng.getrandbits(24))
               for address in (0x04, 0x0F, 0x1F, 0x2F, 0x3F, 0x4F, 0x50, 0x5A, 0x8C, 0xFF)]
    writes = with_extra_bits(rng, writes)
    mixed = writes[:5] + unknown[:5] + writes[5:] + unknown[5:]
    loads = [initial_taps_packet(c, scenario.estimate(c, INITIAL_ERROR_DB)) for c in range(CELLS)]
    short_load = initial_taps_packet(2, scenario.estimate(2, INITIAL_ERROR_DB))[:9]
    long_load = initial_taps_packet(3, scenario.estimate(3, INITIAL_ERROR_DB)) + [0x123456] * 3
    early = decision_packet(slot.decision_words())
    scenario.decisions([0x0ABCDEF0, 1, 2], config_packet(mixed, header_bits=0x0FFFFFFF),
                       [0xF0000000], early, *loads, [0x50000000, 7], short_load, long_load)

    # short and long decision packets leave the slot waiting, a good one pairs, and a
    # second good one finds no slot waiting
    scenario.samples(slot.samples)
    packet = decision_packet(slot.decision_words())
    scenario.decisions(packet[:1 + SYMBOLS * 2 + 5], packet + [rng.getrandbits(32)] * 4,
                       [0x4000_0000, 3, 4], [0xA000_0000, 5], packet, packet)
    case.truth.append(slot.channels)

    # a short slot and a long slot are discarded; a stage count of 0 acts as 1
    scenario.samples(random_samples(rng, 500))
    scenario.samples(random_samples(rng, 864 + 7))
    slot = scenario.slot(range(CELLS))
    scenario.samples(slot.samples)
    scenario.decisions(config_packet([]),
                       config_packet(slot_writes(0xF, 0, ()) + slot.norm_writes()),
                       decision_packet(slot.decision_words()))
    case.truth.append(slot.channels)

    # two complete slots waiting: the first decision packet pairs with the older
    older = scenario.slot([0, 2])
    newer = scenario.slot([1, 3])
    scenario.samples(older.samples)
    scenario.samples(newer.samples)
    scenario.decisions(config_packet(slot_writes(0x5, 2, ()) + older.norm_writes()),
                       decision_packet(older.decision_words()),
                       config_packet(slot_writes(0xA, 3, ()) + newer.norm_writes()),
                       decision_packet(newer.decision_words()))
    case.truth += [older.channels, newer.channels]

    # no active cell: a late empty decision packet, then a good one; taps load for cell 3
    scenario.samples(scenario.slot([]).samples)
    scenario.decisions(config_packet(slot_writes(0x0, 2, ())),
                       initial_taps_packet(3, scenario.estimate(3, INITIAL_ERROR_DB)),
                       [0x2000_0000, 0], [0x2000_0000])
    case.truth.append({})

    # four cells again, cell 3 seeded from the load made while it sat out
    slot = scenario.slot(range(CELLS))
    scenario.samples(slot.samples)
    next_slot_group(scenario, slot, 0xF, 3)
    case.truth.append(slot.channels)
    return case


# SATURATION CASES
# A case's `clipping` gives, for every slot, the stages in which the normalizer must clip, and main()
# fails the case where the model clips elsewhere.

PAIR_TAP = complex(480, 160)              # tap units, so that 2h stays in range and 5h clips
PART_I = 0
PART_Q = 1


def one_tap_channel(k, value):
    channel = [0j] * TAPS
    channel[k] = value
    return channel


def norm_for_tap(value, target):
    """Gain and shift, largest shift first, that take the sum `value` to `target` before saturation."""
    for shift in range(NORM_SHIFT_LIMIT, -1, -1):
        estimate = round(target * 2 ** shift / value)
        for gain in (estimate - 1, estimate, estimate + 1):
            if 0 < gain < 1 << 16 and rnd(value * gain, shift) == target:
                return gain, shift
    raise ValueError("no normalizer setting takes %d to %d" % (value, target))


def direct_slot(scenario, plan):
    """Cells on one-tap channels whose residual is the received slot itself.

    That holds for a lone cell, and for several cells from zero seeds in one stage. plan maps a cell
    to (k, channel tap, part, target), and the cell's normalizer takes that part of tap k to the
    target; a target of None keeps the energy rule."""
    rng = scenario.rng
    words = {}
    chips = {}
    for cell in plan:
        words[cell] = random_decisions(rng)
        chips[cell] = cell_chips(scenario.cells[cell].setup(), words[cell])
    contributions = [(one_tap_channel(k, value), chips[cell]) for cell, (k, value, _, _) in plan.items()]
    samples = received_slot(rng, contributions, scenario.noise_rms)
    norms = {}
    for cell, (k, _, part, target) in plan.items():
        if target is None:
            norms[cell] = norm_register(chip_energy(chips[cell]))
        else:
            norms[cell] = norm_for_tap(correlate(samples, chips[cell])[k][part], target)
    return Slot(samples, words, norms, {})


def share_chips(scenario, source, cell):
    setup = scenario.cells[source].setup()
    scenario.cells[cell].writes = cell_writes(cell, setup.midamble_gain, setup.midamble_shifts,
                                              setup.basic_code, setup.scramble, setup.code_gains)


# Cells 0 and 1 share their chips, so each one's replica enters the other's residual in full. With
# the channel tap h and unit gain, a stage gives t0 = h - w t1 and t1 = h - w t0 from the previous
# stage's taps (or the seeds), which lets the seeds and weights choose the stages that clip.
def pair_slot(scenario):
    rng = scenario.rng
    words = random_decisions(rng)
    chips = cell_chips(scenario.cells[0].setup(), words)
    samples = received_slot(rng, [(one_tap_channel(0, PAIR_TAP), chips)], scenario.noise_rms)
    norm = norm_register(chip_energy(chips))
    return Slot(samples, {0: words, 1: words}, {0: norm, 1: norm}, {})


def seed_taps(scale):
    return quantize_taps(one_tap_channel(0, scale * PAIR_TAP))


def sat_group(scenario, slot, mask, stages, weights=(), loads=None, first=False):
    writes = slot_writes(mask, stages, weights)
    if first:
        writes += scenario.all_writes()
    writes += slot.norm_writes()
    packets = [initial_taps_packet(c, taps) for c, taps in (loads or {}).items()]
    scenario.decisions(config_packet(writes), *packets, decision_packet(slot.decision_words()))


def sat_case(name, seed, folder=None):
    case = Case(name, Scenario(seed, LEVELS, NOISE_RMS))
    case.clipping = []
    if folder:
        case.folder = os.path.join(folder, name)
    return case


def pair_slots(case, plans):
    scenario = case.scenario
    share_chips(scenario, 0, 1)
    for index, (weights, seeds, clipping) in enumerate(plans):
        slot = pair_slot(scenario)
        scenario.samples(slot.samples)
        loads = {c: seed_taps(scale) for c, scale in enumerate(seeds)}
        sat_group(scenario, slot, 0x3, len(weights), weights, loads, first=index == 0)
        case.clipping.append(clipping)
        case.truth.append({})


def direct_slots(case, plans):
    scenario = case.scenario
    for plan, stages, clipping in plans:
        if plan:
            slot = direct_slot(scenario, plan)
            loads = {c: seed_taps(0) for c in plan} if len(plan) > 1 else None
        else:
            slot = scenario.slot([])
            loads = None
        scenario.samples(slot.samples)
        mask = sum(1 << c for c in plan)
        sat_group(scenario, slot, mask, stages, loads=loads, first=not case.clipping)
        case.clipping.append(clipping)
        case.truth.append({})


def case_satlast():
    case = sat_case("satlast", 111)
    pair_slots(case, [((256, 511), (3, 0), [False, True]),
                      ((256, 384, 511), (0, -1), [False, False, True]),
                      ((256, 0), (0, 0), [False, False])])
    return case


def case_satearly():
    case = sat_case("satearly", 112)
    pair_slots(case, [((256, 0), (0, -4), [True, False]),
                      ((256, 511, 0), (0, -4), [True, True, False])])
    return case


def case_satparts():
    case = sat_case("satparts", 113)
    direct_slots(case, [({0: (0, complex(1000, 300), PART_I, 2400)}, 1, [True]),
                        ({1: (5, complex(300, -1000), PART_Q, -2400)}, 2, [True, True]),
                        ({2: (10, complex(-1000, 300), PART_I, -2400)}, 1, [True]),
                        ({3: (15, complex(-300, 1000), PART_Q, 2400)}, 2, [True, True]),
                        ({0: (7, complex(1000, -300), PART_I, 2400),
                          3: (2, complex(700, 300), PART_I, None)}, 1, [True]),
                        ({1: (12, complex(-700, 300), PART_I, None),
                          2: (4, complex(300, -1000), PART_Q, -2400)}, 1, [True])])
    return case


def case_satbounds():
    case = sat_case("satbounds", 114)
    direct_slots(case, [({0: (3, complex(900, 200), PART_I, 2047)}, 1, [False]),
                        ({1: (8, complex(200, 900), PART_Q, 2048)}, 1, [True]),
                        ({2: (12, complex(200, -900), PART_Q, -2048)}, 1, [False]),
                        ({3: (1, complex(-900, -200), PART_I, -2049)}, 1, [True])])
    return case


def case_satstall():
    case = sat_case("satstall", 115)
    direct_slots(case, [({0: (2, complex(1000, 300), PART_I, 2600)}, 3, [True] * 3),
                        ({1: (9, complex(300, 1000), PART_Q, 1600)}, 3, [False] * 3),
                        ({2: (14, complex(-1000, 300), PART_I, -2600)}, 3, [True] * 3),
                        ({3: (6, complex(300, -1000), PART_Q, -1600)}, 3, [False] * 3)])
    return case


def case_satempty():
    case = sat_case("satempty", 116)
    direct_slots(case, [({0: (4, complex(1000, 300), PART_I, 2600)}, 2, [True] * 2),
                        ({}, 1, [False]),
                        ({3: (11, complex(300, -1000), PART_Q, -2600)}, 1, [True]),
                        ({}, 2, [False] * 2)])
    return case


def case_satclear():
    case = sat_case("satclear", 117)
    direct_slots(case, [({}, 1, [False]),
                        ({1: (3, complex(300, 1000), PART_Q, 1500)}, 2, [False] * 2)])
    return case


# The later saturation cases are written one level down, in saturation/.
def case_satstages():
    case = sat_case("satstages", 118, "saturation")
    direct_slots(case, [({0: (3, complex(1000, 300), PART_I, 2400)}, 0, [True]),
                        ({1: (8, complex(300, -1000), PART_Q, -2048)}, 0, [False]),
                        ({2: (13, complex(300, -1000), PART_Q, -2049)}, 1, [True]),
                        ({3: (6, complex(1000, -300), PART_I, 2047)}, 1, [False]),
                        ({0: (10, complex(700, 300), PART_I, None),
                          2: (1, complex(-300, -1000), PART_Q, -2049)}, 0, [True]),
                        ({1: (5, complex(-700, 300), PART_I, None),
                          3: (14, complex(300, 700), PART_Q, None)}, 1, [False])])
    return case


def case_satabort():
    case = sat_case("satabort", 119, "saturation")
    direct_slots(case, [({0: (2, complex(1000, 300), PART_I, 2400),
                          1: (9, complex(-700, 300), PART_I, None)}, 1, [True]),
                        ({3: (0, complex(300, 1000), PART_Q, 2400)}, 1, [True])])
    return case


CASES = [case_full, case_partial, case_idle, case_random, case_cells, case_first1, case_first2,
         case_fullscale, case_seeding, case_errors, case_satlast, case_satearly, case_satparts,
         case_satbounds, case_satstall, case_satempty, case_satclear, case_satstages,
         case_satabort]


# FILES

def hex_text(values, digits):
    lines = ["%08x" % len(values)] + ["%0*x" % (digits, value) for value in values]
    return "\n".join(lines) + "\n"


def case_files(steps, tap_stream):
    step_words = []
    samples = []
    decisions = []
    for kind, words in steps:
        if kind == "smp":
            step_words.append(len(words))
            samples += [(last << 24) | data for last, data in words]
        else:
            step_words.append((1 << 31) | len(words))
            decisions += [(last << 32) | data for last, data in words]
    return {
        "steps.hex": hex_text(step_words, 8),
        "smp.hex": hex_text(samples, 7),
        "dec.hex": hex_text(decisions, 9),
        "tap.hex": hex_text([(last << 32) | data for last, data in tap_stream], 9),
    }


def write_files(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as file:
            file.write(text)


def differing_files(folder, files):
    differing = []
    for name, text in files.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            differing.append(name + " (missing)")
            continue
        with open(path) as file:
            if file.read() != text:
                differing.append(name)
    return differing


# FIGURES

def error_db(estimates, channels):
    error = 0.0
    power = 0.0
    for cell, channel in channels.items():
        error += sum(abs(complex(*e) - h) ** 2 for e, h in zip(estimates[cell], channel))
        power += sum(abs(h) ** 2 for h in channel)
    return 10 * math.log10(error / power)


def convergence(records, truth):
    """Tap error against the true channels, seeds then each stage, in dB of channel power."""
    rows = []
    for record, channels in zip(records, truth):
        if not channels:
            rows.append(([], {}))
            continue
        row = [error_db(record.seeds, channels)]
        row += [error_db(taps, channels) for taps in record.stage_taps]
        per_cell = {c: [estimate_error_db(record.seeds[c], h)]
                    + [estimate_error_db(taps[c], h) for taps in record.stage_taps]
                    for c, h in channels.items()}
        rows.append((row, per_cell))
    return rows


def summary(case, tap_stream, records):
    sample_count = sum(len(w) for k, w in case.steps if k == "smp")
    decision_count = sum(len(w) for k, w in case.steps if k == "dec")
    line = "%-10s %2d steps %5d samples %5d decision words %2d slots %4d tap words" % (
        case.name, len(case.steps), sample_count, decision_count, len(records), len(tap_stream))
    if records:
        line += "  largest |C| %d" % max(r.largest_sum for r in records)
        line += "  SAT in %d" % sum(r.saturated for r in records)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = [build.__name__[len("case_"):] for build in CASES]
    unknown = [name for name in args.names if name not in names]
    if unknown:
        parser.error("no case named " + ", ".join(unknown))

    failures = 0
    for build, name in zip(CASES, names):
        if args.names and name not in args.names:
            continue
        case = build()
        tap_stream, records = play(case.steps)
        clipping = [record.stage_clipped for record in records]
        if case.clipping is not None and clipping != case.clipping:
            failures += 1
            print("%-10s clips in other stages than planned: %s, planned %s" % (name, clipping,
                                                                                 case.clipping))
            continue
        files = case_files(case.steps, tap_stream)
        folder = os.path.join(args.out, case.folder)
        if args.check:
            differing = differing_files(folder, files)
            if differing:
                failures += 1
                print("%-10s differs from the model: %s" % (name, ", ".join(differing)))
                continue
        else:
            write_files(folder, files)
        print(summary(case, tap_stream, records))
        if name == "full" or args.verbose:
            for index, (row, per_cell) in enumerate(convergence(records, case.truth)):
                if not per_cell:
                    continue
                figures = " ".join("%6.1f" % v for v in row)
                print("  slot %d error dB (seed, stages): %s" % (index, figures))
                if args.verbose:
                    for cell, values in per_cell.items():
                        print("    cell %d: %s" % (cell, " ".join("%6.1f" % v for v in values)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
