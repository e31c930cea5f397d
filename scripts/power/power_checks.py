#!/usr/bin/env python3
# ============================================================================
# power_checks.py
# Idle power and IR drop checks of both levels
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
import netlist

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# The specification's idle limit (Clock gating section), in percent of the
# standard-cell power at full load.
IDLE_LIMIT_PCT = 15.0

BANK_COPIES = 8

# A row of the clock-group table may stand this far from the measurement:
# its own rounding plus a twentieth.
ROW_TOLERANCE_MW = 0.01
ROW_TOLERANCE_SHARE = 0.05

# Runs of the bench and the window of each that gives its activity
LOADS = {
    "idle":     {"plusargs": ["+test=idle"],     "window": ("idle_start_ns", "idle_end_ns")},
    "workload": {"plusargs": ["+test=workload"], "window": ("workload_start_ns", "workload_end_ns")},
    "bist":     {"plusargs": ["+test=bist"],     "window": ("bist_start_ns", "bist_done_ns")},
}

# The specification's IR limit of both levels together at peak, which is
# its 3% per rail at 1.25 times peak (Power grid section)
COMBINED_LIMIT_PCT = 2.4

# IR maps: the cells' rails, then the SRAM pins in the bank and the M7
# straps over the banks at the top
MAP_LAYERS = {"bank": "M1 M4", "top": "M1 M7"}

# Sheet resistance per square and cut resistance, in ohms, as sign-off
# reads the kit. The kit states none for M8 and M9, which take M7's.
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
              "M8": 0.401, "M9": 0.401, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
              "V6": 8.2, "V7": 8.2, "V8": 6.3}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Utilities
# ------------------------------------------------------------------

def log(text):
    print(text, flush=True)


def run(command, log_path, env=None, cwd=ROOT, timeout=None):
    """Runs a tool and returns its output; a failure raises CheckError."""
    started = time.time()
    with open(log_path, "w") as stream:
        stream.write(" ".join(map(str, command)) + "\n\n")
        stream.flush()
        try:
            result = subprocess.run(list(map(str, command)), stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=os.environ | (env or {}), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s; see {log_path}")
    seconds = time.time() - started
    text = Path(log_path).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-12:])
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}); see {log_path}\n{tail}")
    log(f"  {Path(command[0]).name} done in {seconds:.0f} s ({shown(log_path)})")
    return text


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def cell_libraries(corner):
    process = {"typical": "TT", "slow": "SS", "fast": "FF"}[corner]
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_{process}_nldm_{date}.lib.gz")
        files.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{flavour}_{process}_nldm_220123.lib")
    return [need(path, "Liberty file") for path in files]


def read_tsv(path):
    lines = need(path, "table").read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def limits(block):
    data = tomllib.loads(need(ROOT / "signoff" / f"{block}.limits.toml", "limits file").read_text())
    return data


# ------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------

def design_bench():
    design = json.loads(need(ROOT / "design.json", "design description").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    return bench, period


# Which netlist module samples its nets, the block number that the counter
# files them under, and the one instance whose nets count.
SAMPLED = {"sue_engine": (0, None), "sue_bank": (1, "sue_tb.dut.u_bank0")}


def sampled_netlist(source, target, module_name):
    """A copy of a netlist whose module feeds every net bit to the counter, 64 at a time."""
    modules = netlist.read(source)
    if module_name not in modules:
        raise CheckError(f"{source} holds no module {module_name}")
    module = modules[module_name]
    block, instance = SAMPLED[module_name]
    bits = netlist.nets(module)
    lines = ['', '  import "DPI-C" function void activity_sample(int block, int index, longint unsigned value);']
    guard = ""
    if instance:
        lines.append(f'  bit activity_here = $sformatf("%m") == "{instance}";')
        guard = "if (activity_here) "
    for index in range(0, len(bits), 64):
        group = [reference for _, reference in bits[index:index + 64]]
        lines.append(f"  always_comb {guard}activity_sample({block}, {index // 64}, 64'({{{', '.join(reversed(group))}}}));")
    text = Path(source).read_text()
    module_end = re.search(rf"^module\s+{re.escape(module_name)}\b.*?^endmodule", text, re.M | re.S).end() - len("endmodule")
    Path(target).write_text(text[:module_end] + "\n".join(lines) + "\n" + text[module_end:])
    (Path(target).with_suffix(".nets")).write_text("".join(f"{name}\n" for name, _ in bits))
    return len(bits)


def build_simulation(args, work):
    """The bench on the gate-level netlists of the top and the bank."""
    bench, _ = design_bench()
    netlists = [need(args.bank_netlist, "bank netlist"), need(args.top_netlist, "top netlist")]
    models = [need(ROOT / "models" / "fakeram_256x64.sv", "SRAM model"), need(ROOT / "models" / "fakeregfile_64x64.sv", "SRAM model")]
    packages = [need(ROOT / path, "bench file") for path in bench["files"] if "fault_pkg" in path]
    bench_files = [need(ROOT / path, "bench file") for path in bench["files"] if "fault_pkg" not in path]
    cells = work / "cells.v"
    run([sys.executable, HERE / "cell_models.py", cells, *netlists, "--platform", PLATFORM,
         "--macros", "fakeram_256x64", "fakeregfile_64x64", "sue_bank"], work / "cell_models.log")
    sampled = []
    for source, name in zip(netlists, ("sue_bank", "sue_engine")):
        target = work / f"{name}.sampled.v"
        count = sampled_netlist(source, target, name)
        log(f"  {name}: {count} net bits sampled")
        sampled.append(target)

    # the model is built again only when one of its sources changed
    own = [HERE / "activity_window.sv", HERE / "activity_count.cpp"]
    stamp = work / "build.stamp"
    key = digest([cells, *sampled, *models, *packages, *bench_files, *own])
    program = work / "obj" / "sim"
    if program.is_file() and stamp.is_file() and stamp.read_text() == key:
        log("  simulation model is up to date")
        return program
    shutil.rmtree(work / "obj", ignore_errors=True)
    stamp.unlink(missing_ok=True)

    # The bench's one large coroutine takes gcc minutes at -Os and seconds
    # at -O0, so the whole model is built unoptimized.
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-ZERODLY",
               "--build-jobs", "2", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", work / "obj", "-o", "sim", "-v", cells, *models, *packages, *sampled, *bench_files,
               HERE / "activity_window.sv", HERE / "activity_count.cpp"]
    run(command, work / "verilator.log", timeout=3 * 3600)
    need(program, "simulation model")
    stamp.write_text(key)
    return program


