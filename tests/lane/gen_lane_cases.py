#!/usr/bin/env python3
# ============================================================================
# gen_lane_cases.py   Pixel lane case vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import stc_model

# ----------------------------------------------------------------------------
# Lane inputs and codes
# ----------------------------------------------------------------------------

INPUTS = [
    ("covered",   1),
    ("zpass",     1),
    ("stored",    8),
    ("ref_value", 8),
    ("cmask",     8),
    ("wmask",     8),
    ("func",      3),
    ("op_sfail",  3),
    ("op_zfail",  3),
    ("op_zpass",  3),
]

WIDTH = dict(INPUTS)
NAMES = [name for name, _ in INPUTS]

NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP = range(8)

SLOTS = ["op_sfail", "op_zfail", "op_zpass"]
EDGES = [0, 1, 254, 255]

GROUPS = [
    "functions",
    "operations",
    "uncovered",
    "masked compare",
    "stored edges",
    "compare edges",
    "write masks",
    "random",
]

FILL_TRIALS = 24

# ----------------------------------------------------------------------------
# Model access
# ----------------------------------------------------------------------------


def full_mask(name):
    return (1 << WIDTH[name]) - 1


def model_outputs(case):
    result, passed = stc_model.lane(**case)
    return int(result) & 0xFF, int(bool(passed))


def model_relevance(case):
    relevance = stc_model.lane_relevance(**case)
    masks = {}
    for name in NAMES:
        value = relevance[name]
        if isinstance(value, bool):
            value = full_mask(name) if value else 0
        masks[name] = int(value) & full_mask(name)
    return masks


def filled(case, masks, rng):
    trial = {}
    for name in NAMES:
        loose = full_mask(name) & ~masks[name]
        trial[name] = (case[name] & masks[name]) | (rng.getrandbits(WIDTH[name]) & loose)
    return trial


def resolve(case, rng):
    # The model's relevance claim is tried with random values on every bit it
    # calls irrelevant, so that a wrong claim stops here rather than in the RTL.
    masks = model_relevance(case)
    expected = model_outputs(case)
    for _ in range(FILL_TRIALS):
        trial = filled(case, masks, rng)
        if model_outputs(trial) != expected:
            raise SystemExit(f"model relevance does not hold for {case}: {trial} gives "
                             f"{model_outputs(trial)}, expected {expected}")
    return masks, expected

# ----------------------------------------------------------------------------
# Case groups
# ----------------------------------------------------------------------------


def make_case(**fields):
    case = {name: 0 for name in NAMES}
    case.update(fields)
    for name in NAMES:
        case[name] &= full_mask(name)
    return case


def function_cases():
    pairs = [(0x40, 0x41), (0x41, 0x41), (0x42, 0x41), (0x00, 0xFF), (0xFF, 0x00), (0x7F, 0x80)]
    for func in range(8):
        for ref_value, stored in pairs:
            for zpass in (0, 1):
                yield make_case(covered=1, zpass=zpass, stored=stored, ref_value=ref_value,
                                cmask=0xFF, wmask=0xFF, func=func,
                                op_sfail=ZERO, op_zfail=INVERT, op_zpass=REPLACE)
                yield make_case(covered=1, zpass=zpass, stored=stored, ref_value=ref_value,
                                cmask=0xFF, wmask=0xFF, func=func,
                                op_sfail=INCR_WRAP, op_zfail=DECR_WRAP, op_zpass=KEEP)


def operation_cases(rng):
    # NEVER selects op_sfail, and ALWAYS selects op_zfail or op_zpass by zpass
    routes = {
        "op_sfail": (NEVER, 0),
        "op_zfail": (ALWAYS, 0),
        "op_zpass": (ALWAYS, 1),
    }
    values = [0x00, 0x01, 0x02, 0x7F, 0x80, 0xA5, 0xFE, 0xFF]
    for slot in SLOTS:
        func, zpass = routes[slot]
        for op in range(8):
            for stored in values:
                others = [rng.randrange(8) for _ in SLOTS]
                fields = dict(zip(SLOTS, others))
                fields[slot] = op
                yield make_case(covered=1, zpass=zpass, stored=stored,
                                ref_value=rng.getrandbits(8), cmask=rng.getrandbits(8),
                                wmask=0xFF, func=func, **fields)


def uncovered_cases(rng):
    for func in range(8):
        for zpass in (0, 1):
            yield make_case(covered=0, zpass=zpass, stored=rng.getrandbits(8),
                            ref_value=rng.getrandbits(8), cmask=rng.getrandbits(8),
                            wmask=rng.getrandbits(8), func=func,
                            op_sfail=rng.randrange(8), op_zfail=rng.randrange(8),
                            op_zpass=rng.randrange(8))
    for stored in EDGES:
        yield make_case(covered=0, stored=stored, wmask=0xFF, func=ALWAYS, op_zfail=INVERT)


