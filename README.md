# Cloncurry-SUE

Cloncurry-SUE is the memory-side scatter-update engine beside one last-level
cache slice of a training accelerator. It takes up to eight index-value pairs a
cycle from the slice, adds each FP32 or INT32 value into one of 16,384 table
entries, coalesces repeated indices in a combiner, and returns the table to
the slice on a 256-bit drain stream. It is built in ASAP7 for 850 MHz as a
top level, `sue_engine`, whose shared logic sits in a horizontal spine, and
one hardened partition, `sue_bank`, placed eight times with five SRAM macros
each (40 in all).

![Top level of release 1.0 (run 18) after detailed routing: eight banks around the spine, 0 router markers](runs/pictures/sue_engine_routed.png)

Release 1.0 is commit 22ef41d. One `make signoff NUM_CORES=14` on a clean
clone of it built both levels from synthesis to GDS and signed them off:
the bank's whole `signoff run` gives SIGNOFF PASS (run 17) and so does the
top's (run 18), and the project's own checks (`scripts/signoff.sh`) pass on
the same build. `signoff run --release` gives SIGNOFF PASS at both levels
on it.
`signoff/pending` holds no row. The release is recorded in
`runs/release_1_0.rst`, and `doc/release_notes.rst` is its note. The
build repeats the fifth pass (runs 15 and 16, `runs/fifth_pass.rst`): the
final netlists, databases and parasitics of both levels are the same files
except for the date in the SPEF header.

Release 1.1 is in progress: spare cells at both levels, a clock-path
transition limit with a tree step that builds to it and an ECO stage that
mends what routing puts over it, hold margins set from a census of release
1.0 and read again after each global route, an ECO stage that mends a
hold miss by a slower threshold flavour before it routes anything, and a
bank placement that uses the lower third of its core. `runs/signoff.csv`
now records both levels of the flow at the head of `main`: the bank from
run 26 (commit 635229e, built from an empty folder; SIGNOFF PASS with 28
checks, setup +58.0 ps, hold +11.6 ps at FF) and the top from run 28
(`runs/tenth_pass.rst`): run 27's routed top, built by `make top` on run
26's views, taken through the ECO stage and steps of commit 0d4e484 to
GDS, SIGNOFF PASS with 29 checks, setup +59.0 ps, hold +7.0 ps at FF, and
every own check passing on it, the clock slew check at every clock pin
included. Run 28 is not a clean build (its last stages ran by hand in a
scratch folder); the release build, a clean `make signoff` of the
recording commit, is still to come (`scripts/release.sh`). Every figure
in the table below is still release 1.0's.

The RTL is frozen at commit cfaeefd. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

