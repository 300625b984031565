#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases  # noqa: E402
import npml_model as model  # noqa: E402

FROZEN = 10 ** 9  # update delay that keeps every update out of the run


def check(condition, text):
    print("%-4s %s" % ("ok" if condition else "FAIL", text))
    return bool(condition)


def several_sectors(seed, white, rho=0.0, jitter=0.0, zones=(0, 0, 3, 0)):
    """Four sectors: mid-block start, a gap of 5, back to back, and one end at
    block address 255."""
    rng = np.random.default_rng(seed)
    target = cases.DEFAULT_TARGET
    taps = model.tap_levels(target)
    stimulus = cases.Stimulus(rng)
    stimulus.idle(70)
    for steps, gap in ((300, 5), (420, 0), (371, 0), (260, 0)):
        bits = cases.random_bits(rng, steps)
        stimulus.sector(bits, cases.channel(bits, taps, rng, white=white, rho=rho, jitter=jitter))
        stimulus.idle(gap, junk=True)
    stimulus.drain()
    sets = cases.zone_table({zone: cases.neutral_sets(60 + 20 * zone) for zone in zones})
    return stimulus, target, sets, list(zones)


# TABLES

def check_logvar():
    index = np.arange(32)
    computed = np.floor(8 * np.log(256 / (8 * index + 4)) + 0.5).astype(np.int64)
    plan = [33, 24, 20, 18, 16, 14, 13, 12, 11, 10, 9, 8, 8, 7, 6, 6,
            5, 5, 4, 4, 4, 3, 3, 2, 2, 2, 2, 1, 1, 1, 0, 0]
    good = check(np.array_equal(computed, model.LOGVAR), "LOGVAR equals round(8 ln(256/(8i+4)))")
    return check(list(model.LOGVAR) == plan, "LOGVAR equals the typed-in table") and good


# BRANCH METRIC BY HAND

def check_branch_metric():
    # Target h = 12, 6, -1. Branch s' = 1011, j = 10, so bits a(2m-4..2m+1) are
    # 1 0 1 0 1 1 and the ideal samples are 5, -5, 5, 19.
    # Samples 7, -9 (previous step) and 4, 22 give n = 2, -4, -1, 3.
    # p1 = 128, p2 = -64: P(2m) = -640 -> -2, e(2m) = 1; P(2m+1) = 128 -> 1
    # (half rounds up), e(2m+1) = 2.
    # w = 100: q = 116 >> 5 = 3 and 416 >> 5 = 13; lam = LOGVAR[12] = 8;
    # bm = 3 + 13 + 16 = 32. S1 = -5, S2 = -2, so dp1 = dp2 = 0; v = 16, dw = 0.
    ideal = model.ideal_levels(*model.tap_levels(cases.DEFAULT_TARGET))
    branch = 4 * 0b1011 + 0b10
    entries = np.full(model.BRANCHES, model.pack_entries(128, -64, 100, model.LOGVAR[100 >> 3]))
    bank = model.SetBank(entries, 0)
    bm, dp1, dp2, dw = model.branch_values(bank, ideal, (4, 22), (7, -9))
    levels = [int(level[branch]) for level in ideal]
    good = check(levels == [5, -5, 5, 19], "ideal samples of branch (11, 2) are 5, -5, 5, 19")
    return check((bm[branch], dp1[branch], dp2[branch], dw[branch]) == (32, 0, 0, 0),
                 "branch (11, 2) metric 32 with deltas 0, 0, 0 as worked by hand") and good


# SECTOR START BY HAND

