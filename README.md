# Cloncurry-SUE

Cloncurry-SUE is the memory-side scatter-update engine beside one last-level
cache slice of a training accelerator. It takes eight index-value pairs a
cycle from the slice, adds each FP32 or INT32 value into one of 16,384 table
entries, coalesces repeated indices in a combiner, and returns the table to
the slice on a 256-bit drain stream. It is built in ASAP7 for 850 MHz as a
top level, `sue_engine`, whose shared logic sits in a horizontal spine, and
one hardened partition, `sue_bank`, placed eight times with five SRAM macros
each (40 in all).

![Top level after global route: eight banks around the spine](runs/pictures/sue_engine_layout.png)

The design is **not signed off**. It has been taken through placement and
global route at both levels; clock trees, detailed routing, GDS and a whole
sign-off run have not been made yet.

## Targets and results

The figures below name the run record under `runs/` that produced each, and
the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, WNS >= 0 (placement goal >= -59 ps) | placement: bank +154.7 ps, top +17.7 ps; global route: bank +111.4 ps, top -37.9 ps | top_groute, ee1a432 |
| Hold at FF, 8 ps uncertainty | >= 0 | not measured (no clock tree yet) | - |
| Register clock | 4,000 ps, asynchronous | met at placement | top_groute, ee1a432 |
| Throughput, sustained workload | 8,000 pairs and 8,000 updates per 1,000 cycles | 8,000 and 8,000 | bench run workload, 528eca6 |
| Bank utilization | 52% | 52.9% | top_groute, ee1a432 |
| Die outline | about 2:1 | 477.4 x 247.9 um (1.93:1) | top_groute, ee1a432 |
| Channels between partitions | at most 10 um | 8.3 um | top_groute, ee1a432 |
| Instances as placed | bank about 26,000, top about 15,000 (estimates) | bank 17,357, top 40,277 (no clock tree or hold buffers yet) | top_groute, ee1a432 |
| SLVT share | at most 35% of cells at each level | bank 4.9%, top 0.8% (synthesis) | synthesis, b705b3b |
| Layers | bank M1 to M6, top M1 to M7, M8 and M9 supply only | set in the flow; not yet routed | - |
| Static IR drop | 3% at 1.25 times peak (0.5% bank, 1.9% top) | not run | - |
| Idle power | at most 15% of full load | not run (estimate 7 to 10% in the plan) | - |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | signoff --only mutants, 43cc936 |

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `sue_pkg.sv` holds sizes and the index mapping |
| `models/` | the project's own simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking top-level bench |
| `murphi/` | Murphi models of the register crossing and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Yosys synthesis and the OpenROAD flow library, per-level settings |
| `scripts/` | floorplan and scan target check, combiner trial synthesis |
| `tests/xcheck/` | four-state Icarus check of the control outputs after reset |
| `signoff/` | sign-off configurations, the specification's locked limits, pending misses |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, rumur for
the Murphi models, and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. No kit file is copied into the repository.

## Building and testing

The landing test is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the bank through synthesis,
floorplan and placement with `scripts/check_floorplan.tcl` (and once on a
database with a turned macro, where the check must fail), and `signoff run
--early` on the placed bank and on the top's synthesized netlist.

| Command | Result |
|---|---|
| `make synth` | both netlists, `build/<level>/1_synth.v` |
| `make place groute BLOCK=sue_bank` | bank placement and global route, with pictures |
| `make bank top` | both levels through global route, with the bank's views |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `tclsh tests/xcheck/run_xcheck.tcl` | four-state check |

Stages are redone when the content of their inputs changes, not their dates.

## Open items

Every miss stands in `signoff/pending` with its figure. The main open work
is the clock tree with the SRAM clock pins on the register tree, detailed
routing, GDS and the hand-off views, the power grid's IR analysis under the
peak and BIST loads, the idle-power measurement, and a whole sign-off run at
both levels.