Every figure below comes from release 1.0, the build of
`runs/release_1_0.rst` (bank run 17 and top run 18, commit 22ef41d),
unless the row names another record.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, WNS >= 0 | bank +90.7 ps, top +60.6 ps (sign-off, all modes) | runs 17 and 18 |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | bank +7.7 ps; top +0.2 ps at FF, +25.4 ps at SS (sign-off) | runs 17 and 18 |
| Flat timing, top with eight banks | setup and hold >= 0 in every mode and corner | setup +61.2 ps (SS, func and mbist), hold +0.2 ps (FF, every mode) (own check) | run 18 |
| Register clock | 4,000 ps, asynchronous | +1,990.8 ps at SS | first_full_pass (run 7) |
| Throughput, sustained workload | 8,000 pairs and 8,000 updates per 1,000 cycles | 8,000 and 8,000 (sign-off bench) | runs 17 and 18 |
| Bank utilization | 52% (band 50 to 58%) | 54.1% after the clock tree and hold buffers (own check) | run 17 |
| Die outline | about 2:1; at most 122,300 um2 (goal) | 477.4 x 256.0 um (1.86:1), 122,185 um2 with a 56 um spine (sign-off goal met) | run 18 |
| Channels between partitions | at most 10 um | 8.3 um (own check) | run 18 |
| Instances, without fill and taps | bank about 26,000, top about 15,000 (estimates) | bank 17,215; top 45,416 placed cells (own check) | runs 17 and 18 |
| SLVT share | at most 35% of cells at each level | bank 6.0%, top 1.3%, 4.8% over all levels (own check) | runs 17 and 18 |
| Layers | bank M1 to M6, top M1 to M7, M8 and M9 supply only | routed so; 0 router markers at both levels; the top's route stage 2 h 23 min on 14 threads, beside the bank's sign-off runs | runs 17 and 18 |
| Clock tree | skew and slew within sign-off's limits | every clock item passes at both levels; top: worst clock slew 45.4 ps against 60 ps at TT, port skew 42.4 ps against 58.8 ps at SS | runs 17 and 18 |
| Static IR drop (workload) | bank 0.5%, top 1.9%, both levels 2.4% | bank 0.39% VDD, 0.31% VSS; top 1.12% VDD, 1.08% VSS (own check), 1.20% (sign-off); both levels 1.51% VDD, 1.40% VSS, 1.89% at 1.25 times peak (own check); estimates | runs 17 and 18 |
| Static IR drop (concurrent BIST) | as above | bank 0.27% VDD, 0.31% VSS; top 0.79% VDD, 0.76% VSS; both levels 1.06% VDD, 1.07% VSS (own check) | runs 17 and 18 |
| Memory BIST, March C- on 40 macros | about 2,600 cycles (3.1 us), shown on the final netlist | 2,594 cycles from the accepting edge to `mbist_done`, from the pin and the register port, every macro's stuck-at fault reported (final netlists, no delays) | runs 17 and 18 |
| Idle power | at most 15% of full-load cell power | bank 4.93%; top with eight banks 8.88% (6.76 of 76.1 mW); the top's own cells 23.3%, not judged | runs 17 and 18 |
| Line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.7% (sign-off) | runs 17 and 18 |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 with the checker build of the bench (top 27 survives) | runs 17 and 18; mutant_survivors |

## Closed and open

Closed: the top's detailed route (0 markers at both levels), every
sign-off check at both levels, the ingress lanes' clock gates and port
skew, flat timing with the eight banks, the own checks (scan shift
through all 17 chains, four-state, netlist BIST, physical metrics, IR at
peak and under BIST, idle power), the clock-group table, CI's early checks,
and the top's clock slew at its flops, which the split of wide clock nets
at the tree closed on the third attempt (`runs/fifth_pass.rst`, section
2), and release 1.0 from one clean `make signoff` (`runs/release_1_0.rst`).
In the flow of release 1.1: split clock cells and their nets are named
apart, and every stage that reads parasitics stops on an annotation
warning or an unannotated loaded net; flat timing reads corrected clock
gate views, so that shift mode is timed in full. The review items are
listed with their cover in `doc/design_review.rst`.

Open:

- Release 1.1: the release build itself, a clean `make signoff` of the
  commit that records runs 26 and 28, with the release runs and the
  hand-off (`scripts/release.sh`); estimated at some 4 h 45 min, not yet
  measured from end to end.
- Clock slew: every clock pin of run 28 is within its limits, but a bank
  clock pin reads 56.4 ps at SS against the constraints' 57 ps, behind the
  largest buffer of the ladder, and the tree step's cluster size and
  diameter are checked against the limit by `scripts/leaf_slew_fit.py`,
  not derived from it. The global router routes clock leaves as signal
  nets, mostly on M2 and M3.
- The tree step leaves SLVT buffers on clock nets to the bank clock pins;
  a top ECO step (`flow/sue_engine/eco/clock_vt.tcl`) gives them back
  their LVT flavour, and the cause is not known.
- Hold at FF: release 1.0's top +0.2 ps; run 28's top +7.0 ps; run 26's
  bank +11.6 ps; flat timing +7.0 ps in the top, +11.6 ps inside a bank.
- Top mutant 27 survives sign-off's mutant check, whose own proof of it is
  undecided; an induction proof on a cut of the top
  (`tests/formal/run_mutant27.sh`, run in CI) shows that it changes no
  output.