def check_sector_start():
    # Two noiseless sectors of all ones run back to back on target 12, 6, -1,
    # so every sample is 17 and the first step of B has A's last samples
    # behind it. Branch (15, 0) has ideal samples 7, 19, 17, 17. With n(2m-2)
    # and n(2m-1) forced to 0 and n(2m) = n(2m+1) = 0, both errors are 0 and
    # bm = 2 lam = 16, the same as on the true branch (15, 3).
    # With A's samples as history, n = 10, -2, 0, 0: P(2m) = -896 -> -3, e = 3,
    # q = 916 >> 5 = 28; P(2m+1) = 128 -> 1, e = -1, q = 3; bm = 47. A history
    # cleared to 0 gives n = -7, -19, 0, 0 and bm = 294.
    # Sets are held, so the four branches of a tile tie, j* = 0 everywhere and
    # S2 = 0 for every winner. Tile 15 adapts by dp1 = 0, dp2 = 0, dw = +2.
    target = cases.DEFAULT_TARGET
    level = sum(model.tap_levels(target))
    stimulus = cases.Stimulus(np.random.default_rng(15))
    stimulus.idle(6)
    for _ in range(2):
        stimulus.sector(np.ones(2 * model.MIN_SECTOR, dtype=np.int64), np.full(2 * model.MIN_SECTOR, level))
    stimulus.drain()
    entries = np.full(model.BRANCHES, model.pack_entries(128, -64, 100, model.LOGVAR[100 >> 3]))
    record, _, _, _ = model.detect(stimulus.words(), target, cases.zone_table({0: entries}), [0, 0],
                                   update_delay=FROZEN)
    first = np.nonzero(record["first"])[0][1]
    bm = record["bm"][first]

    ideal = model.ideal_levels(*model.tap_levels(target))
    carried, _, _, _ = model.branch_values(model.SetBank(entries, 0), ideal, (level, level), (level, level))
    good = check(level == 17 and carried[60] == 47,
                 "branch (15, 0) metric 47 with the previous sector's samples as history")
    good &= check(bm[60] == 16 and bm[63] == 16,
                  "branches (15, 0) and (15, 3) have metrics %d and %d in the first step after a noiseless "
                  "sector (16 by hand)" % (bm[60], bm[63]))
    good &= check(np.all(bm.reshape(model.STATES, 4) == bm[::4, None]),
                  "the four branches of every tile have one metric in a sector's first step")
    winner = tuple(int(record[field][first][15]) for field in ("decision", "dp1", "dp2", "dw"))
    good &= check(winner == (0, 0, 0, 2) and not np.any(record["dp2"][first]),
                  "first-step updates: every dp2 is 0, tile 15 adapts branch %d by %d, %d, %+d "
                  "(0 by 0, 0, +2 by hand)" % winner)
    return good


# TRACEBACK