def figures(text):
    found = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)\s*$", text, re.M)}
    found |= {name: float(value) for name, value in re.findall(r"^ACTIVITY mark (\w+) ([-\d.eE+]+)\s*$", text, re.M)}
    return found


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text


def simulate(args, work):
    program = build_simulation(args, work)
    _, period = design_bench()
    activity = {}
    for load, setting in LOADS.items():
        # Every flop of the kit stores QN, so an all-ones start is the RTL's
        # all-zero state. From all zeros the bench sees reg_ack high in the
        # second cycle, before the reset synchronizers have acted.
        plusargs = ["+verilator+rand+reset+1", *setting["plusargs"], f"+period_ns={period}"]

        # the whole run, which must pass and gives the window
        text = run([program, *plusargs], work / f"{load}.window.log", timeout=4 * 3600)
        if not bench_passed(text):
            raise CheckError(f"the {load} run fails on the gate-level netlists; see {shown(work / f'{load}.window.log')}")
        marks = figures(text)
        start_name, end_name = setting["window"]
        if start_name not in marks or end_name not in marks:
            raise CheckError(f"the {load} run prints no {start_name} and {end_name}; see {shown(work / f'{load}.window.log')}")
        start, end = marks[start_name], marks[end_name]
        if end - start < 100 * period:
            raise CheckError(f"the {load} window {start} to {end} ns is under 100 cycles")

        # the same run, counting over the window
        counts = work / f"{load}.counts"
        counts.unlink(missing_ok=True)
        text = run([program, *plusargs, f"+activity_file={counts}", f"+activity_from_ns={start}", f"+activity_to_ns={end}"],
                   work / f"{load}.count.log", timeout=4 * 3600)
        if "ACTIVITY stop" not in text or re.search(r"BENCH FAIL|^error", text, re.M):
            raise CheckError(f"the counted {load} run failed before the end of its window; see {shown(work / f'{load}.count.log')}")
        header = need(counts, "activity counts").open().readline().split()
        if header[:1] != ["window"] or abs(float(header[1]) - start) > 1e-3 or abs(float(header[2]) - end) > 1e-3:
            raise CheckError(f"{counts} does not cover the window {start} to {end} ns")
        activity[load] = {"counts": str(counts), "from_ns": start, "to_ns": end, "cycles": round((end - start) / period)}
        log(f"  {load}: {activity[load]['cycles']} cycles from {start:.3f} to {end:.3f} ns")
    (work / "activity.json").write_text(json.dumps(activity, indent=1))
    return activity


def saif_name(name):
    """OpenSTA's SAIF reader takes dots, brackets and dollars as they stand, and no escape."""
    if re.search(r"[\s()\\]", name):
        raise CheckError(f"the name {name!r} cannot be written into a SAIF")
    return name


def write_saif(work, level, source, entry, path):
    """A SAIF of one level's window that names every leaf pin, since OpenSTA's read_saif annotates pins only."""
    module_name = {"bank": "sue_bank", "top": "sue_engine"}[level]
    block = SAMPLED[module_name][0]
    names = need(work / f"{module_name}.sampled.nets", "list of sampled nets").read_text().split()
    module = netlist.read(source)[module_name]
    if names != [name for name, _ in netlist.nets(module)]:
        raise CheckError(f"the activity was counted on another netlist than {source}")
    toggles, high = {}, {}
    with open(entry["counts"]) as stream:
        _, start, end = stream.readline().split()
        window_ns = float(end) - float(start)
        for line in stream:
            row_block, word, bit, count, high_ns = line.split()
            if int(row_block) != block:
                continue
            index = int(word) * 64 + int(bit)
            if index < len(names):
                toggles[names[index]] = int(count)
                high[names[index]] = float(high_ns)
    if not toggles:
        raise CheckError(f"{entry['counts']} holds no net of {module_name}")
    duration = round(window_ns * 1000)

    def state(net):
        one = min(duration, round(high[net] * 1000))
        return f"(T0 {duration - one}) (T1 {one}) (TX 0) (TC {toggles[net]})"

    missing = set()
    clocks = {}
    with open(path, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{module_name}")\n'
                     f'(PROGRAM_NAME "power_checks.py")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n')
        stream.write(f"(INSTANCE {module_name}\n (NET\n")
        for port, (direction, bits) in module.ports.items():
            for name in ([f"{port}[{bit}]" for bit in bits] if bits else [port]):
                if name in toggles:
                    stream.write(f"  ({saif_name(name)} {state(name)})\n")
        stream.write(" )\n")
        for master, instance, pins in module.instances:
            rows = []
            for pin, connected in pins.items():
                for position, net in enumerate(connected):
                    if net is None:
                        continue
                    pin_name = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - position}]"
                    if net in toggles:
                        rows.append(f"   ({saif_name(pin_name)} {state(net)})\n")
                        if pin_name == "CLK":
                            clocks[instance] = toggles[net] / (window_ns * 1e-9)
                    else:
                        missing.add(net)
            if rows:
                stream.write(f" (INSTANCE {saif_name(instance)}\n  (NET\n{''.join(rows)}  )\n )\n")
        stream.write(")\n)\n")
    Path(path).with_suffix(".clocks.json").write_text(json.dumps(clocks))
    return len(toggles), sorted(missing)


# ------------------------------------------------------------------
# Cell power
# ------------------------------------------------------------------

