#!/usr/bin/env python3
# ============================================================================
# drc_markers.py
# Detailed-router markers of the top sorted by type, layer and place
# ============================================================================
"""Sorts the markers of a detailed-router report (detailed_route -output_drc)
of the top by type, by layer and by the place they stand in the floorplan.

Places are read from the top's DEF (die and bank placements) and the bank's
abstract (its size):

  spine-lower-edge   in the spine, within EDGE um of the lower banks' pin edge
  spine-upper-edge   in the spine, within EDGE um of the upper banks' pin edge
  spine-middle       in the spine, over the middle two bank columns
  spine-ends         in the spine, over the outer two bank columns
  spine-channel      in the spine, in line with a channel between columns
  over-bank          inside a bank's outline
  channel            between two bank columns, outside the spine
  margin             between the banks and the die edge

Usage: drc_markers.py --def TOP.def --lef BANK.lef REPORT [REPORT...]

Writes RST tables to standard output: markers by place and layer, by type
and layer, and along the spine in bins of BIN um. Any line of a report that
is not understood stops the script with an error.
"""

import argparse
import collections
import pathlib
import re
import sys

EDGE = 1.5
BIN = 20.0

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*(comment|cmt)\s*:")


def read_report(path):
    """Returns a list of (type, layer, x, y) at each marker's centre."""
    markers = []
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        if SOURCES.match(line) or COMMENT.match(line):
            continue
        match = BOX.match(line)
        if match and kind is not None:
            x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
            continue
        sys.exit(f"{path}:{number}: unparsed line: {line!r}")
    if kind is not None:
        sys.exit(f"{path}: the last marker has no box")
    return markers


def read_floorplan(def_path, lef_path, master):
    """Returns the die's box and the boxes of the master's instances."""
    size = None
    in_macro = False
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", master]:
            in_macro = True
        elif in_macro and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            break
    if size is None:
        sys.exit(f"{lef_path}: no SIZE for macro {master}")

    units = die = None
    banks = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) +
                        r"\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with def_path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = placed.match(line)
                if match:
                    banks.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            if line.startswith("NETS"):
                break
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    if not banks:
        sys.exit(f"{def_path}: no instance of {master}")
    die = [v / units for v in die]
    boxes = []
    for name, x, y, orient in banks:
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
    return die, boxes


class Floorplan:
    def __init__(self, die, banks):
        self.die = die
        self.banks = banks
        lower = [b for b in banks if b[2] < (die[1] + die[3]) / 2]
        upper = [b for b in banks if b[2] >= (die[1] + die[3]) / 2]
        if not lower or not upper:
            sys.exit("the banks do not stand in two rows")
        self.spine = (max(b[4] for b in lower), min(b[2] for b in upper))
        self.columns = sorted({(round(b[1], 3), round(b[3], 3)) for b in lower})
        self.middle = set(range(len(self.columns)))
        if len(self.columns) >= 4:
            self.middle = set(range(1, len(self.columns) - 1))

    def column(self, x):
        for index, (x0, x1) in enumerate(self.columns):
            if x0 <= x <= x1:
                return index
        return None

    def place(self, x, y):
        y0, y1 = self.spine
        if y0 <= y <= y1:
            if y - y0 <= EDGE:
                return "spine-lower-edge"
            if y1 - y <= EDGE:
                return "spine-upper-edge"
            column = self.column(x)
            if column is None:
                return "spine-channel"
            return "spine-middle" if column in self.middle else "spine-ends"
        for _, x0, y0b, x1, y1b in self.banks:
            if x0 <= x <= x1 and y0b <= y <= y1b:
                return "over-bank"
        first, last = self.columns[0][0], self.columns[-1][1]
        if first < x < last and self.column(x) is None:
            return "channel"
        return "margin"


PLACES = ["spine-middle", "spine-ends", "spine-channel", "spine-lower-edge",
          "spine-upper-edge", "over-bank", "channel", "margin"]


def table(title, rows, columns, counts):
    header = [title] + columns + ["Total"]
    body = []
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        if sum(values):
            body.append([row] + [str(v) for v in values] + [str(sum(values))])
    totals = [sum(counts.get((row, column), 0) for row in rows) for column in columns]
    body.append(["Total"] + [str(v) for v in totals] + [str(sum(totals))])
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in body:
        if row[0] == "Total":
            lines.append(rule)
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--master", default="sue_bank")
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    die, banks = read_floorplan(args.def_path, args.lef, args.master)
    plan = Floorplan(die, banks)
    for report in args.reports:
        markers = read_report(report)
        layers = sorted({m[1] for m in markers}, key=lambda l: (len(l), l))
        kinds = sorted({m[0] for m in markers})
        by_place = collections.Counter()
        by_kind = collections.Counter()
        along = collections.Counter()
        for kind, layer, x, y in markers:
            place = plan.place(x, y)
            by_place[(place, layer)] += 1
            by_kind[(kind, layer)] += 1
            if place.startswith("spine"):
                along[(f"{BIN * int(x // BIN):5.0f}", layer)] += 1
        bins = sorted({k[0] for k in along}, key=float)
        print(f"{report}: {len(markers)} markers; spine from y = {plan.spine[0]:.3f} "
              f"to {plan.spine[1]:.3f} um, columns at "
              + ", ".join(f"{x0:.1f}-{x1:.1f}" for x0, x1 in plan.columns) + " um\n")
        print(table("Place", PLACES, layers, by_place) + "\n")
        print(table("Type", kinds, layers, by_kind) + "\n")
        print(table(f"Spine x um ({BIN:.0f} um bins)", bins, layers, along) + "\n")


if __name__ == "__main__":
    main()
