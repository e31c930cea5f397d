# Cloncurry-SUE

Cloncurry-SUE is the memory-side scatter-update engine beside one last-level
cache slice of a training accelerator. It takes eight index-value pairs a
cycle from the slice, adds each FP32 or INT32 value into one of 16,384 table
entries, coalesces repeated indices in a combiner, and returns the table to
the slice on a 256-bit drain stream. It is built in ASAP7 for 850 MHz as a
top level, `sue_engine`, whose shared logic sits in a horizontal spine, and
one hardened partition, `sue_bank`, placed eight times with five SRAM macros
each (40 in all).

![Top level of run 14 after detailed routing: eight banks around the spine, 0 router markers](runs/pictures/sue_engine_routed.png)

![Bank after detailed routing (run 10, rebuilt as run 13): four table macros at the sides, the queue macro at the pin edge](runs/pictures/sue_bank_routed.png)

The design is **not signed off**. The bank signs off: its whole sign-off
run gives SIGNOFF PASS (run 13). The top misses one item. Its fourth pass
(`runs/fourth_pass.rst`) balances the ingress lanes' clock branches after
the tree and lets the detailed router run to the end, and run 14 routed to
0 markers in 1 hour 54 minutes on 14 threads. Its whole sign-off run passes
every check but clock slew, where 7 of 10,668 clock pins stand over 60 ps
at TT (65.8 ps at most); that row stands in `signoff/pending`. The
project's own checks pass on run 14.

The RTL is frozen at commit cfaeefd. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

