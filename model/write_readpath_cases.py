import argparse
import os
import sys

from kingpost_model import TAPS, active_cells, play, tap_word
from stimulus import (Scenario, config_packet, decision_packet, initial_taps_packet, random_samples,
                      slot_writes)
from write_cases import (CASES_DIR, INITIAL_ERROR_DB, LEVELS, NOISE_RMS, WEIGHTS, Case, case_files,
                         differing_files, hex_text, next_slot_group, write_files)

READPATH_DIR = "readpath"
LONG_SLOT = 1728


# GROUPS

def group(scenario, slot, mask, stages, weights=(), loads=(), first=False):
    """Configuration, initial taps and decisions of one slot, as one decision-stream step."""
    writes = slot_writes(mask, stages, weights)
    if first:
        writes += scenario.all_writes()
    writes += slot.norm_writes()
    packets = [initial_taps_packet(c, scenario.estimate(c, INITIAL_ERROR_DB)) for c in loads]
    scenario.decisions(config_packet(writes), *packets, decision_packet(slot.decision_words()))


# CASES

# Every slot after the second waits for a slot buffer, since the decisions of a slot follow the samples
# of the slot after it. Each buffer is then handed back to the writer with a sample waiting.
def case_release():
    case = Case("release", Scenario(201, LEVELS, NOISE_RMS))
    scenario = case.scenario
    plan = [(0xF, 3, range(4)), (0x3, 1, ()), (0x5, 2, (2,)), (0xF, 1, ()), (0x9, 2, (3,)), (0x6, 3, ())]
    slots = [scenario.slot(active_cells(mask)) for mask, _, _ in plan]
    scenario.samples(slots[0].samples)
    for index, (mask, stages, loads) in enumerate(plan):
        if index + 1 < len(slots):
            scenario.samples(slots[index + 1].samples)
        group(scenario, slots[index], mask, stages, WEIGHTS[:stages], loads, first=index == 0)
        case.truth.append(slots[index].channels)
    return case


# Four cells convolve one after another in every round, with seeds from loaded taps, from zero and
# from the latest final taps, so that every tap-file load between two convolutions changes tap 0.
def case_tapload():
    case = Case("tapload", Scenario(202, LEVELS, NOISE_RMS))
    scenario = case.scenario
    plan = [(0xF, 3, (0, 2)), (0xF, 3, (1,)), (0xD, 3, (3,)), (0xF, 2, ())]
    for index, (mask, stages, loads) in enumerate(plan):
        slot = scenario.slot(active_cells(mask))
        scenario.samples(slot.samples)
        group(scenario, slot, mask, stages, WEIGHTS[:stages], loads, first=index == 0)
        case.truth.append(slot.channels)
    return case


# Each slot's samples and decisions follow the previous slot's decisions at once, so the bench can
# hold the decisions under the lock and the samples behind two busy buffers while slots are processed.
def case_backpressure():
    case = Case("backpressure", Scenario(203, LEVELS, NOISE_RMS))
    scenario = case.scenario
    plan = [(0xF, 3, range(4)), (0x3, 2, ()), (0xF, 1, (1,)), (0x6, 3, ()), (0x1, 2, ()), (0xF, 2, (0, 3))]
    for index, (mask, stages, loads) in enumerate(plan):
        slot = scenario.slot(active_cells(mask))
        scenario.samples(slot.samples)
        group(scenario, slot, mask, stages, WEIGHTS[:stages], loads, first=index == 0)
        case.truth.append(slot.channels)
    return case


# A run of 1,728 samples with smp_tlast on its last sample only is discarded whole, since the slot is
# dropped at its 864th sample and the rest up to the tlast with it. The decision packet after it finds
# no slot waiting. The first long run comes while the other buffer holds a complete slot, the second
# with both buffers free.
def case_longslot():
    case = Case("longslot", Scenario(204, LEVELS, NOISE_RMS))
    scenario = case.scenario
    rng = scenario.rng

    first = scenario.slot(range(4))
    scenario.samples(first.samples)
    scenario.samples(random_samples(rng, LONG_SLOT))
    unpaired = scenario.slot(range(4))
    writes = slot_writes(0xF, 2, WEIGHTS[:2]) + scenario.all_writes() + first.norm_writes()
    scenario.decisions(config_packet(writes), decision_packet(first.decision_words()),
                       decision_packet(unpaired.decision_words()))
    case.truth.append(first.channels)

    slot = scenario.slot(range(4))
    scenario.samples(slot.samples)
    next_slot_group(scenario, slot, 0xF, 2)
    case.truth.append(slot.channels)

    scenario.samples(random_samples(rng, LONG_SLOT))
    unpaired = scenario.slot([0, 1])
    scenario.decisions(config_packet(slot_writes(0x3, 1, ())),
                       decision_packet(unpaired.decision_words()))

    slot = scenario.slot([0, 1])
    scenario.samples(slot.samples)
    next_slot_group(scenario, slot, 0x3, 1)
    case.truth.append(slot.channels)
    return case


CASES = [case_release, case_tapload, case_backpressure, case_longslot]


# CONVOLUTION TAPS
# The taps of every convolution phase, in the order in which the phases run, as tap words.

def convolution_phases(records):
    phases = []
    for record in records:
        cells = active_cells(record.mask)
        phases += [(cell, record.seeds[cell]) for cell in cells]
        for stage in range(1, record.stages):
            phases += [(cell, record.stage_taps[stage - 1][cell]) for cell in cells]
    return phases


def convolution_file(records):
    words = []
    for cell, taps in convolution_phases(records):
        words += [tap_word(cell, k, taps[k]) for k in range(TAPS)]
    return hex_text(words, 8)


def loads_changing_tap_zero(records):
    """Tap-file loads between two convolutions of a slot, and how many of them change tap 0."""
    loads = 0
    changing = 0
    for record in records:
        cells = active_cells(record.mask)
        rounds = [[record.seeds[c] for c in cells]]
        rounds += [[record.stage_taps[stage - 1][c] for c in cells] for stage in range(1, record.stages)]
        for taps in rounds:
            for previous, following in zip(taps, taps[1:]):
                loads += 1
                changing += previous[0] != following[0]
    return loads, changing


def long_runs(steps):
    return sum(1 for kind, words in steps if kind == "smp" and len(words) == LONG_SLOT)


# FILES

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()

    failures = 0
    for build in CASES:
        case = build()
        name = case.name
        tap_stream, records = play(case.steps)
        loads, changing = loads_changing_tap_zero(records)
        if name == "tapload" and (loads == 0 or changing != loads):
            failures += 1
            print("%-12s %d of %d loads between convolutions change tap 0, all must" % (name, changing, loads))
            continue
        if name == "longslot" and long_runs(case.steps) != 2:
            failures += 1
            print("%-12s holds %d runs of %d samples, not 2" % (name, long_runs(case.steps), LONG_SLOT))
            continue
        files = case_files(case.steps, tap_stream)
        files["conv.hex"] = convolution_file(records)
        folder = os.path.join(args.out, READPATH_DIR, name)
        if args.check:
            differing = differing_files(folder, files)
            if differing:
                failures += 1
                print("%-12s differs from the model: %s" % (name, ", ".join(differing)))
                continue
        else:
            write_files(folder, files)
        samples = sum(len(words) for kind, words in case.steps if kind == "smp")
        print("%-12s %2d steps %5d samples %2d slots %4d tap words %3d convolutions, %d loads between "
              "convolutions" % (name, len(case.steps), samples, len(records), len(tap_stream),
                                len(convolution_phases(records)), loads))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
