#!/usr/bin/env python3
# ============================================================================
# kernel_coefficients.py    Softened-term polynomial fit and accuracy
# ============================================================================

import argparse
import pathlib

import numpy as np

DEGREE = 7
FRACTION_BITS = 24
T_BITS = 20
COEF_BITS = 28
KERNEL_FRACTION_BITS = 14

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "tile" / "srf_kernel_pkg.sv"
TEXT_PATH = ROOT / "model" / "kernel_coefficients.txt"

ALL_T = np.arange(1 << T_BITS, dtype=np.int64)


# ----------------------------------------------------------------------------
# Target functions
# ----------------------------------------------------------------------------

def target(parity, fraction):
    value = (1.0 + fraction) ** -1.5
    if parity:
        value = value * 2.0 ** -1.5
    return value


def exact_units(parity):
    return target(parity, ALL_T / float(1 << T_BITS)) * float(1 << FRACTION_BITS)


# ----------------------------------------------------------------------------
# Minimax fit in double precision
# ----------------------------------------------------------------------------

def alternation_points(error, count):
    signs = np.sign(error)
    edges = np.flatnonzero(np.diff(signs) != 0) + 1
    starts = np.concatenate(([0], edges))
    ends = np.concatenate((edges, [error.size]))
    peaks = [start + int(np.argmax(np.abs(error[start:end]))) for start, end in zip(starts, ends)]

    # Drop the weaker end until the alternation has the right length
    while len(peaks) > count:
        if abs(error[peaks[0]]) < abs(error[peaks[-1]]):
            peaks.pop(0)
        else:
            peaks.pop()
    return np.array(peaks)


def remez_relative(parity, iterations=30):
    grid = np.linspace(0.0, 1.0, 400001)
    values = target(parity, grid)
    count = DEGREE + 2
    nodes = 0.5 - 0.5 * np.cos(np.pi * np.arange(count) / (count - 1))
    reference = np.searchsorted(grid, nodes).clip(0, grid.size - 1)

    coefficients = None
    for _ in range(iterations):
        points = grid[reference]
        system = np.vander(points, DEGREE + 1, increasing=True)
        alternation = ((-1.0) ** np.arange(count)) * values[reference]
        system = np.column_stack((system, alternation))
        solution = np.linalg.solve(system, values[reference])
        coefficients = solution[:DEGREE + 1]
        fitted = np.polynomial.polynomial.polyval(grid, coefficients)
        error = (fitted - values) / values
        new_reference = alternation_points(error, count)
        if len(new_reference) < count or np.array_equal(new_reference, reference):
            break
        reference = new_reference
    return coefficients


# ----------------------------------------------------------------------------
# Fixed-point evaluation as the specification defines it
# ----------------------------------------------------------------------------

def horner(coefficients, t=ALL_T, track=False):
    accumulator = np.full(t.shape, int(coefficients[DEGREE]), dtype=np.int64)
    low = int(coefficients[DEGREE])
    high = int(coefficients[DEGREE])
    for index in range(DEGREE - 1, -1, -1):
        accumulator = int(coefficients[index]) + ((accumulator * t) >> T_BITS)
        if track:
            low = min(low, int(accumulator.min()))
            high = max(high, int(accumulator.max()))
    if track:
        return accumulator, low, high
    return accumulator


def relative_error_units(parity, coefficients):
    exact = exact_units(parity)
    return (horner(coefficients) - exact) / exact * float(1 << FRACTION_BITS)


def worst_relative_units(parity, coefficients):
    return float(np.max(np.abs(relative_error_units(parity, coefficients))))


def round_significand(values):
    values = np.asarray(values, dtype=np.int64)
    leading = np.floor(np.log2(values)).astype(np.int64)
    drop = np.maximum(leading - KERNEL_FRACTION_BITS, 0)
    quotient = values >> drop
    remainder = values - (quotient << drop)
    half = np.where(drop > 0, np.int64(1) << np.maximum(drop - 1, 0), 0)
    round_up = (drop > 0) & ((remainder > half) | ((remainder == half) & (quotient & 1 == 1)))
    return (quotient + round_up) << drop


def worst_kernel_ulps(parity, coefficients):
    exact = exact_units(parity)
    rounded = round_significand(horner(coefficients)).astype(np.float64)
    ulp = np.exp2(np.floor(np.log2(exact)) - KERNEL_FRACTION_BITS)
    return float(np.max(np.abs(rounded - exact) / ulp))


# ----------------------------------------------------------------------------
# Search over the last bits
# ----------------------------------------------------------------------------

