#!/usr/bin/env python3
# ============================================================================
# leaf_slew_fit.py
# Leaf clock nets against the clock-path transition limit: a fit of routed
# slew to sink count and extent, and the cluster settings it admits
# ============================================================================
"""Fits the slow-corner slew of routed leaf clock nets and bounds the tree
step's cluster size and diameter by the clock-path limit.

Usage: leaf_slew_fit.py [--limit PS] [--cell CELL] LEVEL=NETS_FILE ...

LEVEL is sue_bank or sue_engine, NETS_FILE a .nets report of
scripts/clock_slew.tcl at the slow corner (build/clock_slew/
{bank,top}_SS_<mode>.nets), whose tab-separated fields are: net, driver
pin, driver cell, loads, buffer loads, half-perimeter of the pins (um),
worst load slew (ps), worst load pin.

A leaf is a net whose driver is CELL (default BUFx12_ASAP7_75t_L, the
tree's leaf buffer) with two or more loads and no buffer among them. Over
the leaves of all files one least-squares fit

    slew = a + b * loads + c * half_perimeter

is made, and its largest positive residual r taken as the error of the
fit. For each level, the tree step's settings cts_cluster_size and
cts_cluster_diameter are read from flow/LEVEL/setup.tcl, and the slew of a
full cluster (size loads over a half-perimeter of twice the diameter, a
square of that width) is predicted. The script prints, for diameters of 10
to 60 um, the largest cluster size whose prediction plus r stays within
the limit (default 57 ps, the constraints' clock-path limit at the slow
corner).

Exits 1 if a file is missing or has an unread line, if there are fewer
than 20 leaves, or if a level's settings predict more than the limit less
r; the bound then no longer holds for the kept settings.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"leaf_slew_fit.py: {message}")


def read_leaves(path, cell):
    if not path.is_file():
        fail(f"{path} is missing")
    leaves = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: unread line: {line!r}")
        net, _driver, driver_cell, loads, buffer_loads, hpwl, worst, _pin = fields
        try:
            loads, buffer_loads, worst = int(loads), int(buffer_loads), float(worst)
            hpwl = None if hpwl == "-" else float(hpwl)
        except ValueError:
            fail(f"{path}:{number}: unread line: {line!r}")
        if driver_cell != cell or loads < 2 or buffer_loads:
            continue
        if hpwl is None:
            fail(f"{path}:{number}: leaf {net} has no extent")
        leaves.append((loads, hpwl, worst, net))
    return leaves


def solve3(m, v):
    """Solves a 3x3 linear system by Gaussian elimination."""
    m = [row[:] + [x] for row, x in zip(m, v)]
    for col in range(3):
        pivot = max(range(col, 3), key=lambda r: abs(m[r][col]))
        if abs(m[pivot][col]) < 1e-12:
            fail("the fit is singular")
        m[col], m[pivot] = m[pivot], m[col]
        for r in range(3):
            if r != col:
                factor = m[r][col] / m[col][col]
                m[r] = [a - factor * b for a, b in zip(m[r], m[col])]
    return [m[i][3] / m[i][i] for i in range(3)]


def fit(leaves):
    rows = [(1.0, loads, hpwl) for loads, hpwl, _, _ in leaves]
    ys = [worst for _, _, worst, _ in leaves]
    normal = [[sum(r[i] * r[j] for r in rows) for j in range(3)] for i in range(3)]
    rhs = [sum(r[i] * y for r, y in zip(rows, ys)) for i in range(3)]
    return solve3(normal, rhs)


def setting(level, name):
    path = ROOT / "flow" / level / "setup.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", path.read_text(), re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=57.0)
    parser.add_argument("--cell", default="BUFx12_ASAP7_75t_L")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    levels = {}
    for entry in args.inputs:
        level, sep, path = entry.partition("=")
        if not sep or level not in ("sue_bank", "sue_engine"):
            fail(f"expected LEVEL=NETS_FILE with LEVEL sue_bank or sue_engine: {entry!r}")
        levels.setdefault(level, []).extend(read_leaves(pathlib.Path(path), args.cell))
    leaves = [leaf for level in levels.values() for leaf in level]
    if len(leaves) < 20:
        fail(f"{len(leaves)} leaves of {args.cell}; 20 or more are needed for a fit")

    a, b, c = fit(leaves)
    residuals = [(worst - (a + b * loads + c * hpwl), net) for loads, hpwl, worst, net in leaves]
    r, r_net = max(residuals)
    print(f"Leaf nets driven by {args.cell}: {len(leaves)} "
          + ", ".join(f"{level} {len(v)}" for level, v in levels.items()))
    print(f"Fit at the slow corner: slew = {a:.2f} + {b:.3f} * loads + {c:.3f} * half_perimeter_um ps")
    print(f"Largest residual: +{r:.1f} ps ({r_net}); "
          f"worst leaf {max(l[2] for l in leaves):.1f} ps")
    budget = args.limit - r
    print(f"Limit {args.limit:.1f} ps less the residual: {budget:.1f} ps")
    print()
    print("diameter_um  largest cluster size within the limit")
    for diameter in range(10, 61, 10):
        size = int((budget - a - c * 2 * diameter) / b) if b > 0 else 0
        print(f"{diameter:11d}  {max(size, 0)}")
    print()

    failed = False
    for level in levels:
        size = setting(level, "cts_cluster_size")
        diameter = setting(level, "cts_cluster_diameter")
        predicted = a + b * size + c * 2 * diameter
        verdict = "within" if predicted <= budget else "OVER"
        failed |= predicted > budget
        worst = max(l[2] for l in levels[level])
        print(f"{level}: cluster size {size:g}, diameter {diameter:g} um -> {predicted:.1f} ps "
              f"predicted, +{r:.1f} ps residual = {predicted + r:.1f} ps against {args.limit:.1f} ps: "
              f"{verdict}; worst routed leaf {worst:.1f} ps")
    if failed:
        print("LEAF FIT FAIL: a level's cluster settings are outside the bound")
        sys.exit(1)
    print("LEAF FIT PASS")


if __name__ == "__main__":
    main()