def level_power(args, work, level, activity):
    """Runs the power session of one level for every load."""
    if level == "bank":
        libs = cell_libraries("typical") + [need(PLATFORM / "lib" / "NLDM" / f"{name}.lib", "SRAM Liberty")
                                            for name in ("fakeram_256x64", "fakeregfile_64x64")]
        database, spef, clocks = args.bank_db, args.bank_spef, "clk"
        sdc = ROOT / "constraints" / "sue_bank" / "electrical.sdc"
    else:
        libs = cell_libraries("typical") + [need(args.bank_lib, "bank timing view")]
        database, spef, clocks = args.top_db, args.top_spef, "clk reg_clk"
        sdc = ROOT / "constraints" / "sue_engine" / "electrical.sdc"
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)

    # OpenSTA keeps the recorded activity off a macro's clocked outputs, so
    # its timing view is read with those arcs made combinational.
    views = []
    for path in libs[len(cell_libraries("typical")):]:
        copy = folder / f"power_{path.name}"
        copy.write_text(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", path.read_text()))
        views.append(copy)
    libs = libs[:len(cell_libraries("typical"))] + views

    runs = []
    for load, entry in activity.items():
        saif = folder / f"{load}.saif"
        nets, missing = write_saif(work / "sim", level, args.bank_netlist if level == "bank" else args.top_netlist, entry, saif)
        if missing:
            raise CheckError(f"{len(missing)} nets of the {level} were not counted, such as {missing[0]}")
        log(f"  {level} {load}: {nets} nets counted, written to {shown(saif)}")
        runs.append("{%s %s %s}" % (load, saif, {"bank": "sue_bank", "top": "sue_engine"}[level]))
    runs = " ".join(runs)
    env = {"POWER_LIBS": " ".join(map(str, libs)), "POWER_DB": str(need(database, f"{level} database")),
           "POWER_SPEF": str(need(spef, f"{level} parasitics")), "POWER_SDC": str(need(sdc, "port constraints")),
           "POWER_CLOCKS": clocks, "POWER_RUNS": runs, "POWER_OUT": str(folder)}
    text = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", HERE / "power.tcl"],
               folder / "power.log", env=env, timeout=3 * 3600)
    if re.search(r"^\[ERROR", text, re.M) or re.search(r"^\[WARNING.*(spef|SPEF).*not found", text, re.M):
        raise CheckError(f"the power session of the {level} reported an error, or parasitics that do not fit; see {shown(folder / 'power.log')}")
    coverage = {}
    for load, pins, annotated in re.findall(r"^RUN (\w+) pins (\d+) annotated (\d+)$", text, re.M):
        coverage[load] = (int(pins), int(annotated))
    for load in activity:
        if load not in coverage:
            raise CheckError(f"the power session of the {level} wrote nothing for {load}; see {folder / 'power.log'}")
        pins, annotated = coverage[load]
        share = 100.0 * annotated / pins if pins else 0.0
        if share < args.annotated_pct:
            raise CheckError(f"only {share:.1f}% of the {level}'s {pins} pins have {load} activity "
                             f"(at least {args.annotated_pct}%); see {folder / f'{load}.annotation.rpt'}")
        log(f"  {level} {load}: {annotated} of {pins} pins annotated ({share:.1f}%)")
    return folder


def clock_tree(folder):
    return {row["instance"]: row for row in read_tsv(folder / "clock_tree.tsv")}


def group_rules():
    data = tomllib.loads(need(HERE / "clock_groups.toml", "clock group map").read_text())
    rules = []
    for entry in data.get("group", []):
        if not entry.get("enable"):
            raise CheckError(f"clock group {entry.get('name')} in clock_groups.toml gives no enable")
        rules.append({"name": entry["name"], "level": entry["level"], "enable": entry["enable"],
                      "gates": [re.compile(text) for text in entry.get("gates", [])],
                      "flops": [re.compile(text) for text in entry.get("flops", [])],
                      "default": entry.get("default")})
    return rules


TRUNK = "Gate clock pins, trunk"
LEAKAGE = "Leakage"
LOGIC = "Logic outside the clock groups"