def refine(parity, coefficients):
    best = [int(value) for value in coefficients]
    best_error = worst_relative_units(parity, best)

    # Centre the truncation bias on the constant term
    for step in range(-16, 17):
        trial = list(best)
        trial[0] += step
        error = worst_relative_units(parity, trial)
        if error < best_error:
            best, best_error = trial, error

    # Coordinate descent over every coefficient
    steps = [1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64]
    improved = True
    while improved:
        improved = False
        for index in range(DEGREE + 1):
            for step in steps + [-value for value in steps]:
                trial = list(best)
                trial[index] += step
                error = worst_relative_units(parity, trial)
                if error < best_error:
                    best, best_error = trial, error
                    improved = True

    # Pairs of neighbouring coefficients moved against each other
    improved = True
    while improved:
        improved = False
        for index in range(DEGREE):
            for first in (-2, -1, 1, 2):
                for second in (-2, -1, 1, 2):
                    trial = list(best)
                    trial[index] += first
                    trial[index + 1] += second
                    error = worst_relative_units(parity, trial)
                    if error < best_error:
                        best, best_error = trial, error
                        improved = True
    return best


def fit():
    table = []
    for parity in (0, 1):
        real = remez_relative(parity)
        rounded = np.rint(real * float(1 << FRACTION_BITS)).astype(np.int64)
        table.append(refine(parity, rounded))
    return table


# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

def check_ranges(table):
    limit = 1 << (COEF_BITS - 1)
    for parity, coefficients in enumerate(table):
        _, low, high = horner(coefficients, track=True)
        assert -limit <= low and high < limit, f"parity {parity}: intermediate outside 28 bits"
        for value in coefficients:
            assert -limit <= value < limit, f"parity {parity}: coefficient outside 28 bits"


def accuracy(table):
    rows = []
    for parity, coefficients in enumerate(table):
        _, low, high = horner(coefficients, track=True)
        rows.append({
            "parity": parity,
            "relative_units": worst_relative_units(parity, coefficients),
            "ulps": worst_kernel_ulps(parity, coefficients),
            "low": low,
            "high": high,
        })
    return rows


def package_text(table):
    lines = [
        "// " + "=" * 76,
        "// srf_kernel_pkg.sv    Softened-term coefficients, generated by model/kernel_coefficients.py",
        "// " + "=" * 76,
        "",
        "package srf_kernel_pkg;",
        "",
        "  // Coefficients c[p][n], units of 2^-24",
        "  localparam logic signed [27:0] SOFT_COEF [0:1][0:7] = '{",
    ]
    for parity, coefficients in enumerate(table):
        words = []
        for value in coefficients:
            sign = "-" if value < 0 else " "
            words.append(f"{sign}28'sd{abs(value)}".rjust(14))
        closing = "," if parity == 0 else ""
        lines.append("    '{" + ",".join(words) + "}" + closing)
    lines += [
        "  };",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def summary_text(table, rows):
    lines = [
        "Softened-term coefficients, generated by model/kernel_coefficients.py",
        "",
        "Coefficients c[p][n], signed 28-bit integers in units of 2^-24:",
        "",
        "  n   c[0][n]      c[1][n]",
    ]
    for index in range(DEGREE + 1):
        lines.append(f"  {index}   {table[0][index]:>10d}   {table[1][index]:>10d}")
    lines += [
        "",
        "Worst error over all 2^20 values of t, against double precision:",
        "",
        "  p   relative (2^-24)   kernel ulps after RNE to 15 bits   intermediates",
    ]
    for row in rows:
        lines.append(
            f"  {row['parity']}   {row['relative_units']:>16.2f}   {row['ulps']:>32.4f}"
            f"   {row['low']} to {row['high']}"
        )
    worst_units = max(row["relative_units"] for row in rows)
    worst_ulps = max(row["ulps"] for row in rows)
    lines += [
        "",
        f"Worst relative error {worst_units:.2f} x 2^-24 (2^{np.log2(worst_units) - 24:.2f}),"
        f" worst kernel error {worst_ulps:.4f} ulp.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Fit and check the softened-term coefficients.")
    parser.add_argument("--check", action="store_true", help="compare with the generated files only")
    arguments = parser.parse_args()

    table = fit()
    check_ranges(table)
    rows = accuracy(table)
    package = package_text(table)
    summary = summary_text(table, rows)

    if arguments.check:
        same = PACKAGE_PATH.read_text() == package and TEXT_PATH.read_text() == summary
        print("generated files up to date" if same else "generated files differ")
        raise SystemExit(0 if same else 1)

    PACKAGE_PATH.parent.mkdir(parents=True, exist_ok=True)
    PACKAGE_PATH.write_text(package)
    TEXT_PATH.write_text(summary)
    print(summary, end="")
    worst_ulps = max(row["ulps"] for row in rows)
    if worst_ulps >= 1.0:
        raise SystemExit("worst kernel error is not below one ulp")


if __name__ == "__main__":
    main()
