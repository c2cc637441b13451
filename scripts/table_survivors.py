#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import kkr_model  # noqa: E402
import kkr_tables  # noqa: E402

PACKAGE = ROOT / "rtl" / "kkr_tables_pkg.sv"

# PHASOR SIZES
COEFFICIENT_WIDTH = 28                 # sine_coef, and the width of the inner sum
INNER_WIDTH = 17
ROUNDED_WIDTH = 11
MAG_WIDTH = 10
SINE_SUM_WIDTH = 27
EXP_SUM_WIDTH = 25
SINE_SHIFT = 16
EXP_SHIFT = 14
EXP_SEGMENTS = 12


class CheckError(Exception):
    pass


def wrap(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = wrap(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def package_table(name):
    """Coefficients of one table function of the package, as a list of (c0, c1, c2)."""
    text = PACKAGE.read_text()
    body = re.search(rf"function automatic logic signed \[\d+:0\] {name}\(.*?endfunction", text, re.DOTALL)
    if body is None:
        raise CheckError(f"no function {name} in {PACKAGE}")
    items = {int(index): int(value) for index, value in re.findall(r"^\s*(\d+): value = (-?\d+);", body.group(0), re.MULTILINE)}
    if not items or sorted(items) != list(range(len(items))) or len(items) % 3:
        raise CheckError(f"{name} in {PACKAGE}: case items not 0 to 3n-1")
    return [tuple(items[3 * segment + term] for term in range(3)) for segment in range(len(items) // 3)]


# CARRY-SAVE TREE
# The same grouping as kkr_csa_tree: each level turns every full group of three rows into
# a sum row and a carry row and passes the rest down. A cut (level, group, bit) drops
# a[bit] & c[bit] from that group's carry, as a stuck-at-0 on c in 'a & c' does.

def csa_tree(rows, width, cut=None):
    level = 0
    while len(rows) > 2:
        groups = len(rows) // 3
        following = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            c_in_ac = c
            if cut is not None and cut[:2] == (level, group):
                c_in_ac = c & ~(1 << cut[2])
            following.append(a ^ b ^ c)
            following.append(wrap(((a & b) | (a & c_in_ac) | (b & c)) << 1, width))
        following += rows[3 * groups:]
        rows = following
        level += 1
    if len(rows) == 1:
        return rows[0], 0
    return rows[0], rows[1]


def carry_fault_active(rows, width, cut):
    """True when the cut takes a bit out of the group's carry row (a and c set, b clear)."""
    level = 0
    while len(rows) > 2:
        groups = len(rows) // 3
        if level == cut[0]:
            a, b, c = rows[3 * cut[1]:3 * cut[1] + 3]
            return bool((a & ~b & c) >> cut[2] & 1)
        following = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            following.append(a ^ b ^ c)
            following.append(wrap(((a & b) | (a & c) | (b & c)) << 1, width))
        rows = following + rows[3 * groups:]
        level += 1
    raise CheckError(f"the tree has no level {cut[0]}")


def outer_rows(c0, inner, offset, half, width):
    rows = [wrap(c0, width), 1 << (half - 1)]
    rows += [wrap(inner << bit, width) if offset >> bit & 1 else 0 for bit in range(6)]
    return rows


def clamp(total, shift, over=False):
    rounded = total >> shift & ((1 << ROUNDED_WIDTH) - 1)
    if rounded >> MAG_WIDTH & 1 or over:
        return (1 << MAG_WIDTH) - 1
    return rounded & ((1 << MAG_WIDTH) - 1)


# SINE PATH

def sine_sum(table, argument, flip_bit=None):
    """c1 + c2 d of one argument at its full width, with bit flip_bit of the c2 operand inverted."""
    _, c1, c2 = table[argument >> 6]
    c2 = wrap(c2, COEFFICIENT_WIDTH)
    if flip_bit is not None:
        c2 ^= 1 << flip_bit
    return wrap(signed(c1, COEFFICIENT_WIDTH) + signed(c2, COEFFICIENT_WIDTH) * (argument & 0x3F), COEFFICIENT_WIDTH)


def sine_inner(table, argument, flip_bit=None):
    return wrap(sine_sum(table, argument, flip_bit), INNER_WIDTH)


def sine_value(table, argument, inner):
    c0 = table[argument >> 6][0]
    sum_row, carry_row = csa_tree(outer_rows(c0, inner, argument & 0x3F, SINE_SHIFT, SINE_SUM_WIDTH), SINE_SUM_WIDTH)
    return clamp(wrap(sum_row + carry_row, SINE_SUM_WIDTH), SINE_SHIFT)


def trig(table, phase, sin_flip=None):
    """(cos, sin) of a 12-bit phase code as the phasor forms them, with the sign applied."""
    turn = phase & 0x3FF
    quadrant = phase >> 10 & 1
    cos_argument = turn ^ (0x3FF if not quadrant else 0)
    sin_argument = turn ^ (0x3FF if quadrant else 0)
    cos_value = sine_value(table, cos_argument, sine_inner(table, cos_argument))
    sin_value = sine_value(table, sin_argument, sine_inner(table, sin_argument, sin_flip))
    cos_negative = (phase >> 11 & 1) ^ quadrant
    sin_negative = phase >> 11 & 1
    return (-cos_value if cos_negative else cos_value, -sin_value if sin_negative else sin_value)


def check_sine(table, flip_bit):
    changed = []
    operand_changed = sum(1 for argument in range(1024)
                          if sine_sum(table, argument, flip_bit) != sine_sum(table, argument))
    model_misses = [phase for phase in range(4096) if trig(table, phase) != kkr_model.trig(phase)]
    if model_misses:
        raise CheckError(f"the phasor's sine path differs from the model at {len(model_misses)} "
                         f"phase codes, first {model_misses[0]}")
    for phase in range(4096):
        if trig(table, phase, flip_bit) != trig(table, phase):
            changed.append(phase)
    inner_changed = sum(1 for argument in range(1024)
                        if sine_inner(table, argument, flip_bit) != sine_inner(table, argument))
    return changed, operand_changed, inner_changed


# EXPONENTIAL PATH

def exp_total(table, level, cut=None):
    segment = level >> 6
    offset = level & 0x3F
    c0, c1, c2 = table[segment] if segment < EXP_SEGMENTS else (0, 0, 0)
    inner = wrap(c1 + c2 * offset, INNER_WIDTH)
    rows = outer_rows(c0, inner, offset, EXP_SHIFT, EXP_SUM_WIDTH)
    sum_row, carry_row = csa_tree(rows, EXP_SUM_WIDTH, cut)
    return wrap(sum_row + carry_row, EXP_SUM_WIDTH), rows


def magnitude(table, level, cut=None):
    total, rows = exp_total(table, level, cut)
    over = bool(level >> 9 & 1 and level >> 8 & 1)
    return clamp(total, EXP_SHIFT, over), rows


def check_exponential(table, cut):
    model_misses = [level for level in range(1024) if magnitude(table, level)[0] != kkr_model.magnitude(level)]
    if model_misses:
        raise CheckError(f"the phasor's exponential path differs from the model at {len(model_misses)} "
                         f"log codes, first {model_misses[0]}")
    changed = []
    active = 0
    losses = set()
    remainder = None
    for level in range(1024):
        value, rows = magnitude(table, level)
        if carry_fault_active(rows, EXP_SUM_WIDTH, cut):
            active += 1
            total = exp_total(table, level)[0]
            losses.add(wrap(total - exp_total(table, level, cut)[0], EXP_SUM_WIDTH))
            low = wrap(total, EXP_SHIFT)
            remainder = low if remainder is None else min(remainder, low)
        if magnitude(table, level, cut)[0] != value:
            changed.append(level)
    return changed, active, sorted(losses), remainder


def main():
    parser = argparse.ArgumentParser(description="Run every code through the phasor's tables with a survivor's change.")
    parser.add_argument("--sine-bit", type=int, default=20,
                        help="bit of the sine table's c2 operand inverted in table_sin_inner (tile mutant 0)")
    parser.add_argument("--exp-cut", default="2,0,5",
                        help="level,group,bit of the exponential tree where c drops out of a & c (lane mutant 28)")
    args = parser.parse_args()

    try:
        sine = package_table("sine_coef")
        exp = package_table("exp_coef")
        if sine != kkr_tables.sine_table():
            raise CheckError("sine_coef in the package differs from model/kkr_tables.py")
        if exp != kkr_tables.exp_table():
            raise CheckError("exp_coef in the package differs from model/kkr_tables.py")
        cut = tuple(int(part) for part in args.exp_cut.split(","))
        if len(cut) != 3:
            raise CheckError(f"--exp-cut {args.exp_cut}: three numbers expected")

        sine_changed, operand_changed, inner_changed = check_sine(sine, args.sine_bit)
        exp_changed, active, losses, remainder = check_exponential(exp, cut)
    except (CheckError, ValueError) as error:
        print(f"table survivors failed: {error}", file=sys.stderr)
        return 2

    print(f"sine, bit {args.sine_bit} of c2 inverted: 4096 phase codes, 1024 arguments; "
          f"c1 + c2 d changed for {operand_changed}, 17-bit inner term for {inner_changed}, "
          f"(cos, sin) for {len(sine_changed)} phase codes")
    if sine_changed:
        phase = sine_changed[0]
        print(f"  first: phase {phase}, (cos, sin) {trig(sine, phase)} becomes {trig(sine, phase, args.sine_bit)}")
    print(f"exponential, c[{cut[2]}] out of a & c at level {cut[0]} group {cut[1]}: 1024 log codes; "
          f"carry row changes for {active}, magnitude changes for {len(exp_changed)}")
    if active:
        print(f"  sum lowered by {', '.join(str(loss) for loss in losses)}; "
              f"smallest remainder below bit {EXP_SHIFT} among those codes {remainder}")
    if exp_changed:
        level = exp_changed[0]
        print(f"  first: log code {level}, magnitude {magnitude(exp, level)[0]} becomes {magnitude(exp, level, cut)[0]}")

    if sine_changed or exp_changed:
        print("table survivors: an output changes", file=sys.stderr)
        return 1
    print("table survivors: no output changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
