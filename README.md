# Cloncurry-SUE

Cloncurry-SUE is the memory-side scatter-update engine beside one last-level
cache slice of a training accelerator. It takes eight index-value pairs a
cycle from the slice, adds each FP32 or INT32 value into one of 16,384 table
entries, coalesces repeated indices in a combiner, and returns the table to
the slice on a 256-bit drain stream. It is built in ASAP7 for 850 MHz as a
top level, `sue_engine`, whose shared logic sits in a horizontal spine, and
one hardened partition, `sue_bank`, placed eight times with five SRAM macros
each (40 in all).

![Top level after detailed routing: eight banks around the spine](runs/pictures/sue_engine_routed.png)

![Bank after detailed routing: four table macros at the sides, the queue macro at the pin edge](runs/pictures/sue_bank_routed.png)

The design is **not signed off**. Both levels have been taken from RTL to
GDS once and through a whole sign-off run (`runs/first_full_pass.rst`). The
bank signs off OPEN, with one electrical check in the pending list. The top
misses setup at its drain outputs and hold by a few ps, and its detailed
routing was stopped with 2,239 markers. Its whole sign-off run on the routed
GDS (SIGNOFF FAIL, 18 checks passed) failed in crossings (since given
entries), electrical, slack, clocks, routing, drc, lvs, ir, equiv and rtl;
each miss stands in `signoff/pending`.

The RTL is frozen at commit cfaeefd. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, given in its commit.

## Targets and results

