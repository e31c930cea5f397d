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

# Runs of the bench and the window of each that gives its activity
LOADS = {
    "idle":     {"plusargs": ["+test=idle"],     "window": ("idle_start_ns", "idle_end_ns")},
    "workload": {"plusargs": ["+test=workload"], "window": ("workload_start_ns", "workload_end_ns")},
    "bist":     {"plusargs": ["+test=bist"],     "window": ("bist_start_ns", "bist_done_ns")},
}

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
        rules.append({"name": entry["name"], "level": entry["level"],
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

    def group_of_gate(gate):
        for rule in mine:
            if any(pattern.search(gate) for pattern in rule["gates"]):
                return rule["name"]
        raise CheckError(f"clock gate {gate} of the {level} belongs to no clock group in clock_groups.toml")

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

def specification_table(path):
    """Rows of the clock-group table: name, level, flops, enable, idle, milliwatts."""
    lines = need(path, "specification").read_text().splitlines()
    header = next((index for index, line in enumerate(lines)
                   if re.match(r"^Group +Level +Flops +Enable +Idle +Idle mW\s*$", line)), None)
    if header is None or header == 0 or not re.match(r"^=+( +=+){5}\s*$", lines[header - 1]):
        raise CheckError(f"the specification {path} has no table of clock groups (Group, Level, Flops, Enable, Idle, Idle mW)")
    rule = lines[header - 1]
    edges = [match.start() for match in re.finditer(r"=+", rule)] + [None]
    rows = []
    for line in lines[header + 2:]:
        if line.strip() == rule.strip():
            break
        if not line.strip():
            continue
        cells = [line[edges[index]:edges[index + 1]].strip() for index in range(6)]
        name, level, flops, enable, idle, milliwatts = cells
        try:
            rows.append({"name": name, "level": level, "flops": int(flops.replace(",", "")) if flops else 0,
                         "enable": enable, "idle": idle, "mw": float(milliwatts) if milliwatts else 0.0})
        except ValueError:
            raise CheckError(f"cannot read the clock-group row {line.strip()!r}")
    if not rows or rows[-1]["name"] != "Total":
        raise CheckError("the clock-group table has no Total row")
    return rows


# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

def idle_check(args, work, folders, report):
    rules = group_rules()
    measured = {}
    for level, folder in folders.items():
        for load in ("idle", "workload"):
            measured[level, load] = attribute(folder, load, level, rules)

    # levels: the bank alone, and the engine with every bank copy at the bank's figure
    ratios = {}
    lines = ["Idle power against full load, standard cells only (macros left out), typical corner", ""]
    lines.append(f"{'level':<8} {'idle mW':>10} {'full mW':>10} {'ratio %':>8} {'limit %':>8}  result")
    failed = []
    for level in ("bank", "engine"):
        if level == "bank":
            idle, full = measured["bank", "idle"][1], measured["bank", "workload"][1]
        else:
            idle = measured["top", "idle"][1] + BANK_COPIES * measured["bank", "idle"][1]
            full = measured["top", "workload"][1] + BANK_COPIES * measured["bank", "workload"][1]
        if full <= 0:
            raise CheckError(f"the full-load standard-cell power of the {level} is {full} W")
        ratio = 100.0 * idle / full
        ratios[level] = {"idle_mw": idle * 1e3, "full_mw": full * 1e3, "ratio_pct": ratio}
        verdict = "pass" if ratio <= args.idle_limit_pct else "FAIL"
        if verdict == "FAIL":
            failed.append(f"the {level}'s idle power is {ratio:.2f}% of full load, over {args.idle_limit_pct}%")
        lines.append(f"{level:<8} {idle * 1e3:>10.3f} {full * 1e3:>10.3f} {ratio:>8.2f} {args.idle_limit_pct:>8.2f}  {verdict}")
    lines.append("")
    lines.append(f"The engine's figure is the top's cells plus {BANK_COPIES} times the bank's own (activity of u_bank0).")

    # The limit counts standard cells on both sides. Read against the whole
    # full-load power, SRAMs at their given figures, it would be looser.
    given = macro_milliwatts()
    srams = sum(given.get(row["master"], 0.0) for row in read_tsv(folders["bank"] / "workload.instances.tsv") if row["kind"] == "macro")
    whole = ratios["engine"]["full_mw"] + BANK_COPIES * srams
    lines.append(f"Against the whole full-load power, {BANK_COPIES * srams:.0f} mW of SRAMs included ({whole:.1f} mW), "
                 f"the engine's idle cells would be {100.0 * ratios['engine']['idle_mw'] / whole:.2f}%; not judged.")
    report["idle"] = ratios

    # clock groups against the specification
    table = specification_table(args.specification)
    known = {rule["name"] for rule in rules} | {TRUNK, LEAKAGE, LOGIC}
    names = {row["name"] for row in table} - {"Total"}
    spec_trunk = next((row for row in table if row["name"].startswith(TRUNK)), None)
    spec_leakage = next((row for row in table if row["name"].startswith(LEAKAGE)), None)
    if not spec_trunk or not spec_leakage:
        raise CheckError("the clock-group table has no trunk or no leakage row")
    unmapped = sorted(names - known - {spec_trunk["name"], spec_leakage["name"]})
    missing = sorted({rule["name"] for rule in rules} - names)
    if unmapped or missing:
        raise CheckError("the clock-group table and clock_groups.toml differ: "
                         + "; ".join(filter(None, [unmapped and f"no cells for {', '.join(unmapped)}",
                                                   missing and f"not in the table: {', '.join(missing)}"])))

    idle_top, idle_bank = measured["top", "idle"][0], measured["bank", "idle"][0]
    lines += ["", "Idle power by clock group against the specification's table (bank rows: eight copies)", ""]
    lines.append(f"{'group':<38} {'level':<5} {'flops':>7} {'table':>7} {'clocked':>8} {'table':>6} "
                 f"{'idle mW':>8} {'table':>7} {'diff':>8}")
    comparison = []
    for row in table:
        if row["name"] == "Total":
            continue
        if row is spec_trunk:
            key, copies = TRUNK, None
        elif row is spec_leakage:
            key, copies = LEAKAGE, None
        else:
            key, copies = row["name"], BANK_COPIES if row["level"] == "bank" else 1
        if copies is None:
            top_entry = idle_top.get(key, {"watts": 0.0, "flops": 0, "clocked": 0, "gates": 0})
            bank_entry = idle_bank.get(key, {"watts": 0.0, "flops": 0, "clocked": 0, "gates": 0})
            watts = top_entry["watts"] + BANK_COPIES * bank_entry["watts"]
            flops = clocked = 0
        else:
            source = idle_bank if row["level"] == "bank" else idle_top
            entry = source.get(key, {"watts": 0.0, "flops": 0, "clocked": 0, "gates": 0})
            watts, flops, clocked = copies * entry["watts"], copies * entry["flops"], copies * entry["clocked"]
        share = f"{100.0 * clocked / flops:.0f}%" if flops else "-"
        # a stopped group may clock a twentieth of its flops, a running one must clock half
        runs_anyway = flops and row["idle"] == "low" and clocked > 0.05 * flops
        stands_still = flops and row["idle"] == "high" and clocked < 0.5 * flops
        differs = bool(runs_anyway or stands_still)
        comparison.append({"group": row["name"], "level": row["level"], "flops": flops, "table_flops": row["flops"],
                           "clocked_pct": 100.0 * clocked / flops if flops else None, "table_idle": row["idle"],
                           "idle_mw": watts * 1e3, "table_mw": row["mw"], "diff_mw": watts * 1e3 - row["mw"],
                           "enable_differs": differs})
        lines.append(f"{row['name'][:38]:<38} {row['level']:<5} {flops:>7} {row['flops']:>7} {share:>8} {row['idle']:>6} "
                     f"{watts * 1e3:>8.3f} {row['mw']:>7.2f} {watts * 1e3 - row['mw']:>+8.3f}"
                     + ("  clock runs, table says stopped" if runs_anyway else "")
                     + ("  clock stopped, table says running" if stands_still else ""))
    logic = (idle_top.get(LOGIC, {"watts": 0.0})["watts"] + BANK_COPIES * idle_bank.get(LOGIC, {"watts": 0.0})["watts"]) * 1e3
    lines.append(f"{LOGIC:<38} {'both':<5} {'':>7} {'':>7} {'':>8} {'':>6} {logic:>8.3f} {'-':>7} {logic:>+8.3f}")
    total_mw = ratios["engine"]["idle_mw"]
    table_total = next(row["mw"] for row in table if row["name"] == "Total")
    lines.append(f"{'Total':<38} {'':<5} {'':>7} {'':>7} {'':>8} {'':>6} {total_mw:>8.3f} {table_total:>7.2f} {total_mw - table_total:>+8.3f}")
    gates = sum(entry["gates"] for entry in idle_top.values()) + BANK_COPIES * sum(entry["gates"] for entry in idle_bank.values())
    table_gates = re.search(r"\((\d[\d,]*) gates\)", spec_trunk["name"])
    lines.append("")
    lines.append(f"Clock gates: {gates} in the netlists" + (f", {table_gates[1]} in the table" if table_gates else ""))
    report["clock_groups"] = comparison
    report["idle_total_vs_table_mw"] = {"measured": total_mw, "table": table_total}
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


def ir_check(args, work, folders, report):
    volts = nominal_volts()
    ohms = work / "sheet_ohms.txt"
    ohms.write_text("".join(f"{layer} {value}\n" for layer, value in SHEET_OHMS.items()))
    sram = {name: milliwatts / 1e3 for name, milliwatts in macro_milliwatts().items()}
    if not sram:
        raise CheckError("the bank's limits give no SRAM power (power.macro_mw)")
    source_note = top_sources(args.bumps)
    lines = ["Static IR drop at typical, 1.0 times each load (macros at their given full-rate figures: estimates)", ""]
    lines.append(f"{'level':<6} {'load':<9} {'net':<4} {'load mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result  map")
    failed = []
    results = []
    bank_total = {}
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
                env = {"IR_DB": str(need(database, f"{level} database")), "IR_NET": net, "IR_VOLTS": str(volts),
                       "IR_LOAD": str(loads), "IR_SOURCES": sources, "IR_OHMS": str(ohms), "IR_OUT": str(stem),
                       "IR_MAP_LAYERS": MAP_LAYERS[level], "QT_QPA_PLATFORM": "offscreen"}
                text = run(["openroad", "-no_init", "-no_splash", "-gui", "-threads", "2", "-exit", HERE / "ir.tcl"],
                           Path(f"{stem}.log"), env=env, timeout=2 * 3600)
                if re.search(r"PSM-007[123]\]", text):
                    raise CheckError(f"the solver found no node under the sources of {net} at the {level}; see {stem}.log")
                drop = worst_drop(Path(f"{stem}.voltage.csv"), net, volts, loads)
                maps = [Path(f"{stem}.png")] + [Path(f"{stem}_{layer}.png") for layer in MAP_LAYERS[level].split()[1:]]
                for picture in maps:
                    need(picture, "IR map")
                share = 100.0 * drop["volts"] / volts
                verdict = "pass" if share <= limit else "FAIL"
                if verdict == "FAIL":
                    failed.append(f"the {level}'s {net} drops {share:.3f}% under the {load} load, over {limit}%")
                results.append({"level": level, "load": load, "net": net, "load_mw": total * 1e3, "drop_mv": drop["volts"] * 1e3,
                                "drop_pct": share, "limit_pct": limit, "at": drop["at"], "maps": [str(shown(picture)) for picture in maps]})
                lines.append(f"{level:<6} {load:<9} {net:<4} {total * 1e3:>9.2f} {drop['volts'] * 1e3:>8.3f} {share:>7.3f} "
                             f"{limit:>8.2f}  {verdict:<6}  {shown(f'{stem}.png')}")
    lines.append("")
    lines.append("The top's banks draw the bank's own total (cells and SRAMs) over their M6 pins; the drops of the two levels add.")
    lines.append(f"Sources: the bank over its M6 pins, the top at the {source_note}.")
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


def worst_drop(path, net, volts, loads):
    rows = need(path, "voltage file").read_text().splitlines()
    header = [word.strip() for word in rows[0].split(",")]
    named = {line.split()[0] for line in loads.read_text().splitlines() if line}
    worst = None
    for line in rows[1:]:
        values = dict(zip(header, (word.strip() for word in line.split(","))))
        name = values.get("Instance", "").replace("\\", "")
        if name not in named:
            continue
        drop = abs(float(values["Voltage"]) - (volts if net == "VDD" else 0.0))
        if worst is None or drop > worst["volts"]:
            worst = {"volts": drop, "at": f"{name} ({values.get('X location')}, {values.get('Y location')})"}
    if worst is None:
        raise CheckError(f"{path} holds no voltage of a loaded instance")
    return worst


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
    parser.add_argument("--bank-db", default="build/sue_bank/6_final.odb")
    parser.add_argument("--bank-netlist", default="build/sue_bank/6_final.v")
    parser.add_argument("--bank-spef", default="build/sue_bank/6_final.spef")
    parser.add_argument("--bank-lib", default="build/sue_bank/views/sue_bank_typical.lib")
    parser.add_argument("--top-db", default="build/sue_engine/6_final.odb")
    parser.add_argument("--top-netlist", default="build/sue_engine/6_final.v")
    parser.add_argument("--top-spef", default="build/sue_engine/6_final.spef")
    parser.add_argument("--bumps", default="build/sue_engine/bumps.txt")
    parser.add_argument("--specification", default="doc/plan.rst")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--idle-limit-pct", type=float, default=IDLE_LIMIT_PCT)
    parser.add_argument("--ir-limit-pct", nargs="*", default=[], metavar="LEVEL=PCT")
    parser.add_argument("--annotated-pct", type=float, default=95.0)
    parser.add_argument("--reuse-activity", action="store_true", help="take the activity of the last run in the build folder")
    args = parser.parse_args()
    os.chdir(ROOT)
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
    report = {"inputs": {key: getattr(args, key) for key in ("bank_db", "bank_netlist", "bank_spef", "top_db", "top_netlist",
                                                             "top_spef", "bumps")}}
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
            more, missed = idle_check(args, work, folders, report)
            lines += more + [""]
            failed += missed
        if "ir" in args.checks:
            log("IR drop")
            more, missed = ir_check(args, work, folders, report)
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
