#!/usr/bin/env python3
"""Design and quantize the 48-tap decimate-by-4 sensing filter.

Run as a script to print the constants that rtl/csc_fir.sv and
model/csc_model/sense.py hold.
"""

import numpy as np

TAPS = 48
HALF = TAPS // 2
PASS_EDGE = 0.04
STOP_EDGE = 0.125
STOP_WEIGHT = 10.0
STOP_MIN_DB = 60.0
RIPPLE_MAX_DB = 0.02
SLOTS = 3
CYCLES = HALF // SLOTS
OUTPUT_COLUMN = 12
ACC_WIDTH = 30
SUM_WIDTH = 18


def least_squares(pass_edge=PASS_EDGE, stop_edge=STOP_EDGE, stop_weight=STOP_WEIGHT):
    """Weighted least-squares even-length linear-phase low-pass, fs = 1."""
    pass_grid = np.linspace(0.0, pass_edge, 400)
    stop_grid = np.linspace(stop_edge, 0.5, 1600)
    grid = np.concatenate([pass_grid, stop_grid])
    weight = np.sqrt(np.concatenate([np.ones_like(pass_grid), stop_weight * np.ones_like(stop_grid)]))
    target = np.concatenate([np.ones_like(pass_grid), np.zeros_like(stop_grid)])
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(grid, (TAPS - 1) / 2.0 - np.arange(HALF)))
    half, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)
    return half


def response(half, grid):
    taps = np.concatenate([half, half[::-1]])
    phase = np.exp(-2j * np.pi * np.outer(grid, np.arange(TAPS)))
    return np.abs(phase @ taps)


def quantize(half, fraction):
    """Round to `fraction` bits and trim the centre tap for a DC gain of exactly one."""
    values = np.round(half * 2.0 ** fraction).astype(int)
    values[-1] += 2 ** (fraction - 1) - int(values.sum())
    return [int(v) for v in values]


def figures(values, fraction):
    half = np.array(values) / 2.0 ** fraction
    stop = response(half, np.linspace(STOP_EDGE, 0.5, 4000))
    passband = response(half, np.linspace(0.0, PASS_EDGE, 400))
    attenuation = -20.0 * np.log10(stop.max())
    ripple = 20.0 * np.log10(passband.max() / passband.min())
    return attenuation, ripple


def choose_fraction(half):
    for fraction in range(8, 20):
        values = quantize(half, fraction)
        attenuation, ripple = figures(values, fraction)
        if attenuation >= STOP_MIN_DB and ripple <= RIPPLE_MAX_DB:
            return fraction, values
    raise RuntimeError("no word length meets the response")


def signed_width(value):
    width = 1
    while not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        width += 1
    return width


def schedule(values):
    """Give each multiplier slot eight pairs of similar size, smallest first."""
    order = sorted(range(HALF), key=lambda pair: (abs(values[pair]), pair))
    slots = []
    for slot in range(SLOTS):
        pairs = sorted(order[slot * CYCLES:(slot + 1) * CYCLES])
        width = max(signed_width(values[pair]) for pair in pairs)
        slots.append({"pairs": pairs, "digits": (width + 1) // 2})
    return slots


def deletion(slots):
    """Pick the dropped columns per slot that delete the most bits faithfully.

    A Booth row whose least significant column 2i lies below the slot's
    cut column d loses at most 2**d (its low sum bits and its negate bit), so
    the worst deleted sum per output is 8 * sum(rows_below * 2**d).  Half of
    it is added back as a constant, and the total error stays below one
    output unit while that worst case stays below 2**OUTPUT_COLUMN.
    """
    best = None
    for cuts in np.ndindex(*(OUTPUT_COLUMN,) * SLOTS):
        worst = 0
        dropped = 0
        for slot, cut in zip(slots, cuts):
            rows = min(slot["digits"], (cut + 1) // 2)
            worst += CYCLES * rows * (1 << cut)
            dropped += sum(cut - 2 * row + 1 for row in range(rows))
        if worst < (1 << OUTPUT_COLUMN) and (best is None or dropped > best[0]):
            best = (dropped, worst, cuts)
    dropped, worst, cuts = best
    for slot, cut in zip(slots, cuts):
        slot["cut"] = int(cut)
    return worst


def accumulator_start(slots, worst):
    """Sign-inversion biases of every row over eight cycles, compensation and half unit."""
    bias = 0
    for slot in slots:
        for row in range(slot["digits"]):
            bias -= CYCLES * (1 << (SUM_WIDTH - 1 + 2 * row))
    total = bias + worst // 2 + (1 << (OUTPUT_COLUMN - 1))
    return total % (1 << ACC_WIDTH)


def build():
    half = least_squares()
    fraction, values = choose_fraction(half)
    slots = schedule(values)
    worst = deletion(slots)
    return {
        "fraction": fraction,
        "coefficients": values,
        "slots": slots,
        "worst_deletion": worst,
        "start": accumulator_start(slots, worst),
        "figures": figures(values, fraction),
        "ideal": figures(quantize(half, 24), 24),
    }


def main():
    design = build()
    attenuation, ripple = design["figures"]
    print(f"# fraction bits {design['fraction']}, stopband {attenuation:.1f} dB, ripple {ripple:.4f} dB")
    print(f"# unquantized stopband {design['ideal'][0]:.1f} dB")
    print(f"# worst deleted sum {design['worst_deletion']} of {1 << OUTPUT_COLUMN}")
    print(f"COEFFICIENTS = {design['coefficients']}")
    for index, slot in enumerate(design["slots"]):
        print(f"slot {index}: pairs {slot['pairs']} digits {slot['digits']} cut {slot['cut']}")
    print(f"start 30'h{design['start']:08x}")


if __name__ == "__main__":
    main()
