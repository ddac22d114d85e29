"""Deskew cases of the gate-level bench, from the reference model."""
import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_vectors as vectors  # noqa: E402

# Top scenarios of model/gen_vectors.py (channel, model run and files),
# shortened for gate-level run times and checked after the first marker
# rounds; skews and lane clock phases are the cases' own.
DEPTH = 8
DATA_WORDS = 200
# Data word 0 of a lane without skew is lane word TOP_LEAD + DEPTH / 2; its
# first marker comes MARK_OFFSET words later and the next 64 after that.
FIRST_DATA = vectors.TOP_LEAD + DEPTH // 2
SETTLE_WORD = FIRST_DATA + 3 + vectors.MARK_OFFSET + vectors.MARK_PERIOD + 15
# Lane words before this are all invalid and not sent by the gate bench.
FIRST_SENT = vectors.TOP_LEAD - 20
LAST_WORD = FIRST_DATA + 3 + DATA_WORDS
HALF = DEPTH // 2 - 1
PHASE0_DEG = (5, 2, -3, 6)
# Crossing cases: lanes 0 and 3 at the ends of the range, all four lane
# clocks at one phase, swept through the instants at which the first
# synchronizer stages of lanes 0 and 3 sample the pointer's priming step
CROSSING_SKEW = (-HALF, -1, 1, HALF)
CROSSING_LANES = (0, 3)
CROSSING_STEP_PS = 2
CROSSING_MARGIN_PS = 4
CROSSING_SEED = 330


def fixed(ps):
    return [(0, ps)]


def sweep(start, end):
    """A lane phase held to the settle word, then moved by a cycle over the checked words."""
    return [(0, start), (SETTLE_WORD, start), (LAST_WORD, end)]


def case_list():
    """(name, skew, phases, seed, kind): kind good or crossing (must pass), or bad (must fail)."""
    cases = []
    seed = 301
    for lane in range(4):
        for sign, word in ((-1, "minus"), (1, "plus")):
            skew = [0, 0, 0, 0]
            skew[lane] = sign * HALF
            cases.append((f"lane{lane}_{word}{HALF}", tuple(skew), [fixed(p) for p in (300, 700, 100, 500)],
                          seed, "good"))
            seed += 1
    cases.append(("ends_sweep", (-HALF, HALF, 0, 1),
                  [sweep(500, 1500), sweep(500, -500), sweep(200, 1200), sweep(800, -200)], seed, "good"))
    seed += 1
    # Every lane at both ends, the four lane clocks at one phase, a quarter
    # cycle further in each case: the ends are six cycles apart.
    for run in range(4):
        skew = ends(run)
        phases = [fixed(60 + 250 * run) for k in range(4)]
        cases.append((f"phase{run}", skew, phases, 315 + run, "good"))
    # Past the range at any lane phase: lanes 0 and 1 nine cycles apart,
    # which the cycle that each crossing may add or take cannot bring within
    # the largest stamp difference of EB_DEPTH - 1
    cases.append(("bad_minus4", (-HALF - 1, HALF + 2, 0, 0), [fixed(p) for p in (300, 700, 100, 500)], 314, "bad"))
    # The ends at four different phases: 6.75 cycles from the earliest lane
    # to the latest, which the round's cycle for the crossing takes
    for run in range(4):
        phases = [fixed(60 + 250 * ((run + k) % 4)) for k in range(4)]
        cases.append((f"spread{run}", ends(run), phases, 310 + run, "crossing"))
    return cases


def crossing_case(phase_ps):
    """A sweep case: every lane clock phase_ps after the core edge at the pins."""
    return (f"cross{phase_ps}", CROSSING_SKEW, [fixed(phase_ps) for k in range(4)], CROSSING_SEED, "crossing")


def priming_step():
    """The pointer bit that changes as the write count reaches the priming fill, and whether it rises."""
    width = (2 * DEPTH - 1).bit_length()
    offset = (1 << width) // 2 - DEPTH
    fill = DEPTH // 2 - 2

    # Cyclic Gray code of a count, as the buffer's package gives it
    def code(count):
        value = count + offset
        return value ^ (value >> 1)

    change = code(fill) ^ code(fill - 1)
    bit = change.bit_length() - 1
    return bit, bool(code(fill) & change)


def crossing_phases(instants):
    """Sweep phases (ps) over the instants of CROSSING_LANES, with a margin each side, and their midpoint."""
    chosen = [instants[lane] for lane in CROSSING_LANES]
    first = math.floor(min(chosen)) - CROSSING_MARGIN_PS
    last = math.ceil(max(chosen)) + CROSSING_MARGIN_PS
    middle = round(sum(chosen) / len(chosen))
    return sorted(set(range(first, last + 1, CROSSING_STEP_PS)) | {middle})


def ends(run):
    """Lanes 0 and 2 at one end, 1 and 3 at the other, the ends swapped in odd runs."""
    sign = -1 if run % 2 == 0 else 1
    return tuple(sign * HALF * (1 if k % 2 == 0 else -1) for k in range(4))


def write_case(name, skew, phases, seed, out_dir):
    """Run the model on one case and write its files; return the meta.txt path."""
    scenario = vectors.TopScenario(name, DATA_WORDS, seed, dict(phase0_deg=PHASE0_DEG), vectors.RESET_CFG.copy(),
                                   phases, settle=SETTLE_WORD, skew=skew)
    # gen_top writes under out_dir/cpr_top_tb and finds its scenario by name
    vectors.top_scenarios = lambda depth: [scenario]
    vectors.gen_top((name, DEPTH, out_dir))
    return os.path.join(out_dir, "cpr_top_tb", name, "meta.txt")


def read_meta(path):
    meta = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            parts = line.split(None, 1)
            if len(parts) == 2:
                meta[parts[0]] = parts[1].strip()
    return meta