The figures below name the run record under `runs/` that produced each, and
the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, WNS >= 0 | bank +90.7 ps, top +60.6 ps (sign-off, all modes) | fourth_pass: run 13, 5b4c045 (bank); run 14, d5c5baf (top) |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | bank +7.7 ps, top +2.2 ps at FF, +21.5 ps at SS (sign-off) | fourth_pass: runs 13 and 14 |
| Flat timing, top with eight banks | setup and hold >= 0 in every mode and corner | setup +61.1 ps (SS), hold +2.2 ps (FF) in every mode (own check) | fourth_pass: run 14 |
| Register clock | 4,000 ps, asynchronous | +1,990.8 ps at SS | first_full_pass |
| Throughput, sustained workload | 8,000 pairs and 8,000 updates per 1,000 cycles | 8,000 and 8,000 (sign-off bench) | fourth_pass: runs 13 and 14 |
| Bank utilization | 52% (band 50 to 58%) | 54.1% after the clock tree and hold buffers (own check) | fourth_pass: run 13 |
| Die outline | about 2:1; at most 122,300 um2 (goal) | 477.4 x 256.0 um (1.87:1), 122,185 um2 with a 56 um spine (sign-off goal met) | fourth_pass: run 14 |
| Channels between partitions | at most 10 um | 8.3 um (own check) | fourth_pass: run 14 |
| Instances, without fill and taps | bank about 26,000, top about 15,000 (estimates) | bank 17,215; top 45,326 placed cells (own check) | fourth_pass: runs 13 and 14 |
| SLVT share | at most 35% of cells at each level | bank 6.0%, top 1.3%, 4.8% over all levels (own check) | fourth_pass: runs 13 and 14 |
| Layers | bank M1 to M6, top M1 to M7, M8 and M9 supply only | routed so; 0 router markers at both levels, the top's route stage 1 h 54 min on 14 threads | fourth_pass: runs 13 and 14 |
| Clock tree | skew and slew within sign-off's limits | bank: every clock item passes; top: port skew 43.1 ps against 58.8 ps at SS, clock slew 65.8 ps against 60 ps at TT at 7 pins (open) | fourth_pass: runs 13 and 14 |
| Static IR drop (workload) | bank 0.5%, top 1.9%, both levels 2.4% | bank 0.39% VDD, 0.31% VSS; top 1.12% VDD, 1.08% VSS (own check), 1.20% (sign-off); both levels 1.51% VDD, 1.40% VSS, 1.89% at 1.25 times peak (own check); estimates | fourth_pass: runs 13 and 14 |
| Static IR drop (concurrent BIST) | as above | bank 0.27% VDD, 0.31% VSS; top 0.79% VDD, 0.76% VSS; both levels 1.06% VDD, 1.07% VSS (own check) | fourth_pass: runs 13 and 14 |
| Memory BIST, March C- on 40 macros | about 2,600 cycles (3.1 us), shown on the final netlist | 2,594 cycles from the accepting edge to `mbist_done`, from the pin and the register port, every macro's stuck-at fault reported (final netlists, no delays) | fourth_pass: runs 13 and 14 |
| Idle power | at most 15% of full-load cell power | bank 4.93%; top with eight banks 8.86% (6.74 of 76.0 mW); the top's own cells 23.3%, not judged | fourth_pass: runs 13 and 14 |
| Line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.7% (sign-off) | fourth_pass: runs 13 and 14 |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 with the checker build of the bench (top 27 survives) | fourth_pass; mutant_survivors |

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
| `scripts/` | sign-off sequence, flat timing, physical metrics, power and IR checks (`power/`), floorplan check, lane clock report, pin table, run table, combiner trial |
| `tests/scan/` | scan shift simulation of the final netlists |
| `tests/xcheck/` | four-state Icarus check of the control outputs after reset |
| `tests/bist/` | memory BIST simulation of the final netlists |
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
lock,design,bench,coverage,mutants` at both levels, and the bank through
synthesis, floorplan and placement with `scripts/check_floorplan.tcl`. The
check is also run on three bad copies of the placed bank, made by
`scripts/flip_macro.tcl` (a turned macro), `scripts/cut_supply.tcl` (a
cell's VDD pin off its net and a macro's VDD pins off the grid) and
`scripts/move_macro.tcl` (a macro past the core edge, off its grids and
over its neighbour), and it must fail on each. Last, `signoff run --early`
is run on the placed bank and on the top's synthesized netlist, where the
banks have only their RTL ports and no timing arcs.

| Command | Result |
|---|---|
| `make synth` | both netlists, `build/<level>/1_synth.v` |
| `make place groute BLOCK=sue_bank` | bank placement and a global-route trial, with pictures |
| `make bank` | bank to GDS, with its abstract and timing views of each corner |
| `make top` | top to GDS, placed against the routed bank's views |
| `make signoff` | both levels to GDS, then `scripts/signoff.sh` |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `make power` | idle power, clock groups and IR maps of the routed levels in `BUILD_DIR`, written to `BUILD_DIR/power` (41 minutes on two threads with run 14) |
| `make pins BLOCK=<level>` | the pin table `doc/pins_<level>.rst` from the level's final database |
| `make handoff` | hand-off views of both levels in `build/handoff`, with a record of sizes and checksums |
| `tclsh tests/xcheck/run_xcheck.tcl` | four-state check after reset |
| `make bist_gate` | memory BIST on the final netlists (`BIST_TOP_NETLIST`, `BIST_BANK_NETLIST` name others) |

Stages are redone when the content of their inputs changes, not their dates.
The flow runs floorplan, placement (with scan stitching and port buffers),
clock tree, routing, an ECO stage that repairs timing misses on extracted
parasitics, and a final stage that writes the database, DEF, netlist and
SPEF; the GDS is streamed by KLayout.

### The project's own checks

`scripts/signoff.sh` runs `signoff run` on the bank and then on the top,
and then the checks that the command does not make. Each fails on a missing
file, a crash or an unread report.

| Check | Command | Measures |
|---|---|---|
| scan shift | `tclsh tests/scan/run_scan.tcl sue_bank` (and `sue_engine`) | every chain of the final netlist shifts a pattern with its length and inversion, in Verilator with cell models written from Liberty |
| four-state | `tclsh tests/xcheck/run_xcheck.tcl` | control outputs after reset in Icarus |
| memory BIST | `make bist_gate` | March C- from the pin and the register port on the top's final netlist with eight copies of the bank's, the run length, the table reading zero afterwards, and a stuck-at fault in each of the 40 macros reported as that macro; a run that expects a fault it was not given must fail |
| flat timing | `sta -no_init -no_splash -exit scripts/flat_timing.tcl` | the top with all eight banks flat, each copy with the bank's SPEF, setup and hold in every mode at the slow and fast corners |
| physical | `openroad -no_init -no_splash -exit scripts/physical_metrics.tcl` | SLVT share, bank utilization, outlines, channels, clock insertion and skew at both levels |
| power | `make power` (`BUILD_DIR` gives the routed levels) | idle against full-load power for the bank, the top and the engine, the specification's clock-group and idle tables, and static IR drop of the bank, the top and both together under the workload and the concurrent BIST run, with maps that mark the worst drop and name their load |

## Open items

Every miss stands in `signoff/pending` with its figure, and the run records
`runs/first_full_pass.rst` to `runs/fourth_pass.rst` give the causes. The
main ones are the following.

- Clock slew at the top. Two leaf nets of run 14 (94 and 131 um wide) put
  7 register clock pins over 60 ps at TT. Resizing their drivers in an ECO
  step on the routed top brought them to 58.1 and 58.9 ps, but the step's
  one router pass left five shorts that lvs found, so the step was taken
  out of the flow.
- The ECO stage's repair path has not been seen to end clean. On run 14
  the timing ECO had nothing to repair. The router finds markers in any
  routed database read back from disk (265 on the signed-off bank, about
  1,200 over the top), which sign-off's routing check and deck pass, and a
  round costs at least one router pass over the whole level (about 35
  minutes at the top).
- Top mutant 27 survives sign-off's mutant check. It changes a bank's BIST
  fail bit only outside a BIST run, and sign-off's flattened netlist keeps
  no net that a checker could bind to.
- `make signoff` has not been timed from a clean checkout, and
  `scripts/signoff.sh` has not been run as one invocation on run 14; its
  sign-off runs and own checks ran one by one on the same build.