def attribute(folder, load, level, rules):
    """Watts of each clock group of one level and load, with the flops and clocked flops."""
    tree = clock_tree(folder)
    rows = {row["instance"]: row for row in read_tsv(folder / f"{load}.instances.tsv")}
    clock_rates = json.loads(need(folder / f"{load}.clocks.json", "clock pin rates").read_text())
    clock_toggles = 2 / (design_bench()[1] * 1e-9)
    levels = {"bank": ("bank",), "top": ("top", "reg")}[level]
    mine = [rule for rule in rules if rule["level"] in levels]

    def gate_above(name):
        parent = tree[name]["parent"]
        while parent in tree:
            if tree[parent]["kind"] == "gate":
                return parent
            parent = tree[parent]["parent"]
        return None

    def rule_of_gate(gate):
        for rule in mine:
            if any(pattern.search(gate) for pattern in rule["gates"]):
                return rule["name"]
        return None

    # A clone made by the tree step's split has the original's clock and
    # enable nets.
    def group_of_gate(gate):
        group = rule_of_gate(gate)
        if group is None and gate.startswith("clksplit_"):
            enable = tree[gate]["enable"]
            parent = tree[gate]["parent"]
            twins = {rule_of_gate(name) for name, row in tree.items()
                     if row["kind"] == "gate" and row["enable"] == enable and row["parent"] == parent
                     and name != gate}
            twins.discard(None)
            if len(twins) == 1:
                group = twins.pop()
            elif len(twins) > 1:
                raise CheckError(f"clock gate {gate} of the {level} shares its enable {enable} "
                                 f"and clock with gates of several clock groups: {', '.join(sorted(twins))}")
        if group is None:
            raise CheckError(f"clock gate {gate} of the {level} belongs to no clock group in clock_groups.toml")
        return group

    def group_of_flop(name):
        gate = gate_above(name) if name in tree else None
        if gate:
            return group_of_gate(gate)
        for rule in mine:
            if any(pattern.search(name) for pattern in rule["flops"]):
                return rule["name"]
        root = tree[name]["root"] if name in tree else None
        for rule in mine:
            if rule["default"] and rule["default"] == root:
                return rule["name"]
        raise CheckError(f"register {name} of the {level} (clock root {root}) belongs to no clock group")

    groups = {}

    def add(group, watts, flops=0, clocked=0):
        entry = groups.setdefault(group, {"watts": 0.0, "flops": 0, "clocked": 0, "gates": 0})
        entry["watts"] += watts
        entry["flops"] += flops
        entry["clocked"] += clocked

    # registers first, so that leaf buffers know their groups
    flop_group = {}
    for name, row in rows.items():
        if row["kind"] == "sequential":
            flop_group[name] = group_of_flop(name)
    children = {}
    for name, entry in tree.items():
        children.setdefault(entry["parent"], []).append(name)

    def flops_below(name):
        found = []
        for child in children.get(name, []):
            kind = tree[child]["kind"]
            if kind == "sequential":
                found.append(child)
            elif kind == "buffer" and (below := flops_below(child)) is not None:
                found += below
            else:
                return None
        return found

    macro_watts = 0.0
    for name, row in rows.items():
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        kind = row["kind"]
        if kind == "macro":
            macro_watts += internal + switching + leakage
            continue
        add(LEAKAGE, leakage)
        dynamic = internal + switching
        if kind == "sequential":
            # clocked: its clock pin toggles in more than a twentieth of the cycles
            clocked = int(clock_rates.get(name, 0.0) > 0.05 * clock_toggles)
            add(flop_group[name], dynamic, 1, clocked)
        elif kind == "gate" and name not in tree:
            add(TRUNK, dynamic)
        elif kind == "gate":
            group = group_of_gate(name)
            add(TRUNK, internal)
            add(group, switching)
            groups[group]["gates"] += 1
        elif kind == "buffer" and name in tree:
            gate = gate_above(name)
            below = None if gate else flops_below(name)
            if gate:
                add(group_of_gate(gate), dynamic)
            elif below:
                for flop in below:
                    add(flop_group[flop], dynamic / len(below))
            else:
                add(TRUNK, dynamic)
        else:
            add(LOGIC, dynamic)
    total = sum(entry["watts"] for entry in groups.values())

    # every instance counted once: the sum must be the timer's own total
    summary = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", need(folder / f"{load}.power.rpt", "power report").read_text(), re.M)
    if not summary:
        raise CheckError(f"{folder / f'{load}.power.rpt'} has no Total line")
    reported = float(summary[1])
    if abs(total + macro_watts - reported) > 1e-3 * max(reported, 1e-9):
        raise CheckError(f"the {level}'s {load} instances add up to {(total + macro_watts) * 1e3:.4f} mW, "
                         f"and report_power gives {reported * 1e3:.4f} mW")
    return groups, total, macro_watts


# ------------------------------------------------------------------
# Specification's table of clock groups
# ------------------------------------------------------------------

def rst_table(path, header_pattern, what):
    """The cells of the simple table whose header line matches, one list for each row."""
    lines = need(path, "specification").read_text().splitlines()
    header = next((index for index, line in enumerate(lines) if re.match(header_pattern, line)), None)
    if header is None or header == 0 or not re.match(r"^=+( +=+)+\s*$", lines[header - 1]):
        raise CheckError(f"the specification {path} has no {what}")
    rule = lines[header - 1]
    edges = [match.start() for match in re.finditer(r"=+", rule)] + [None]
    rows = []
    for line in lines[header + 2:]:
        if line.strip() == rule.strip():
            break
        if line.strip():
            rows.append([line[edges[index]:edges[index + 1]].strip() for index in range(len(edges) - 1)])
    return rows


def specification_table(path):
    """Rows of the clock-group table: name, level, flops, enable, idle, milliwatts."""
    rows = []
    for cells in rst_table(path, r"^Group +Level +Flops +Enable +Idle +Idle mW\s*$",
                           "table of clock groups (Group, Level, Flops, Enable, Idle, Idle mW)"):
        name, level, flops, enable, idle, milliwatts = cells
        try:
            rows.append({"name": name, "level": level, "flops": int(flops.replace(",", "")) if flops else 0,
                         "enable": enable, "idle": idle, "mw": float(milliwatts) if milliwatts else 0.0})
        except ValueError:
            raise CheckError(f"cannot read the clock-group row {'  '.join(cells)!r}")
    if not rows or rows[-1]["name"] != "Total":
        raise CheckError("the clock-group table has no Total row")
    return rows


def level_table(path):
    """Rows of the table of idle power by level: level, idle and full-load milliwatts, idle share."""
    rows = {}
    for cells in rst_table(path, r"^Level +Idle mW +Full mW +Idle % +Basis\s*$",
                           "table of idle power by level (Level, Idle mW, Full mW, Idle %, Basis)"):
        try:
            rows[cells[0].lower()] = {"idle_mw": float(cells[1]), "full_mw": float(cells[2]), "ratio_pct": float(cells[3])}
        except ValueError:
            raise CheckError(f"cannot read the idle-power row {'  '.join(cells)!r}")
    return rows


# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

def workload_lines(activity, work, levels):
    """One line for each load: its bench run, window and activity files."""
    lines = []
    for load, entry in activity.items():
        plusargs = " ".join(LOADS[load]["plusargs"])
        saifs = ", ".join(str(shown(work / level / f"{load}.saif")) for level in levels)
        lines.append(f"  {load:<9} bench run {plusargs}, {entry['cycles']} cycles from {entry['from_ns']:.3f} to "
                     f"{entry['to_ns']:.3f} ns, counts {shown(entry['counts'])}, SAIF {saifs}")
    return lines