The figures below name the run record under `runs/` that produced each, and
the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, WNS >= 0 | bank +66.5 ps (sign-off, all modes); top -71.6 ps, TNS -628 ps, at the drain outputs (flow's final report) | first_full_pass, 3f97c8c (bank), 70417db (top) |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | bank +10.8 ps; top -5.3 ps at FF and -2.9 ps at SS, TNS -7.4 ps | first_full_pass |
| Flat timing, top with eight banks | setup and hold >= 0 in every mode and corner | setup -72.9 ps (drain, SS), hold -2.4 ps (SS) and -1.2 ps (FF) at one endpoint; shift met | first_full_pass |
| Register clock | 4,000 ps, asynchronous | +1,990.8 ps at SS | first_full_pass |
| Throughput, sustained workload | 8,000 pairs and 8,000 updates per 1,000 cycles | 8,000 and 8,000 | sign-off bench, 70417db |
| Bank utilization | 52% (band 50 to 58%) | 54.3% after the clock tree and hold buffers | first_full_pass |
| Die outline | about 2:1, 484 x 246 um planned | 477.4 x 247.9 um (1.93:1), own check | first_full_pass |
| Channels between partitions | at most 10 um | 8.3 um, own check | first_full_pass |
| Instances, without fill and taps | bank about 26,000, top about 15,000 (estimates) | bank 17,506, top 52,359 (with 12,079 hold buffers) | first_full_pass |
| SLVT share | at most 35% of cells at each level | bank 5.9%, top 1.4%, 4.7% over all levels (own check) | first_full_pass |
| Layers | bank M1 to M6, top M1 to M7, M8 and M9 supply only | routed so; bank 0 router markers, top 2,239 after three passes of the router | first_full_pass |
| Clock tree | skew and slew within sign-off's limits | bank: clocks 15 of 15 passed; insertion 206 ps (SS), 125 ps (FF); top flops 463 to 585 ps (SS), 276 to 347 ps (FF), banks' pins 218 to 273 ps (SS) (own check) | first_full_pass |
| Static IR drop (workload) | bank 0.5%, top 1.9% | bank 0.80% (own check; sign-off, fed at all M6 pins, passed); top 4.2% VDD, 3.0% VSS (own check), 5.58% VDD and 4.21% VSS (sign-off), both at the bumps | first_full_pass |
| Static IR drop (concurrent BIST) | as above | bank 0.32%; top 3.0% VDD, 2.1% VSS | first_full_pass |
| Idle power | at most 15% of full-load cell power | bank 4.9%; top with eight banks 8.69% | first_full_pass |
| Line and branch coverage | 90% | bank 100% and 100%; top 100% and 99.5% | sign-off coverage, 70417db |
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
| `scripts/` | sign-off sequence, flat timing, physical metrics, power and IR checks (`power/`), floorplan check, run table, combiner trial |
| `tests/scan/` | scan shift simulation of the final netlists |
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
lock,design,bench,coverage,mutants` at both levels, the bank through
synthesis, floorplan and placement with `scripts/check_floorplan.tcl` (and
once on a database with a turned macro, where the check must fail), and
`signoff run --early` on the placed bank. The top's early check needs the
routed bank's views, which take about an hour, so it is left to `make
signoff`.

| Command | Result |
|---|---|
| `make synth` | both netlists, `build/<level>/1_synth.v` |
| `make place groute BLOCK=sue_bank` | bank placement and a global-route trial, with pictures |
| `make bank` | bank to GDS, with its abstract and timing views of each corner |
| `make top` | top to GDS, placed against the routed bank's views |
| `make signoff` | both levels to GDS, then `scripts/signoff.sh` |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `tclsh tests/xcheck/run_xcheck.tcl` | four-state check after reset |

Stages are redone when the content of their inputs changes, not their dates.
The flow runs floorplan, placement (with scan stitching), clock tree,
routing and a final stage that writes the database, DEF, netlist and SPEF;
the GDS is streamed by KLayout.

### The project's own checks

`scripts/signoff.sh` runs `signoff run` on the bank and then on the top,
and then the checks that the command does not make. Each fails on a missing
file, a crash or an unread report.

| Check | Command | Measures |
|---|---|---|
| scan shift | `tclsh tests/scan/run_scan.tcl sue_bank` (and `sue_engine`) | every chain of the final netlist shifts a pattern with its length and inversion, in Verilator with cell models written from Liberty |
| four-state | `tclsh tests/xcheck/run_xcheck.tcl` | control outputs after reset in Icarus |
| flat timing | `sta -no_init -no_splash -exit scripts/flat_timing.tcl` | the top with all eight banks flat, each copy with the bank's SPEF, setup and hold in every mode at the slow and fast corners |
| physical | `openroad -no_init -no_splash -exit scripts/physical_metrics.tcl` | SLVT share, bank utilization, outlines, channels, clock insertion and skew at both levels |
| power | `python3 scripts/power/power_checks.py idle ir` | idle against full-load power, the clock-group table, and static IR drop under the workload and the concurrent BIST run, with maps |

## Open items

Every miss stands in `signoff/pending` with its figure, and the run record
`runs/first_full_pass.rst` gives the causes. The main ones are the following.

- The drain outputs miss setup at the top (-71.6 ps): their last gate
  sits in the spine and drives the wire across the lower bank with no
  repeater. Rows in the die margin under the lower banks, for the drain's
  output registers, are the planned fix; a gate less in the RTL would leave
  the same wire.
- The top's clock tree delays its flops by about 300 ps to match the banks'
  own insertion, and 12,079 hold buffers mend the scan paths between free
  and gated flops. Stitching each chain within one clock gate's branch would
  remove most of them.
- The top's detailed routing was stopped after three passes, with 2,239
  markers left.
- Static IR drop misses at both levels under the workload (bank 0.80% by
  the project's own check, top 5.58% by sign-off at the bumps).
- The bank has one slew miss and three ports without a buffer.
- The top's equivalence and RTL checks compare the banks' `scan_in` pins,
  which the RTL ties low and the flow wires into the scan chains.
- Idle power is within its limit, but the clock-group table of the
  specification assumes more gating than the RTL has.
- `make signoff` has not been timed from a clean checkout; the stage and
  check times of this pass are in the run record.