def masked_compare_cases(rng):
    cmasks = [0x00, 0x01, 0x80, 0x0F, 0xF0, 0x55, 0xAA, 0x7E]
    writers = [ZERO, REPLACE]
    for func in range(1, 7):
        for cmask in cmasks:
            for _ in range(3):
                ref_value = rng.getrandbits(8)
                stored = rng.getrandbits(8)
                zpass = rng.getrandbits(1)

                # Result free of stored, so that masked-out stored bits are irrelevant
                yield make_case(covered=1, zpass=zpass, stored=stored, ref_value=ref_value,
                                cmask=cmask, wmask=0xFF, func=func,
                                op_sfail=rng.choice(writers), op_zfail=rng.choice(writers),
                                op_zpass=rng.choice(writers))

                # Result through stored
                yield make_case(covered=1, zpass=zpass, stored=stored, ref_value=ref_value,
                                cmask=cmask, wmask=rng.getrandbits(8), func=func,
                                op_sfail=rng.randrange(8), op_zfail=rng.randrange(8),
                                op_zpass=rng.randrange(8))

            # Masked and unmasked compare disagree
            ref_value = 0x3C
            stored = (ref_value & cmask) | (~ref_value & ~cmask & 0xFF)
            yield make_case(covered=1, zpass=1, stored=stored, ref_value=ref_value,
                            cmask=cmask, wmask=0xFF, func=func,
                            op_sfail=ZERO, op_zfail=INVERT, op_zpass=REPLACE)


def stored_edge_cases(rng):
    routes = [("op_sfail", NEVER, 0), ("op_zfail", ALWAYS, 0), ("op_zpass", ALWAYS, 1)]
    for stored in EDGES:
        for op in range(8):
            for slot, func, zpass in routes:
                fields = {name: KEEP for name in SLOTS}
                fields[slot] = op
                for wmask in (0xFF, 0x01, 0x80):
                    yield make_case(covered=1, zpass=zpass, stored=stored,
                                    ref_value=rng.choice(EDGES), cmask=0xFF, wmask=wmask,
                                    func=func, **fields)


def compare_edge_cases():
    for func in range(8):
        for ref_value in EDGES:
            for stored in EDGES:
                yield make_case(covered=1, zpass=1, stored=stored, ref_value=ref_value,
                                cmask=0xFF, wmask=0xFF, func=func,
                                op_sfail=DECR_SAT, op_zfail=KEEP, op_zpass=INCR_SAT)


def write_mask_cases(rng):
    wmasks = [0x00, 0xFF, 0x01, 0x02, 0x10, 0x80, 0x0F, 0xF0, 0x55, 0xAA, 0xFE, 0x7F]
    stores = [0x00, 0x0F, 0x10, 0x7F, 0x80, 0xF0, 0xFF, 0x5A]
    for wmask in wmasks:
        for op in range(8):
            for stored in stores:
                yield make_case(covered=1, zpass=1, stored=stored, ref_value=0xC3,
                                cmask=0xFF, wmask=wmask, func=ALWAYS,
                                op_sfail=rng.randrange(8), op_zfail=rng.randrange(8),
                                op_zpass=op)


def pick_value(rng):
    if rng.random() < 0.3:
        return rng.choice(EDGES)
    return rng.getrandbits(8)


def pick_mask(rng):
    if rng.random() < 0.3:
        return rng.choice([0x00, 0xFF, 1 << rng.randrange(8), 0xFF ^ (1 << rng.randrange(8))])
    return rng.getrandbits(8)


def random_cases(rng, count):
    for _ in range(count):
        yield make_case(covered=int(rng.random() < 0.85), zpass=rng.getrandbits(1),
                        stored=pick_value(rng), ref_value=pick_value(rng),
                        cmask=pick_mask(rng), wmask=pick_mask(rng), func=rng.randrange(8),
                        op_sfail=rng.randrange(8), op_zfail=rng.randrange(8),
                        op_zpass=rng.randrange(8))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def hex_token(value, width):
    return f"{value:0{(width + 3) // 4}x}"


def case_line(group, case, masks, expected):
    values = [hex_token(case[name], WIDTH[name]) for name in NAMES]
    unknown = [hex_token(full_mask(name) & ~masks[name], WIDTH[name]) for name in NAMES]
    result, passed = expected
    tokens = [f"{group:x}"] + values + unknown + [f"{result:02x}", f"{passed:x}"]
    return " ".join(tokens)


def banner(path):
    rule = "// " + "=" * 76
    label = f"// {path.name:<19} Pixel lane cases, generated by tests/lane/gen_lane_cases.py"
    return [rule, label, rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=ROOT / "tests/cases/lane_cases.hex")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--random", type=int, default=2000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    check_rng = random.Random(args.seed + 1)

    sources = [
        function_cases(),
        operation_cases(rng),
        uncovered_cases(rng),
        masked_compare_cases(rng),
        stored_edge_cases(rng),
        compare_edge_cases(),
        write_mask_cases(rng),
        random_cases(rng, args.random),
    ]

    lines = []
    counts = []
    unknown_bits = 0
    for group, source in enumerate(sources):
        count = 0
        for case in source:
            masks, expected = resolve(case, check_rng)
            lines.append(case_line(group, case, masks, expected))
            unknown_bits += sum(bin(full_mask(name) & ~masks[name]).count("1") for name in NAMES)
            count += 1
        counts.append(count)

    header = banner(args.output)
    header.append("")
    header.append("// Case count, then one case a line:")
    header.append("//   group, " + " ".join(NAMES) + ",")
    header.append("//   the same ten fields as unknown masks (1 drives the bit X),")
    header.append("//   expected result, expected pass")
    header.append("// Groups:")
    for group, name in enumerate(GROUPS):
        header.append(f"//   {group}  {name:<16} {counts[group]:5d} cases")
    header.append("")
    header.append(f"{len(lines):04x}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + lines) + "\n")
    print(f"{args.output}: {len(lines)} cases, {unknown_bits} input bits driven X")


if __name__ == "__main__":
    main()