def idle_state(flops, clocked, milliwatts):
    """A group's clock at idle: high where half its flops are clocked, low where a twentieth or fewer are.
    A group without flops (the macro clock pins) is judged by the power of its gated nets."""
    if not flops:
        return "low" if milliwatts <= ROW_TOLERANCE_MW else "high"
    if clocked >= 0.5 * flops:
        return "high"
    if clocked <= 0.05 * flops:
        return "low"
    return "mixed"


def measured_rows(rules, idle_top, idle_bank):
    """The clock-group table as measured: the groups of clock_groups.toml, then trunk, leakage and other logic."""
    empty = {"watts": 0.0, "flops": 0, "clocked": 0, "gates": 0}
    rows = []
    for rule in rules:
        source, copies = (idle_bank, BANK_COPIES) if rule["level"] == "bank" else (idle_top, 1)
        entry = source.get(rule["name"], empty)
        flops, clocked, milliwatts = copies * entry["flops"], copies * entry["clocked"], copies * entry["watts"] * 1e3
        rows.append({"name": rule["name"], "level": rule["level"], "flops": flops, "clocked": clocked,
                     "enable": rule["enable"], "idle": idle_state(flops, clocked, milliwatts), "mw": milliwatts})
    gates = sum(entry["gates"] for entry in idle_top.values()) + BANK_COPIES * sum(entry["gates"] for entry in idle_bank.values())
    for name, enable, idle in ((f"{TRUNK} ({gates} gates)", "running", "high"), (LEAKAGE, "", "high"), (LOGIC, "", "")):
        key = TRUNK if name.startswith(TRUNK) else name
        watts = idle_top.get(key, empty)["watts"] + BANK_COPIES * idle_bank.get(key, empty)["watts"]
        rows.append({"name": name, "level": "both", "flops": 0, "clocked": 0, "enable": enable, "idle": idle, "mw": watts * 1e3})
    rows.append({"name": "Total", "level": "", "flops": sum(row["flops"] for row in rows), "clocked": 0, "enable": "",
                 "idle": "", "mw": sum(row["mw"] for row in rows)})
    return rows, gates


def table_text(rows):
    """Rows in the specification's layout of the clock-group table."""
    cells = [("Group", "Level", "Flops", "Enable", "Idle", "Idle mW")]
    for row in rows:
        cells.append((row["name"], row["level"], f"{row['flops']:,}" if row["flops"] else "", row["enable"] or "",
                      row["idle"], f"{row['mw']:.2f}"))
    widths = [max(len(line[column]) for line in cells) for column in range(6)]
    widths[0] = max(widths[0], 36)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        text = []
        for column, (value, width) in enumerate(zip(values, widths)):
            right = column in (2, 5) and value not in ("Flops", "Idle mW")
            text.append(value.rjust(width) if right else value.ljust(width))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(cells[0]), rule, *(line(values) for values in cells[1:]), rule]) + "\n"