- The metal-only fix with the spares passes sign-off's frozen check on
  run 21's bank (base layers and logic unchanged); the other checks were
  run on the same patch of a development bank only
  (`runs/seventh_pass.rst`, section 6). On run 26's bank the patch's first
  routing round stood at 237 markers for three passes and was stopped
  (`runs/tenth_pass.rst`, section 8).
- The ECO stage's repair path has ended clean in a forced round on the
  bank (`runs/fifth_pass.rst`, section 9) and on runs 21 and 23, where it
  split a clock leaf that global routing takes round; on the top it has
  not yet ended a round (run 25 needed only a threshold swap, and on run
  27 a round begun for a clock net that it could not repair was stopped;
  commit f24bb34 begins none for such a net). On run 23
  it took 62 minutes, three calls of the router over the whole bank for
  six nets and the markers that the router's own check then finds on
  nets it did not touch. A split in the route stage, inside an
  incremental global route, was tried and reverted
  (`runs/eighth_pass.rst`, section 3).
- The bank's spread leaves the area beside its west lower table macro
  empty, and its setup is 33 ps lower than release 1.0's (+58.0 ps).
- On run 26's bank views the top's placement and routed wire grew by
  some 30% against run 25's (723,529 um routed); the cause was not looked
  into.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, rumur for
the Murphi models, SymbiYosys with Z3 for the mutant proof, and the ASAP7
platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. No kit file is copied into the repository.

## Building and testing

The landing test is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, and the bank through
synthesis, floorplan and placement with `scripts/check_floorplan.tcl`. The
check is also run on five bad copies of the placed bank, made by
`scripts/flip_macro.tcl` (a turned macro), `scripts/cut_supply.tcl` (a
cell's VDD pin off its net and a macro's VDD pins off the grid),
`scripts/move_macro.tcl` (a macro past the core edge, off its grids and
over its neighbour), `scripts/stitch_spare.tcl` (a spare flop stitched into
a chain) and `scripts/unstitch_flop.tcl` (a functional flop left out of
its chain), and it must fail on each. CI also runs the proof that top
mutant 27 changes no output (`tests/formal/run_mutant27.sh`). Last,
`signoff run --early` is run on the placed bank and on the top's synthesized netlist, where the
banks have only their RTL ports and no timing arcs.

| Command | Result |
|---|---|
| `make synth` | both netlists, `build/<level>/1_synth.v` |
| `make place groute BLOCK=sue_bank` | bank placement and a global-route trial, with pictures |
| `make bank` | bank to GDS, with its abstract and timing views of each corner |
| `make top` | top to GDS, placed against the routed bank's views |
| `make signoff` | both levels to GDS and `scripts/signoff.sh`: the bank's sign-off and scan shift run while the top is built, then the top's sign-off beside the own checks; with `SIGNOFF_RECORD=1` both sign-off runs write their figures to `runs/signoff.csv` |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `make power` | idle power, clock groups and IR maps of the routed levels in `BUILD_DIR`, written to `BUILD_DIR/power` (41 minutes on two threads with run 14) |
| `make pins BLOCK=<level>` | the pin table `doc/pins_<level>.rst` from the level's final database |
| `make handoff` | hand-off views of both levels in `build/handoff`, with a record of sizes and checksums |
| `tclsh tests/xcheck/run_xcheck.tcl` | four-state check after reset |
| `make bist_gate` | memory BIST on the final netlists (`BIST_TOP_NETLIST`, `BIST_BANK_NETLIST` name others) |
| `make spares BLOCK=<level>` | the table of spare cells `doc/spare_cells_<level>.rst` from the level's final database, with its connection checks |
| `SPARE_ECO_DB=build/sue_bank/6_final.odb SPARE_ECO_OUT=build/spare_eco openroad -exit scripts/spare_eco.tcl` | a metal-only patch with two spare inverters in a copy of the routed bank, signed off by `signoff run signoff/sue_bank_spare_eco.toml` with a `[frozen]` section |
| `bash tests/formal/run_mutant27.sh` | induction proof that top mutant 27 changes no output (SymbiYosys) |
| `bash scripts/release.sh` | a release build in a clean clone with `build/` linked to an empty folder: `make signoff`, both levels' `signoff run --release` and `make handoff`, logs in `build/release_logs` |
| `python3 scripts/leaf_slew_fit.py sue_bank=build/clock_slew/bank_SS_func.nets sue_engine=build/clock_slew/top_SS_func.nets` | fit of routed leaf clock slew at SS to sink count and extent, and the cluster settings that the 57 ps clock-path limit admits |
| `openroad -no_init -no_splash -exit scripts/hold_census.tcl` | hold endpoints under 5 ps by level, corner and mode (`CENSUS_LEVEL`, `CENSUS_CORNER`) |

