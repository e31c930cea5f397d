#!/usr/bin/env python3
# ============================================================================
# release_record.py
# Tables of a release build: stage times, sign-off verdicts, own checks,
# hand-off files
# ============================================================================
"""Writes the generated tables of a release record from a build folder.

Usage: release_record.py --build DIR --commit SHA --make-log FILE
                         [--release-out NAME=DIR ...] OUTPUT.rst

Reads, and fails if any is missing or unparsed:
  - the make log's first line 'start YYYY-MM-DD HH:MM:SS', and its line
    'make signoff: N s, exit S' and last line 'end ...' if the make ended
    (a make stopped before them is reported so);
  - each level's stage logs (DIR/LEVEL/logs/*.log): the end time is the
    log's modification time, and a stage's time its 'written after N s';
  - the verdict files of scripts/signoff.sh (DIR/signoff_logs/*.verdict);
  - each sign-off report (DIR/signoff/LEVEL/report.json) and those of the
    release runs named by --release-out;
  - the hand-off record (DIR/handoff/release.txt).
"""

import argparse
import datetime
import json
import pathlib
import re
import sys

LEVELS = ["sue_bank", "sue_engine"]
# The stages in make's order; views, pictures and GDS have no stage line.
STAGES = ["floorplan", "place", "place_func", "groute", "cts", "route", "droute", "extract",
          "eco", "final", "gds", "pictures", "views_slow", "views_typical", "views_fast"]
SIGNOFF_STEPS = ["bank_signoff", "scan_bank", "top_signoff", "scan_top", "xcheck",
                 "bist_gate", "flat_timing", "physical", "power"]
FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_slew_ps", "clock_skew_ns", "port_skew_ns",
           "ir_drop_pct", "die_area_um2", "placed_cells", "drc_violations", "router_violations"]


def fail(message):
    sys.exit(f"release_record.py: {message}")


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M:%S")


def duration(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def read_make_log(path):
    """Start time, end time or None, and (seconds, exit) or None for a make
    that was stopped before its summary line."""
    text = path.read_text().splitlines()
    if not text or not text[0].startswith("start "):
        fail(f"{path}: no start line")
    start = datetime.datetime.strptime(text[0][6:], "%Y-%m-%d %H:%M:%S")
    start = start.replace(tzinfo=datetime.timezone.utc)
    end = None
    if text[-1].startswith("end "):
        end = datetime.datetime.strptime(text[-1][4:], "%Y-%m-%d %H:%M:%S")
        end = end.replace(tzinfo=datetime.timezone.utc)
    total = None
    for line in text:
        match = re.match(r"make signoff: (\d+) s, exit (\d+)$", line)
        if match:
            total = (int(match.group(1)), int(match.group(2)))
    return start, end, total, text[-1]


def stage_rows(build, start):
    rows = []
    previous = start.timestamp()
    for level in LEVELS:
        logs = build / level / "logs"
        synth = build / level / "synth.log"
        if not synth.exists():
            fail(f"{synth} is missing")
        entries = [("synth", synth)]
        for stage in STAGES:
            log = logs / f"{stage}.log"
            if log.exists():
                entries.append((stage, log))
            elif stage not in ("place_func", "groute") and not (
                    stage.startswith("views_") and level != "sue_bank"):
                fail(f"{log} is missing")
        for stage, log in entries:
            end = log.stat().st_mtime
            written = re.findall(r"written after (\d+) s", log.read_text(errors="replace"))
            own = f"{int(written[-1])} s" if written else "-"
            rows.append([level, stage, stamp(end), own])
            previous = max(previous, end)
    return rows


def verdict_rows(build):
    rows = []
    for step in SIGNOFF_STEPS:
        path = build / "signoff_logs" / f"{step}.verdict"
        if not path.exists():
            rows.append([step, "FAIL", "no verdict file", "-"])
            continue
        words = path.read_text().split()
        if len(words) < 5 or words[3] != "s":
            fail(f"{path}: unparsed verdict: {path.read_text()!r}")
        rows.append([step, words[1], duration(int(words[2])), " ".join(words[4:])])
    return rows


def show_figure(key, value):
    if key.endswith("_ns"):
        return f"{key[:-3]} {value * 1000:+.1f} ps" if "slack" in key else f"{key[:-3]} {value * 1000:.1f} ps"
    if key.endswith("_ps"):
        return f"{key[:-3]} {value:.1f} ps"
    if key.endswith("_pct"):
        return f"{key[:-4]} {value:.2f}%"
    if isinstance(value, float):
        return f"{key} {value:,.1f}"
    return f"{key} {value:,}"


def report_rows(name, path):
    if not path.exists():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    checks = report["checks"]
    counts = {}
    for check in checks.values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    failed = sorted(f"{key} ({check['status']})" for key, check in checks.items()
                    if check["status"] not in ("pass", "n/a"))
    figures = report["figures"]
    shown = [show_figure(key, figures[key]) for key in FIGURES if key in figures]
    return [name, report["verdict"], "yes" if report["release"] else "no",
            ", ".join(f"{count} {status}" for status, count in sorted(counts.items())),
            ", ".join(failed) or "-", "; ".join(shown)]


def handoff_rows(path):
    if not path.exists():
        fail(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        rows.append([words[0], f"{int(words[1]):,}", words[2][:16], words[3]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--make-log", required=True, type=pathlib.Path)
    parser.add_argument("--release-out", action="append", default=[])
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    start, end, total, last = read_make_log(args.make_log)
    out = [".. Generated by scripts/release_record.py from a sign-off build; do not edit.", ""]
    if total is None or end is None:
        out.append(f"``make signoff`` at commit {args.commit}: started {start:%Y-%m-%d %H:%M:%S} UTC "
                   f"and stopped before its summary line; the log's last line is ``{last.strip()}``.")
    else:
        seconds, status = total
        out.append(f"``make signoff`` at commit {args.commit}: started {start:%Y-%m-%d %H:%M:%S} UTC, "
                   f"ended {end:%H:%M:%S} UTC, {duration(seconds)} ({seconds} s), exit {status}.")
    out.append("")
    out.append("Stage logs in make's order; a stage ends when its log was last written, and a stage "
               "that saves a database gives its own time.")
    out.append("")
    out.append(table(["Level", "Stage", "Ended UTC", "Own time"], stage_rows(args.build, start)))
    out.append("")
    out.append("Steps of ``scripts/signoff.sh`` (the bank phase beside the top's build, then the "
               "top phase):")
    out.append("")
    out.append(table(["Step", "Verdict", "Time", "Exit"], verdict_rows(args.build)))
    out.append("")
    reports = [("sue_bank", args.build / "signoff" / "sue_bank" / "report.json"),
               ("sue_engine", args.build / "signoff" / "sue_engine" / "report.json")]
    for entry in args.release_out:
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"--release-out {entry!r}: expected NAME=DIR")
        reports.append((name, pathlib.Path(folder) / "report.json"))
    out.append("Sign-off runs (``signoff run``; release runs with ``--release``):")
    out.append("")
    out.append(table(["Run", "Verdict", "Release", "Checks", "Not passed", "Figures"],
                     [report_rows(name, path) for name, path in reports]))
    out.append("")
    out.append("Hand-off files (``make handoff``; sha256 cut to 16 digits, the whole sum in "
               "``build/handoff/release.txt``):")
    out.append("")
    out.append(table(["File", "Bytes", "sha256", "Commit"],
                     handoff_rows(args.build / "handoff" / "release.txt")))
    out.append("")
    args.output.write_text("\n".join(out))


if __name__ == "__main__":
    main()
