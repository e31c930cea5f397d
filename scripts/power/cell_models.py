#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models of ASAP7 cells from Liberty
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

# Yosys leaves out the integrated clock gates, whose state is a statetable.
# The latch is written with a nonblocking assignment, so that a flop on the
# gated clock never sees an enable that changed in the same instant.
ICG_MODEL = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enable_latched;
  always @(edge CLK or edge ENA or edge SE) if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_files(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in VT_FLAVOURS:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            # the 250407 SIMPLE release differs from the one that the flow reads
            found = [path for path in found if "250407" not in path.name]
            if len(found) != 1:
                fail(f"expected one {group} {flavour} {corner} library in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def plain_copy(path, folder):
    target = folder / path.name.removesuffix(".gz")
    if not target.exists():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source, open(target, "w") as sink:
            sink.write(source.read())
    return target


def netlist_masters(paths):
    """{master: True if every instance of it has no connection}."""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for path in paths:
        defined = set()
        used = {}
        with open(path) as stream:
            for line in stream:
                if match := re.match(r"^\s*module\s+([^\s(;]+)", line):
                    defined.add(match[1])
                    continue
                match = pattern.match(line)
                if not match or match[1] in keywords:
                    continue
                empty = bool(re.match(r"^\s*\)\s*;", match[3]))
                used[match[1]] = used.get(match[1], True) and empty
        for name, empty in used.items():
            if name not in defined:
                masters[name] = masters.get(name, True) and empty
    return masters


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 cells that netlists use.")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists to cover")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that other models provide")
    args = parser.parse_args()

    output = Path(args.output)
    work = output.parent / "liberty"
    work.mkdir(parents=True, exist_ok=True)
    libraries = [plain_copy(path, work) for path in liberty_files(args.platform, args.corner)]

    # functional models
    generated = output.with_suffix(".yosys.v")
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(map(str, libraries)),
               "-p", f"write_verilog -noattr {generated}"]
    result = subprocess.run(command, capture_output=True, text=True, env=os.environ | {"TMPDIR": "/tmp"})
    if result.returncode != 0 or not generated.is_file():
        fail(f"yosys could not read the Liberty files: {result.stderr.strip()[-2000:]}")
    text = generated.read_text()
    modelled = set(re.findall(r"^module\s+([^\s(]+)", text, re.M))

    # clock gates
    gates = []
    for library in libraries:
        gates += re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell", library.read_text())
    if not gates:
        fail("no integrated clock gate found in the Liberty files")
    extra = [ICG_MODEL.format(name=name) for name in sorted(set(gates)) if name not in modelled]
    modelled |= set(gates)

    # physical cells with no pins
    missing = []
    for name, empty in sorted(netlist_masters(args.netlists).items()):
        if name in modelled or name in args.macros:
            continue
        if empty:
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    output.write_text(text + "\n" + "\n".join(extra))
    print(f"cell_models: {len(modelled)} cells from {len(libraries)} libraries, {len(gates)} clock gates, written to {output}")


if __name__ == "__main__":
    main()