def idle_check(args, work, folders, report, activity):
    rules = group_rules()
    measured = {}
    for level, folder in folders.items():
        for load in ("idle", "workload"):
            measured[level, load] = attribute(folder, load, level, rules)

    # levels: the bank alone, the top's own cells, and the engine with every bank copy at the bank's figure
    ratios = {}
    lines = ["Idle power against full load, standard cells only (macros left out), typical corner", ""]
    lines += workload_lines({load: activity[load] for load in ("idle", "workload")}, work, ("bank", "top"))
    lines += ["", f"{'level':<8} {'idle mW':>10} {'full mW':>10} {'ratio %':>8} {'limit %':>8}  result"]
    failed = []
    for level in ("bank", "top", "engine"):
        if level == "engine":
            idle = measured["top", "idle"][1] + BANK_COPIES * measured["bank", "idle"][1]
            full = measured["top", "workload"][1] + BANK_COPIES * measured["bank", "workload"][1]
        else:
            idle, full = measured[level, "idle"][1], measured[level, "workload"][1]
        if full <= 0:
            raise CheckError(f"the full-load standard-cell power of the {level} is {full} W")
        ratio = 100.0 * idle / full
        ratios[level] = {"idle_mw": idle * 1e3, "full_mw": full * 1e3, "ratio_pct": ratio}
        verdict = "pass" if ratio <= args.idle_limit_pct else "FAIL"
        if level == "top":
            verdict = "not judged"
        elif verdict == "FAIL":
            failed.append(f"the {level}'s idle power is {ratio:.2f}% of full load, over {args.idle_limit_pct}%")
        lines.append(f"{level:<8} {idle * 1e3:>10.3f} {full * 1e3:>10.3f} {ratio:>8.2f} {args.idle_limit_pct:>8.2f}  {verdict}")
    lines.append("")
    lines.append(f"The engine's figure is the top's cells plus {BANK_COPIES} times the bank's own (activity of u_bank0).")
    lines.append("The top's own cells never run without the banks, so the limit holds for the bank and the engine.")

    # The limit counts standard cells on both sides. Read against the whole
    # full-load power, SRAMs at their given figures, it would be looser.
    given = macro_milliwatts()
    srams = sum(given.get(row["master"], 0.0) for row in read_tsv(folders["bank"] / "workload.instances.tsv") if row["kind"] == "macro")
    whole = ratios["engine"]["full_mw"] + BANK_COPIES * srams
    lines.append(f"Against the whole full-load power, {BANK_COPIES * srams:.0f} mW of SRAMs included ({whole:.1f} mW), "
                 f"the engine's idle cells would be {100.0 * ratios['engine']['idle_mw'] / whole:.2f}%; not judged.")
    report["idle"] = ratios

    # levels against the specification, to its rounding plus a twentieth
    stated = level_table(args.specification)
    for level, figures in ratios.items():
        if level not in stated:
            failed.append(f"the specification's table of idle power by level has no row {level}")
            continue
        for key, rounding in (("idle_mw", 0.005), ("full_mw", 0.005), ("ratio_pct", 0.05)):
            if abs(stated[level][key] - figures[key]) > rounding + ROW_TOLERANCE_SHARE * abs(figures[key]):
                failed.append(f"the specification's idle-power table gives the {level} {key} {stated[level][key]}, measured {figures[key]:.3f}")
    unknown = sorted(set(stated) - set(ratios))
    if unknown:
        failed.append(f"the specification's table of idle power by level names {', '.join(unknown)}")

    # clock groups against the specification
    table = specification_table(args.specification)
    rows, gates = measured_rows(rules, measured["top", "idle"][0], measured["bank", "idle"][0])
    (work / "clock_groups.rst").write_text(table_text(rows))
    by_name = {row["name"]: row for row in table}
    if len(by_name) != len(table):
        raise CheckError("the clock-group table names a group twice")
    lines += ["", "Idle power by clock group against the specification's table (bank rows: eight copies)", ""]
    lines.append(f"{'group':<38} {'level':<5} {'flops':>7} {'table':>7} {'clocked':>8} {'idle':>6} {'table':>6} "
                 f"{'idle mW':>8} {'table':>7} {'diff':>8}")
    comparison = []
    for row in rows:
        key = row["name"]
        if key.startswith(TRUNK):
            key = next((name for name in by_name if name.startswith(TRUNK)), key)
        spec = by_name.pop(key, None)
        faults = []
        if spec is None:
            if row["name"] != LOGIC or abs(row["mw"]) > ROW_TOLERANCE_MW:
                faults.append("missing from the table")
            spec = {"name": key, "level": "", "flops": 0, "idle": "", "mw": 0.0}
        else:
            if spec["name"] != row["name"]:
                faults.append(f"named {spec['name']!r}, measured {row['name']!r}")
            if spec["level"] != row["level"]:
                faults.append(f"level {spec['level']}, measured {row['level']}")
            if spec["flops"] != row["flops"]:
                faults.append(f"{spec['flops']} flops, measured {row['flops']}")
            if spec["idle"] != row["idle"]:
                faults.append(f"clock {spec['idle'] or 'blank'} at idle, measured {row['idle'] or 'blank'}")
            if abs(spec["mw"] - row["mw"]) > ROW_TOLERANCE_MW + ROW_TOLERANCE_SHARE * abs(row["mw"]):
                faults.append(f"{spec['mw']:.2f} mW, measured {row['mw']:.3f} mW")
        if faults:
            failed.append(f"clock-group table, {key}: {'; '.join(faults)}")
        share = f"{100.0 * row['clocked'] / row['flops']:.0f}%" if row["flops"] and row["name"] != "Total" else "-"
        comparison.append({"group": row["name"], "level": row["level"], "flops": row["flops"], "table_flops": spec["flops"],
                           "clocked_pct": 100.0 * row["clocked"] / row["flops"] if row["flops"] else None,
                           "idle": row["idle"], "table_idle": spec["idle"], "idle_mw": row["mw"], "table_mw": spec["mw"],
                           "diff_mw": row["mw"] - spec["mw"], "faults": faults})
        lines.append(f"{row['name'][:38]:<38} {row['level']:<5} {row['flops']:>7} {spec['flops']:>7} {share:>8} {row['idle']:>6} "
                     f"{spec['idle']:>6} {row['mw']:>8.3f} {spec['mw']:>7.2f} {row['mw'] - spec['mw']:>+8.3f}"
                     + ("  differs" if faults else ""))
    for name in by_name:
        failed.append(f"clock-group table, {name}: no such group in clock_groups.toml")
    lines.append("")
    lines.append(f"Clock gates: {gates} in the netlists. The measured table is written to {shown(work / 'clock_groups.rst')}.")
    report["clock_groups"] = comparison
    report["idle_total_vs_table_mw"] = {"measured": rows[-1]["mw"], "table": comparison[-1]["table_mw"]}
    return lines, failed


# ------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------

def macro_milliwatts():
    data = limits("sue_bank")
    return data.get("power", {}).get("macro_mw", {})


def nominal_volts():
    text = cell_libraries("typical")[-1].read_text()
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not match:
        raise CheckError("the typical Liberty states no nom_voltage")
    return float(match[1])


def load_file(folder, load, path, extra):
    """Instance watts: every cell's own, each SRAM at its given figure, each bank copy at the bank's total."""
    rows = read_tsv(folder / f"{load}.instances.tsv")
    total = 0.0
    with open(path, "w") as stream:
        for row in rows:
            if row["kind"] == "physical":
                continue
            watts = sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            if row["kind"] == "macro":
                if row["master"] not in extra:
                    raise CheckError(f"no power is given for the macro {row['master']} ({row['instance']})")
                watts = extra[row["master"]]
            stream.write(f"{row['instance']} {watts:.9g}\n")
            total += watts
    return total


def ir_caption(load, entry, level, work, loads, total, database, bank_total=None):
    """The lines under an IR map that name its database and load."""
    plusargs = " ".join(LOADS[load]["plusargs"])
    sram = ", ".join(f"{milliwatts} mW a {name}" for name, milliwatts in macro_milliwatts().items())
    lines = [f"Database: {Path(database).resolve()}",
             f"Load: {load}, bench run {plusargs}, {entry['cycles']} cycles from {entry['from_ns']:.3f} to {entry['to_ns']:.3f} ns",
             f"Activity: {shown(entry['counts'])} as {shown(work / level / f'{load}.saif')}",
             f"Instance powers: {shown(loads)}, {total * 1e3:.2f} mW at typical, 1.0 times the load"]
    if bank_total is not None:
        lines.append(f"Each bank copy draws the bank's own total of {bank_total * 1e3:.2f} mW at its node")
    lines.append(f"Estimate: the SRAMs draw their given full-rate powers ({sram}), not characterized ones")
    return "\n".join(lines)