Stages are redone when the content of their inputs changes, not their dates.
The flow runs floorplan, placement (with spare cells, scan stitching and
port buffers), clock tree, global routing (resistance-aware in the bank) with timing repair (hold is
read again after each route and repaired again while it is under the
margin less 3 ps), detailed routing, an ECO stage that repairs timing misses
and clock slew over the constraints' limit on extracted parasitics (a hold
miss first by the slower threshold flavour of cells on its path, which
needs no new wiring), at the
top a step that repairs data slew and capacitance there too, and a final
stage that writes the database, DEF, netlist and SPEF; the GDS is streamed
by KLayout.

### The project's own checks

`scripts/signoff.sh` runs `signoff run` on the bank and then on the top,
and the checks that the command does not make. Its bank phase (the bank's
run and scan shift) needs only the bank's build, so `make signoff` runs it
while the top is built; its top phase runs the top's sign-off (12 jobs)
beside the own checks, and then sums up both phases. Each step keeps its
log and a verdict file in `build/signoff_logs`, and a step with no verdict
counts as failed. Each check fails on a missing file, a crash or an unread
report.

| Check | Command | Measures |
|---|---|---|
| scan shift | `tclsh tests/scan/run_scan.tcl sue_bank` (and `sue_engine`) | every chain of the final netlist shifts a pattern with its length and inversion, in Verilator with cell models written from Liberty; the chains must hold every functional scan flop once and no spare flop |
| four-state | `tclsh tests/xcheck/run_xcheck.tcl` | control outputs after reset in Icarus |
| memory BIST | `make bist_gate` | March C- from the pin and the register port on the top's final netlist with eight copies of the bank's, the run length, the table reading zero afterwards, and a stuck-at fault in each of the 40 macros reported as that macro; a run that expects a fault it was not given must fail |
| flat timing | `sta -no_init -no_splash -exit scripts/flat_timing.tcl` | the top with all eight banks flat, each copy with the bank's SPEF, setup and hold in every mode at the slow and fast corners, the worst hold inside a bank, inside the top and across; it reads run-time copies of the kit's clock gate views without the arc condition that drops the gated registers' clock edge in shift, and fails on a register clock pin without an active edge |
| clock slew | `openroad -no_init -no_splash -exit scripts/clock_slew.tcl` | slew at every pin of the clock network (tree buffers, clock gates, SRAM and bank clock pins, flops) at SS, TT and FF in every mode, against 60 ps at TT and the constraints' clock-path limit at every corner |
| physical | `openroad -no_init -no_splash -exit scripts/physical_metrics.tcl` | SLVT share, bank utilization, outlines, channels, clock insertion and skew at both levels |
| power | `make power` (`BUILD_DIR` gives the routed levels) | idle against full-load power for the bank, the top and the engine, the specification's clock-group and idle tables, and static IR drop of the bank, the top and both together under the workload and the concurrent BIST run, with maps that mark the worst drop and name their load |

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`), integration notes, release notes, spare cell tables (generated) |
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
| `tests/formal/` | proof that top mutant 27 changes no output of the top |
| `tests/cases/`, `tests/fixtures/` | not present: every bench and check generates its own stimulus, and no test input comes from elsewhere |
| `signoff/` | sign-off configurations, the specification's locked limits, pending misses |
| `runs/` | run table, run records and pictures |
