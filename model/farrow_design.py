#!/usr/bin/env python3
"""Derive the fixed Farrow coefficients of the interpolator lanes.

Prints the table of doc/plan.rst (section Interpolation arithmetic) and the
constant block of rtl/src_farrow_pkg.sv. With --check FILE it compares the
constants in that package against a fresh derivation and exits 1 on a
difference.
"""

import argparse
import re
import sys

import numpy as np

TAPS = 6
CENTRE = 2
ORDER = 3
COEF_FRAC = 14
KAISER_BETA = 4.0
GRID = 512


def target_taps(mu):
    """Windowed-sinc fractional-delay taps for a point CENTRE + mu, DC gain 1."""
    offsets = np.arange(TAPS) - CENTRE - mu
    half = TAPS / 2.0
    window = np.i0(KAISER_BETA * np.sqrt(np.clip(1.0 - (offsets / half) ** 2, 0.0, 1.0)))
    window /= np.i0(KAISER_BETA)
    taps = np.sinc(offsets) * window
    return taps / taps.sum()


def derive():
    mus = (np.arange(GRID) + 0.5) / GRID
    powers = np.stack([mus ** k for k in range(1, ORDER + 1)], axis=1)
    delta_centre = np.eye(TAPS)[CENTRE]
    delta_next = np.eye(TAPS)[CENTRE + 1]
    real = np.zeros((ORDER + 1, TAPS))
    real[0] = delta_centre
    for n in range(TAPS):
        residue = np.array([target_taps(mu)[n] for mu in mus]) - delta_centre[n]
        # Tie the polynomial to the next sample at mu = 1: c1 + c2 + c3 = step.
        step = delta_next[n] - delta_centre[n]
        basis = powers[:, 1:] - powers[:, :1]
        rhs = residue - step * powers[:, 0]
        upper, *_ = np.linalg.lstsq(basis, rhs, rcond=None)
        real[2:, n] = upper
        real[1, n] = step - upper.sum()
    scale = 1 << COEF_FRAC
    fixed = np.rint(real * scale).astype(int)
    # Restore the tie after rounding, on the linear branch.
    for n in range(TAPS):
        step = int(round((delta_next[n] - delta_centre[n]) * scale))
        fixed[1, n] = step - fixed[2, n] - fixed[3, n]
    return fixed


def package_block(fixed):
    lines = []
    for k in range(ORDER + 1):
        values = ", ".join(f"{v:d}" for v in fixed[k])
        lines.append(f"  localparam int BRANCH{k} [TAPS] = '{{{values}}};")
    return "\n".join(lines)


def check(path, fixed):
    text = open(path, encoding="ascii").read()
    ok = True
    for k in range(ORDER + 1):
        match = re.search(rf"BRANCH{k}\s*\[TAPS\]\s*=\s*'\{{([^}}]*)\}}", text)
        if not match:
            print(f"FAIL: BRANCH{k} not found in {path}")
            ok = False
            continue
        found = [int(v) for v in match.group(1).split(",")]
        want = fixed[k].tolist()
        if found != want:
            print(f"FAIL: BRANCH{k} is {found}, derivation gives {want}")
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="FILE")
    args = parser.parse_args()
    fixed = derive()
    if args.check:
        if not check(args.check, fixed):
            sys.exit(1)
        print("coefficients match the derivation")
        return
    print("branch | taps x[p] .. x[p+5] | sum of magnitudes")
    for k in range(ORDER + 1):
        print(k, fixed[k].tolist(), int(np.abs(fixed[k]).sum()))
    print()
    print(package_block(fixed))


if __name__ == "__main__":
    main()
