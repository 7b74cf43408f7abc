#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py  Self-check of the warp reference model
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from fractions import Fraction

import warp_model as model

ERROR_CASES = 200_000
ERROR_SEED = 1
ERROR_LIMIT = 1.0
RECIPROCAL_LIMIT = -20.39
INTERPOLATION_CASES = 20_000

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------


def refine_shift13(m, y0):
    e = (1 << 35) - m * y0
    return (y0 * (e >> 13)) >> 15


def refine_no_newton(m, y0):
    return y0 << 7


def interpolate_truncating(p00, p10, p01, p11, fx, fy):
    out = 0
    for shift in (20, 10, 0):
        c = [(p >> shift) & 1023 for p in (p00, p10, p01, p11)]
        top = c[0] * (64 - fx) + c[1] * fx
        bottom = c[2] * (64 - fx) + c[3] * fx
        out |= ((top * (64 - fy) + bottom * fy) >> 12) << shift
    return out


def window_unclamped(u64, v64, width, height):
    return u64 >> 6, v64 >> 6, (u64 >> 6) + 1, (v64 >> 6) + 1, u64 & 63, v64 & 63


MUTANTS = {
    "shift13": ("refine", refine_shift13),
    "no_newton": ("refine", refine_no_newton),
    "rounding": ("interpolate", interpolate_truncating),
    "clamp": ("window", window_unclamped),
    "nowrap": ("wrap40", lambda value: value),
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check_error_bound(accumulator):
    """Largest |u64 - 64 U / W| over random lanes.

    With accumulator set, U and V are kept inside the 40-bit accumulator,
    which narrows u and v when W is above 2^39 / 2100. Without it u and v
    span [-10, 2100) at every W, so U and V can be wider than the
    accumulator and only the normalization onwards is exercised.
    """
    rng = random.Random(ERROR_SEED)
    regs = model.Registers(0, 0, 2048, 2048, 4, 1, 0)
    limit = 1 << 39
    worst = 0.0
    worst_case = None
    narrowed = 0
    lost = 0

    for n in range(ERROR_CASES):
        octave = rng.randrange(20, 39)
        w = rng.randrange(1 << octave, 1 << (octave + 1))
        low = -10 * w
        high = 2100 * w
        if accumulator and high > limit:
            narrowed += 1
            low = max(low, -limit)
            high = limit
        u = rng.randrange(low, high)
        v = rng.randrange(low, high)

        trace = model.trace_pixel(regs, 0, 0, u, v, w)
        if trace.u64 is None:
            lost += 1
            continue
        for coordinate, numerator in ((trace.u64, u), (trace.v64, v)):
            error = abs(coordinate * w - 64 * numerator) / w
            if error > worst:
                worst = error
                worst_case = (numerator / w, w)

    label = "40-bit U, V" if accumulator else "full u, v"
    print(f"error bound    {label}: {ERROR_CASES} cases, largest error {worst:.4f} of 1/64 pixel "
          f"at u = {worst_case[0]:.3f}, W = 0x{worst_case[1]:010x}")
    if accumulator:
        print(f"               u and v narrowed to the accumulator range in {narrowed} cases")
    if lost:
        print(f"               {lost} lanes lost to overflow")
    return worst < ERROR_LIMIT and lost == 0


def check_reciprocal():
    low = 0.0
    high = 0.0
    widest = 0
    for m in range(1 << 19, 1 << 20):
        r = model.refine(m, model.seed(m))
        relative = (r * m - (1 << 41)) / (1 << 41)
        low = min(low, relative)
        high = max(high, relative)
        widest = max(widest, r.bit_length())
    largest = max(-low, high)
    figure = math.log2(largest) if largest > 0 else -math.inf
    passed = figure < RECIPROCAL_LIMIT and widest <= 23
    print(f"reciprocal     every M, R - 2^41/M from {low:+.3e} to {high:+.3e} of 2^41/M "
          f"(2^{figure:.4f}), R within {widest} bits")
    return passed


def exact_interpolation(corners, fx, fy):
    out = 0
    for shift in (20, 10, 0):
        c = [Fraction((p >> shift) & 1023) for p in corners]
        a = Fraction(fx, 64)
        b = Fraction(fy, 64)
        value = (c[0] * (1 - a) + c[1] * a) * (1 - b) + (c[2] * (1 - a) + c[3] * a) * b
        out |= math.floor(value + Fraction(1, 2)) << shift
    return out


def check_interpolation():
    rng = random.Random(2)
    failures = []
    weights = [(fx, fy) for fx in range(64) for fy in range(64)]

    # extremes
    for fx, fy in weights:
        if model.interpolate(*[model.PIXEL_MASK] * 4, fx, fy) != model.PIXEL_MASK:
            failures.append(f"all 1023 at fx {fx} fy {fy}")
        if model.interpolate(0, 0, 0, 0, fx, fy) != 0:
            failures.append(f"all 0 at fx {fx} fy {fy}")

    # corner weights
    for n in range(1000):
        corners = [rng.getrandbits(30) for corner in range(4)]
        for fx, fy, expected in ((0, 0, corners[0]),):
            if model.interpolate(*corners, fx, fy) != expected:
                failures.append(f"fx = fy = 0 gives {model.interpolate(*corners, fx, fy):08x}")

    # against exact rounding
    for n in range(INTERPOLATION_CASES):
        corners = [rng.getrandbits(30) for corner in range(4)]
        if n % 4 == 0:
            corners = [rng.choice((0, model.PIXEL_MASK)) for corner in range(4)]
        fx, fy = rng.choice(weights)
        if model.interpolate(*corners, fx, fy) != exact_interpolation(corners, fx, fy):
            failures.append(f"rounding at fx {fx} fy {fy}")

    print(f"interpolation  {len(weights)} weights at 0 and 1023, {INTERPOLATION_CASES} "
          f"random against exact rounding, {len(failures)} failures")
    for failure in failures[:3]:
        print(f"               {failure}")
    return not failures


def check_window():
    width, height = 320, 200
    expected = [
        (0, 0, (0, 0, 1, 1, 0, 0)),
        (64 * width - 1, 64 * height - 1, (319, 199, 319, 199, 63, 63)),
        (64 * 319 + 32, 64 * 10 + 5, (319, 10, 319, 11, 32, 5)),
        (64 * 100 + 17, 64 * 199 + 1, (100, 199, 101, 199, 17, 1)),
    ]
    outside = [(-1, 0), (0, -1), (64 * width, 0), (0, 64 * height)]
    failures = []
    for u64, v64, result in expected:
        if not model.inside_window(u64, v64, width, height):
            failures.append(f"({u64}, {v64}) outside")
        elif model.window(u64, v64, width, height) != result:
            failures.append(f"({u64}, {v64}) gives {model.window(u64, v64, width, height)}")
    for u64, v64 in outside:
        if model.inside_window(u64, v64, width, height):
            failures.append(f"({u64}, {v64}) inside")

    # last column and row through the whole lane
    regs = model.Registers(0, 1280, width, height, 4, 1, 0x155,
                           {"A": 0, "B": 0, "C": 319 << 16 | 0x8000,
                            "D": 0, "E": 0, "F": 199 << 16 | 0xC000,
                            "G": 0, "H": 0, "I": 1 << 16})
    trace = model.trace_frame(regs)[0]
    if (trace.x0, trace.x1, trace.y0, trace.y1, trace.fx, trace.fy) != (319, 319, 199, 199, 32, 48):
        failures.append(f"lane at (319.5, 199.75) reads {trace.pixels()}")

    print(f"window         {len(expected) + len(outside) + 1} edge coordinates, "
          f"{len(failures)} failures")
    for failure in failures[:3]:
        print(f"               {failure}")
    return not failures


def check_stepping():
    rng = random.Random(3)
    failures = 0
    sets = 50
    for n in range(sets):
        coef = {name: model.signed(rng.getrandbits(32), 32) for name in model.COEFFICIENTS}
        regs = model.Registers(0, 0, 320, 200, 16, 6, 0, coef)
        for x, y, u, v, w in model.step_frame(regs):
            closed = [model.signed((coef[c] << 8) + x * coef[a] + y * coef[b], 40)
                      for a, b, c in (("A", "B", "C"), ("D", "E", "F"), ("G", "H", "I"))]
            if closed != [u, v, w]:
                failures += 1
    print(f"stepping       {sets} random sets on a 16 x 6 panel against the closed form, "
          f"{failures} pixels differ")
    return failures == 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Self-check of the warp reference model")
    parser.add_argument("--mutant", nargs="?", const="shift13", choices=sorted(MUTANTS),
                        help="run the checks on a deliberately wrong model (default shift13)")
    args = parser.parse_args()

    if args.mutant:
        name, function = MUTANTS[args.mutant]
        setattr(model, name, function)
        print(f"mutant         {args.mutant} replaces {name}")

    results = [check_error_bound(accumulator=True),
               check_error_bound(accumulator=False),
               check_reciprocal(),
               check_interpolation(),
               check_window(),
               check_stepping()]
    if all(results):
        print("PASS")
        return 0
    print(f"FAIL ({results.count(False)} of {len(results)} checks)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