def closed_form(record):
    """Each step traced from the best state at its sector end or at the last
    address of the next block, whichever comes first."""
    cycles = record["cycle"]
    number_of = {int(cycle): number for number, cycle in enumerate(cycles)}
    sector_end = {}
    for number in np.nonzero(record["last"])[0]:
        sector_end[int(record["sector"][number])] = int(cycles[number])
    outputs = []
    for number, cycle in enumerate(cycles):
        limit = (int(cycle) // model.BLOCK + 2) * model.BLOCK - 1
        point = number_of[min(sector_end[int(record["sector"][number])], limit)]
        state = int(record["best"][point])
        while point > number:
            state = (state >> 2) + 4 * int(record["decision"][point, state])
            point -= 1
        bits = ((state >> 1) & 1) | ((state & 1) << 1)
        outputs.append((int(cycle) + model.DECISION_LATENCY, bits,
                        int(record["first"][number]), int(record["last"][number])))
    return outputs


def check_zero_noise():
    # A zone used twice would come back adapted, so every swap here is to a new zone.
    stimulus, target, sets, zones = several_sectors(11, white=0.0, zones=(0, 0, 3, 4))
    good = True
    frozen = model.run(stimulus.words(), target, sets, zones, update_delay=FROZEN)
    wrong = cases.bit_errors(frozen.outputs, stimulus.truth)
    good &= check(wrong == 0, "zero noise, sets held: traceback gives the written bits (%d errors in %d)"
                  % (wrong, 2 * len(frozen.outputs)))
    adapted = model.run(stimulus.words(), target, sets, zones)
    full = model.full_length_decisions(adapted.trace)
    good &= check(adapted.outputs == full, "zero noise, sets adapting: traceback equals full-length Viterbi")
    good &= check(frozen.outputs == model.full_length_decisions(frozen.trace),
                  "zero noise, sets held: traceback equals full-length Viterbi")
    wrong = cases.bit_errors(adapted.outputs, stimulus.truth)
    print("     (zero noise, sets adapting: %d bit errors in %d)" % (wrong, 2 * len(adapted.outputs)))
    return good


def check_traceback_forms():
    stimulus, target, sets, zones = several_sectors(12, white=2.0, rho=0.4, jitter=1.2)
    record, _, _, _ = model.detect(stimulus.words(), target, sets, zones)
    reference = model.traceback(record)
    good = check(reference == closed_form(record), "block traceback equals the closed form")
    rng = np.random.default_rng(13)
    stale = (rng.integers(0, 4, (4, model.BLOCK, model.STATES)), rng.integers(0, 16, (4, model.BLOCK)))
    good &= check(reference == model.traceback(record, stale), "unwritten bank contents never reach an output")
    cycles = [output[0] - model.DECISION_LATENCY for output in reference]
    good &= check(cycles == list(record["cycle"]), "one output per step at c + 1048")
    return good


# UPDATE TIMING

def apply_best(bank, record, number):
    best = int(record["best"][number])
    branch = np.array([4 * best + record["decision"][number][best]])
    bank.apply(branch, record["dp1"][number][best:best + 1], record["dp2"][number][best:best + 1],
               record["dw"][number][best:best + 1])


def check_update_visibility():
    stimulus, target, sets, zones = several_sectors(14, white=2.0, rho=0.4, jitter=1.2)
    record, _, _, _ = model.detect(stimulus.words(), target, sets, zones)
    _, _, _, data0, data1 = model.unpack_stim(stimulus.words())
    ideal = model.ideal_levels(*model.tap_levels(target))
    memory = np.array(sets)
    bank = None
    banks = []
    landed = 0
    mismatches = 0
    previous = None
    for number, cycle in enumerate(record["cycle"]):
        while landed < number and record["cycle"][landed] <= cycle - 12:
            apply_best(banks[landed], record, landed)
            landed += 1
        if record["first"][number]:
            zone = zones[int(record["sector"][number])]
            if bank is None or zone != bank.zone:
                while landed < number:
                    apply_best(banks[landed], record, landed)
                    landed += 1
                if bank is not None:
                    memory[bank.zone] = bank.entries()
                bank = model.SetBank(memory[zone], zone)
            previous = None
        banks.append(bank)
        samples = (int(data0[cycle]), int(data1[cycle]))
        bm, _, _, _ = model.branch_values(bank, ideal, samples, previous)
        mismatches += int(not np.array_equal(bm, record["bm"][number]))
        previous = samples
    return check(mismatches == 0, "every step sees exactly the updates of steps 12 or more cycles before it "
                 "(%d steps replayed)" % len(record["cycle"]))


# SECTOR FRAMING

def check_markers():
    case = cases.case_markers()
    valid, start, end, _, _ = model.unpack_stim(case["stimulus"].words())
    steps, errors, still_open = model.frame_sectors(valid, start, end)
    good = check(model.errors_word(errors) == 0x00070304,
                 "markers case counts 4 marker, 3 short and 7 gap faults (ERRORS 0x00070304)")
    lengths = [sum(1 for step in steps if step.sector == sector) for sector in range(3)]
    good &= check(lengths == [256, 300, 270] and not still_open, "markers case sectors are 256, 300 and 270 steps")
    return good


def main():
    results = [
        check_logvar(),
        check_branch_metric(),
        check_sector_start(),
        check_zero_noise(),
        check_traceback_forms(),
        check_update_visibility(),
        check_markers(),
    ]
    failed = results.count(False)
    print("%d of %d checks failed" % (failed, len(results)) if failed else "all checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