def map_figures(text, log_path):
    """The worst drop and, where the banks are added, the worst of both levels, from an IR session."""
    found = {}
    for kind, volts, name, x, y in re.findall(r"^(WORST|COMBINED) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        found[kind] = {"volts": float(volts), "at": f"{name} ({x}, {y})"}
    if "WORST" not in found:
        raise CheckError(f"the IR session gives no worst drop; see {log_path}")
    return found


def ir_check(args, work, folders, report, activity):
    volts = nominal_volts()
    ohms = work / "sheet_ohms.txt"
    ohms.write_text("".join(f"{layer} {value}\n" for layer, value in SHEET_OHMS.items()))
    sram = {name: milliwatts / 1e3 for name, milliwatts in macro_milliwatts().items()}
    if not sram:
        raise CheckError("the bank's limits give no SRAM power (power.macro_mw)")
    source_note = top_sources(args.bumps)
    lines = ["Static IR drop at typical, 1.0 times each load (macros at their given full-rate figures: estimates)", ""]
    lines += workload_lines({load: activity[load] for load in ("workload", "bist")}, work, ("bank", "top"))
    lines += ["", f"{'level':<6} {'load':<9} {'net':<4} {'load mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result  worst at"]
    failed = []
    results = []
    bank_total = {}
    bank_drop = {}
    both = []
    for level in ("bank", "top"):
        folder = folders[level]
        limit = args.ir_limit_pct.get(level) or limits({"bank": "sue_bank", "top": "sue_engine"}[level])["limits"]["ir_drop_pct"]
        database = args.bank_db if level == "bank" else args.top_db
        sources = "" if level == "bank" else str(need(args.bumps, "bump file"))
        for load in ("workload", "bist"):
            loads = work / f"ir_{level}_{load}.load"
            extra = sram if level == "bank" else {"sue_bank": bank_total[load]}
            total = load_file(folder, load, loads, extra)
            if level == "bank":
                bank_total[load] = total
            for net in ("VDD", "VSS"):
                stem = work / f"ir_{level}_{load}_{net}"
                caption = ir_caption(load, activity[load], level, work, loads, total, database,
                                     None if level == "bank" else bank_total[load])
                env = {"IR_DB": str(need(database, f"{level} database")), "IR_NET": net, "IR_VOLTS": str(volts),
                       "IR_LOAD": str(loads), "IR_SOURCES": sources, "IR_OHMS": str(ohms), "IR_OUT": str(stem),
                       "IR_MAP_LAYERS": MAP_LAYERS[level], "IR_CAPTION": caption, "QT_QPA_PLATFORM": "offscreen"}
                if level == "top":
                    env |= {"IR_BANK_DROP": repr(bank_drop[load, net]), "IR_BANK_MASTER": "sue_bank"}
                text = run(["openroad", "-no_init", "-no_splash", "-gui", "-threads", "2", "-exit", HERE / "ir.tcl"],
                           Path(f"{stem}.log"), env=env, timeout=2 * 3600)
                if re.search(r"PSM-007[123]\]", text):
                    raise CheckError(f"the solver found no node under the sources of {net} at the {level}; see {stem}.log")
                found = map_figures(text, f"{stem}.log")
                drop = found["WORST"]
                maps = [Path(f"{stem}.png")] + [Path(f"{stem}_{layer}.png") for layer in MAP_LAYERS[level].split()[1:]]
                if level == "bank":
                    bank_drop[load, net] = drop["volts"]
                else:
                    maps.append(Path(f"{stem}_combined.png"))
                for picture in maps:
                    need(picture, "IR map")
                share = 100.0 * drop["volts"] / volts
                verdict = "pass" if share <= limit else "FAIL"
                if verdict == "FAIL":
                    failed.append(f"the {level}'s {net} drops {share:.3f}% under the {load} load, over {limit}%")
                results.append({"level": level, "load": load, "net": net, "load_mw": total * 1e3, "drop_mv": drop["volts"] * 1e3,
                                "drop_pct": share, "limit_pct": limit, "at": drop["at"], "maps": [str(shown(picture)) for picture in maps],
                                "window_ns": [activity[load]["from_ns"], activity[load]["to_ns"]], "activity": activity[load]["counts"]})
                lines.append(f"{level:<6} {load:<9} {net:<4} {total * 1e3:>9.2f} {drop['volts'] * 1e3:>8.3f} {share:>7.3f} "
                             f"{limit:>8.2f}  {verdict:<6}  {drop['at']}")
                if level == "top":
                    if "COMBINED" not in found:
                        raise CheckError(f"the IR session of the top gives no drop of both levels; see {stem}.log")
                    both.append((load, net, found["COMBINED"], maps[-1]))

    # both levels, whose drops add
    lines += ["", f"Both levels together, against the specification's {COMBINED_LIMIT_PCT}% at peak "
                  f"({COMBINED_LIMIT_PCT * 1.25:.1f}% at 1.25 times peak; a static drop scales with its load)", ""]
    lines.append(f"{'load':<9} {'net':<4} {'drop mV':>8} {'drop %':>7} {'x1.25 %':>8} {'limit %':>8}  result  worst at")
    for load, net, drop, picture in both:
        share = 100.0 * drop["volts"] / volts
        verdict = "pass" if share <= COMBINED_LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            failed.append(f"both levels' {net} drops {share:.3f}% under the {load} load, over {COMBINED_LIMIT_PCT}%")
        results.append({"level": "both", "load": load, "net": net, "drop_mv": drop["volts"] * 1e3, "drop_pct": share,
                        "drop_pct_125": 1.25 * share, "limit_pct": COMBINED_LIMIT_PCT, "at": drop["at"], "maps": [str(shown(picture))],
                        "window_ns": [activity[load]["from_ns"], activity[load]["to_ns"]], "activity": activity[load]["counts"]})
        lines.append(f"{load:<9} {net:<4} {drop['volts'] * 1e3:>8.3f} {share:>7.3f} {1.25 * share:>8.3f} {COMBINED_LIMIT_PCT:>8.2f}  "
                     f"{verdict:<6}  {drop['at']}")
    lines.append("")
    lines.append("The top's banks draw the bank's own total (cells and SRAMs) at their nodes; the bank's worst drop is added there.")
    lines.append(f"Sources: the bank over its M6 pins, the top at the {source_note}.")
    lines.append("Every drop rests on the given SRAM powers and is an estimate.")
    lines.append("")
    lines.append("Maps:")
    lines += [f"  {picture}" for picture in dict.fromkeys(picture for result in results for picture in result["maps"])]
    report["ir"] = results
    return lines, failed


def top_sources(bumps):
    """The bump points, which must be sign-off's own sources of the top where it names any."""
    points = set()
    for line in need(bumps, "bump file").read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] not in ("VDD", "VSS"):
            raise CheckError(f"{bumps} has a line that is not 'net layer x y': {line!r}")
        points.add((words[0], words[1], round(float(words[2]), 3), round(float(words[3]), 3)))
    config = tomllib.loads(need(ROOT / "signoff" / "sue_engine.toml", "sign-off configuration").read_text())
    given = config.get("power", {}).get("sources", {})
    if not given:
        return f"{len(points)} bump points of {shown(bumps)} (sign-off names no sources of its own and feeds the top over its pins)"
    named = {(net, point[0], round(point[1], 3), round(point[2], 3)) for net, listed in given.items() for point in listed}
    if named != points:
        raise CheckError(f"sign-off's power.sources of the top differ from the bumps of {bumps}")
    return f"{len(points)} bump points, as sign-off's power.sources"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def limit_pairs(text):
    pairs = {}
    for item in text or []:
        level, _, value = item.partition("=")
        if level not in ("bank", "top"):
            raise argparse.ArgumentTypeError("--ir-limit-pct takes bank=PCT or top=PCT")
        pairs[level] = float(value)
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Idle power against full load, and static IR drop under the workload and BIST, at both levels.")
    parser.add_argument("checks", nargs="*", default=["idle", "ir"], choices=["idle", "ir"])
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR") or "build",
                        help="build folder whose sue_bank and sue_engine give the inputs below")
    parser.add_argument("--bank-db")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-spef")
    parser.add_argument("--bank-lib")
    parser.add_argument("--top-db")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--bumps")
    parser.add_argument("--specification", default="doc/plan.rst")
    parser.add_argument("--build", help="output folder (BUILD_DIR/power)")
    parser.add_argument("--idle-limit-pct", type=float, default=IDLE_LIMIT_PCT)
    parser.add_argument("--ir-limit-pct", nargs="*", default=[], metavar="LEVEL=PCT")
    parser.add_argument("--annotated-pct", type=float, default=95.0)
    parser.add_argument("--reuse-activity", action="store_true", help="take the activity of the last run in the build folder")
    args = parser.parse_args()
    os.chdir(ROOT)
    build = Path(args.build_dir)
    inputs = {"bank_db": "sue_bank/6_final.odb", "bank_netlist": "sue_bank/6_final.v", "bank_spef": "sue_bank/6_final.spef",
              "bank_lib": "sue_bank/views/sue_bank_typical.lib", "top_db": "sue_engine/6_final.odb",
              "top_netlist": "sue_engine/6_final.v", "top_spef": "sue_engine/6_final.spef", "bumps": "sue_engine/bumps.txt"}
    for key, path in inputs.items():
        if getattr(args, key) is None:
            setattr(args, key, str(build / path))
    args.build = args.build or str(build / "power")
    args.ir_limit_pct = limit_pairs(args.ir_limit_pct)

    # bars may be tightened, never loosened
    failed = []
    if args.idle_limit_pct > IDLE_LIMIT_PCT:
        parser.error(f"--idle-limit-pct can only tighten the specification's {IDLE_LIMIT_PCT}%")
    for level, value in args.ir_limit_pct.items():
        spec = limits({"bank": "sue_bank", "top": "sue_engine"}[level])["limits"]["ir_drop_pct"]
        if value > spec:
            parser.error(f"--ir-limit-pct {level} can only tighten the limit of {spec}%")
    if args.annotated_pct < 95.0:
        parser.error("--annotated-pct can only tighten 95%")

    work = ROOT / args.build
    work.mkdir(parents=True, exist_ok=True)
    report = {"inputs": {key: str(Path(getattr(args, key)).resolve()) for key in inputs}}
    lines = []
    started = time.time()
    try:
        # inputs first, so that a missing one stops the run before the simulation
        for path, what in ((args.bank_db, "bank database"), (args.bank_netlist, "bank netlist"), (args.bank_spef, "bank parasitics"),
                           (args.bank_lib, "bank timing view"), (args.top_db, "top database"), (args.top_netlist, "top netlist"),
                           (args.top_spef, "top parasitics")):
            need(path, what)
        if "idle" in args.checks:
            specification_table(args.specification)
            level_table(args.specification)
            group_rules()
        if "ir" in args.checks:
            top_sources(args.bumps)
            macro_milliwatts()

        log("activity (gate-level bench)")
        sim_dir = work / "sim"
        sim_dir.mkdir(exist_ok=True)
        if args.reuse_activity and (sim_dir / "activity.json").is_file():
            activity = json.loads((sim_dir / "activity.json").read_text())
        else:
            activity = simulate(args, sim_dir)
        report["activity"] = activity
        log("cell power")
        folders = {level: level_power(args, work, level, activity) for level in ("bank", "top")}
        if "idle" in args.checks:
            log("idle power")
            more, missed = idle_check(args, work, folders, report, activity)
            lines += more + [""]
            failed += missed
        if "ir" in args.checks:
            log("IR drop")
            more, missed = ir_check(args, work, folders, report, activity)
            lines += more + [""]
            failed += missed
    except CheckError as error:
        failed.append(f"cannot run: {error}")
    except Exception as error:
        failed.append(f"cannot run: {type(error).__name__}: {error}")
    report["failed"] = failed
    report["seconds"] = round(time.time() - started)
    (work / "power_report.json").write_text(json.dumps(report, indent=1))
    lines += [f"FAIL: {text}" for text in failed]
    lines.append(f"POWER CHECKS {'FAIL' if failed else 'PASS'} ({report['seconds']} s)")
    (work / "power_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
