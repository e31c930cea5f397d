.. ============================================================================
.. fifth_pass.rst
.. Clock nets split at the tree; the first build signed off at both levels
.. ============================================================================

Fifth pass
==========

1 Runs and commits
------------------

The fifth pass is one build folder, begun by ``make signoff NUM_CORES=14``
on a clean clone of commit 7612aef, with ``build/`` a link to an empty
folder outside the checkout, on the RTL frozen at commit cfaeefd. Run 15 is
its bank and run 16 its top. Commit 7612aef adds two things to the flow of
the fourth pass: the top's clock tree step splits wide clock nets
(section 2), and ``make signoff`` runs the bank's sign-off while the top is
built (section 3).

The build did not run through in one invocation. The top's final netlist
of 7612aef gave a net and an instance the same name, and three own checks
could not compile it (section 4). Commit 1e0a888 adds an ECO step that
renames such nets, and ``make top NUM_CORES=14`` on that commit, in the
same checkout and build folder, reran the top from its ECO stage. The
top's whole sign-off run then failed only on the pending row of clock
slew, which nothing failed under any more. Commit 8c7cbc7 removes the row,
and the top's phase of ``scripts/signoff.sh`` ran again on that commit,
with ``signoff run --release`` at both levels beside it (section 6). The
bank's inputs are the same at all three commits.

So this build is not the release that a clean ``make signoff`` of one
commit would give: the bank and the top up to detailed routing come from
7612aef, the top's ECO stage and later from 1e0a888, and the top's
sign-off from 8c7cbc7. A clean clone of 8c7cbc7 is expected to rebuild
the same databases (the bank's netlist repeated run 13's byte for byte,
and the top's placement run 14's), but that run was not made.

2 Clock slew at the top: third attempt
--------------------------------------

Run 14 failed sign-off's clock slew check at 7 of 10,668 clock pins: 65.8
ps at TT, against 60 ps, on a crossbar leaf of 12 registers over 103 um
behind a BUFx8, and up to 63.5 ps on lane 0's hold branch, 131 um wide.
The first attempt (run 14) moved lane leaf buffers to the middle of their
loads. The second resized the three drivers on the routed top (58.1 and
58.9 ps), but its one router pass left five shorts, and the step was taken
out (fourth_pass.rst, section 8).

The third attempt works at the cause, the length of wire behind one
buffer. After the tree, ``flow/sue_engine/cts.tcl`` now splits every clock
net of two or more loads (other than the tree's buffers) whose estimated
slew at the slow corner, on placement parasitics, exceeds 55 ps at any
load. The net's driving buffer is cloned on the same input net, the loads
are halved along the longer side of their extent, and each buffer stands
in the middle of its half, so both halves keep the tree's depth. Up to two
rounds are made.

The bound comes from run 14 itself. Each clock net's worst routed slew at
TT (final database and SPEF, typical libraries) was read against its
estimate at the tree stage (``4_cts.odb``, slow corner, placement
parasitics, clock wires on M5). The nets of two or more loads estimated
above 45 ps routed at 0.73 to 0.91 times the estimate, and none estimated
at 55 ps or less routed above 43.3 ps. The two failing nets were estimated
at 72.4 and 74.0 ps.

On the placement of run 14, which run 16 repeats exactly (the placed
databases have the same checksum), the step split 12 nets (11 in the first
round, one half again in the second). The tree stage's slack stayed as in
run 14 (setup +30.6 ps against +31.0 ps, hold +14.8 ps at FF as before, after repair), and the lanes'
write branches came out as before. The routed TT slew of each split net,
read in the same way on run 14 and on run 16, is given below (worst load;
run 16 gives the worse of the two halves).

.. code-block:: text

   net (before the split)                                  loads  est. SS  run 14 TT  run 16 TT
   clknet_leaf_50_clk_regs                                 12     64.0     50.2       31.9
   clknet_leaf_71_clk_regs                                 12     69.6     57.2       32.5
   clknet_leaf_73_clk_regs                                 12     60.0     54.9       27.7
   clknet_leaf_84_clk_regs                                 12     72.5     65.8       25.2
   lane 7 write gate, clknet_2_3_0                         12     78.5     50.5       45.4
   lane 7 hold, clknet_2_1_0                               7      72.1     39.0       9.5
   lane 6 write gate, clknet_2_3__leaf                     10     70.6     43.5       31.2
   lane 6 hold, clknet_2_3_0                               7      68.8     36.0       27.0
   lane 1 write gate, clknet_2_2__leaf                     8      80.7     32.0       32.8
   lane 0 hold, clknet_2_1_0                               7      76.4     45.8       39.7
   lane 0 hold, clknet_2_2_0 (split twice)                 11     78.6     63.5       38.0

The worst clock pin of run 16 at TT by the same reading is 59.8 ps, on
``clknet_leaf_7_clk``, whose two loads are clock gates of the drain's
slots and share the net with a delay buffer of the tree, so the step
leaves it whole (54.1 ps on run 14).
Sign-off's figure is in section 5.

3 make signoff
--------------

``scripts/signoff.sh`` now takes a phase. Its bank phase (the bank's
``signoff run`` with one job, and its scan shift) needs only the bank's
build, so ``make signoff`` runs it in the background while the top is
built. Its top phase runs the top's ``signoff run`` with eight jobs beside
the own checks (scan shift, four-state, netlist BIST, flat timing and
physical metrics in a row, and the power check beside them), then sums up
both phases from the verdict file that each step writes. A step with no
verdict file counts as failed.

4 Sequence and times
--------------------

All times are UTC on 2026-12-26; the stage logs' times are in the tables of
section 7.

========================  ===========  =======================================================================
Step                      Time         Result
========================  ===========  =======================================================================
``make signoff`` started  05:46:46     clean clone of 7612aef
bank, synthesis to views  to           06:29    42 minutes; netlist byte-identical to run 13's
bank phase                06:29-08:25  bank sign-off SIGNOFF PASS, 29 checks (6,895 s, one job);
                                       scan shift pass
top, synthesis to route   to           06:57    placement identical to run 14's
top, detailed route       06:57-09:10  2 h 12 min; passes 13,712 / 1,637 / 662 / 6 / 1 / 1 / 0
                                       markers (37, 52, 23, 10, 2, 0 and 3 min); the second
                                       pass ran beside the bank's sign-off
top, extract to GDS       09:10-09:15  ECO: nothing to repair
top phase                 09:15-09:19  scan shift, netlist BIST and power stopped: Verilator
                                       would not compile the final netlist; ``make signoff``
                                       was stopped by hand with the top's sign-off running
fix, commit 1e0a888       09:19-09:24  ``make top``: extract, ECO, the new naming step, final,
                                       GDS
top phase, first          09:26-10:04  stopped by hand: the top's sign-off reported the clocks
                                       check failed only on the stale pending row; the own checks
                                       then run had passed (scan shift, four-state, netlist BIST, flat timing)
bank ``--release``        from         08:33  section 6 (one job, beside the top's build)
top ``--release``, first  09:27-10:04  stopped by hand with the first top phase
commit 8c7cbc7            10:04        the pending row removed
top phase, second         from         10:04  section 5; top ``--release`` beside it (four jobs)
========================  ===========  =======================================================================

The name clash: the split step named each clone and its output net alike
(``clksplit_0`` to ``clksplit_11``). The database takes it, but Verilog
gives nets and instances one name space. It also broke the SPEF: OpenSTA
read a node ``clksplit_9:44`` as pin 44 of instance ``clksplit_9`` and
dropped it (1,001 STA-1652 warnings in the ECO stage, which reads the route
stage's SPEF), so the 12 split nets were only partly annotated there. The
ECO stage's extracted slack (setup +67.5 ps, hold 0.0 ps) was not right
for the registers on those nets. After the renaming the final stage
extracts again and reads setup +48.6 ps and hold +0.2 ps at FF, both met,
so the ECO's decision to repair nothing stands. The flow does not stop on
SPEF warnings; that is a weakness, listed in section 8.

5 Sign-off and own checks
-------------------------

The second top phase (``bash scripts/signoff.sh top`` on 8c7cbc7, 10:04 to
11:18) summed up both phases: 9 passed, 0 open, 0 failed.

* Bank (run 15), the bank phase of the first invocation: SIGNOFF PASS, 29
  checks passed (frozen, antenna, rebuilt, levels and faults not
  applicable), 6,895 s on one job; setup +90.7 ps, hold +7.7 ps, clock slew
  40.4 ps, IR 0.28%; record 21 of 21 items within 2% of
  ``runs/signoff.csv``. Scan shift: 2 chains of 1,050 flops pass.
* Top (run 16): SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt
  and faults not applicable), 4,421 s on eight jobs beside the own checks.
  Setup +60.6 ps, hold +0.2 ps at FF and +25.4 ps at SS, worst clock slew
  45.4 ps at TT (limit 60 ps), port skew 42.4 ps (limit 58.8 ps), clock skew
  91.7 ps, IR 1.20% (limit 1.9%), drc and routing 0, lvs pass, mutants 29
  of 30 and 20 of 20 in control, record 22 of 22 items within 2%.
* Own checks on the same build: scan shift through all 17 chains (16 of
  1,711 or 1,712 flops with a bank's chain inside, one of 80 on
  ``reg_clk``; 27,461 flops), the four-state check, the netlist BIST (2,594
  cycles from the accepting edge to ``mbist_done`` from the pin and the
  register port, each of the 40 macros' stuck-at faults reported as that
  macro, the masked run failing as it must), flat timing (every mode and
  corner met: setup +61.2 ps at SS, hold +0.2 ps at FF, no net without
  parasitics), physical metrics (SLVT 6.0% bank, 1.3% top, 4.8% over all
  levels; bank utilization 54.1%; channels 8.316 um; insertion and skew in
  ``integration.rst``), and the power check (idle 4.93% bank, 8.88%
  engine; IR of both levels 1.51% VDD and 1.40% VSS at peak, 1.89% at 1.25
  times peak, 1.06% and 1.07% under the concurrent BIST run; every row of
  the clock-group table within its tolerance).

The worst clock slew that sign-off gives (45.4 ps) is lower than the
project's own reading of section 2 (59.8 ps on ``clknet_leaf_7_clk``),
which takes the worse of rise and fall at every clock pin of a non-buffer
load with the typical libraries alone. Both are under the limit. The
difference is in the pins read: sign-off's slew items count 10,668 pins,
the top's 10,668 flops, and leave out the 192 clock gates and the 8 banks,
while the reading of section 2 takes them all (release record, section 4).

The IR maps of this build are ``pictures/ir_run16_*.png``: the bank, the
top alone and both levels together (``_combined``), VDD and VSS, under the
workload (bench run ``+test=workload``, 1,500 cycles from 724.1 to 2,488.1
ns) and the concurrent BIST run (``+test=bist``, 2,598 cycles from 35.0 to
3,089.9 ns). Each names its worst drop and place; every drop rests on the
given SRAM powers and is an estimate.

6 Release runs
--------------

``signoff run --release`` ran on the same build, beside the other runs,
each into a folder of its own (``--out``):

* bank, on 7612aef, 08:33 to 10:28, one job: SIGNOFF PASS with the release
  bars, 29 checks passed; mutants 2 of 2 items (the release counts the
  design's own bench alone).
* top, on 8c7cbc7, 10:04 to 12:25 on four jobs: SIGNOFF PASS with the
  release bars, 30 checks passed (drc 8,467 s); mutants 2 of 2 items with
  survivors 27, 28 and 32 noted (the release counts the design's own bench
  alone).

``make handoff`` (two threads, 10:35 to 10:46) wrote the views of both
levels from this build; section 7 lists each file with its size and
checksum. They are not a release.

7 Tables
--------

.. include:: fifth_pass_tables.rst

8 Weaknesses and items left
---------------------------

* Not a release: the build ran as three invocations on three commits
  (section 1), and the first was stopped by hand. A clean ``make
  signoff`` of one commit has still not been timed end to end. By this
  build's times it takes about 5 hours on 14 threads: bank 42 minutes, top
  to GDS about 3 h 30 min with the bank's sign-off beside it, and the top's
  phase about 75 minutes with the release runs beside it.
* The flow does not stop on SPEF annotation warnings (section 4).
* The tree step names split buffers and their nets alike; the ECO step
  renames the nets. Naming them apart in ``cts.tcl`` reruns the whole top
  and was left for the next rebuild.
* Hold at FF is +0.2 ps on a scan shift hop in the crossbar
  (``read_pointer[0]`` to ``read_pointer[5]`` of crossbar bank 0, clocks 74
  ps apart, two hold buffers on the path).
* The ECO stage's repair path was seen to end clean only on the bank, in
  the forced round of section 9; the top has had nothing to repair.
* The route stage took 2 h 12 min, against 1 h 54 min in run 14: its second
  pass (52 minutes against 42) ran beside the bank's sign-off.
* Top mutant 27 survives (``mutant_survivors.rst``).

9 Forced ECO round on the bank
------------------------------

The top's timing ECO had nothing to repair on runs 14 and 16, so the ECO
stage's repair path was shown on the bank. A scratch copy of the
repository, whose flow library and ECO stage equal this commit's, held the
bank's routed database and SPEF of run 13 (the same file as run 15's, by
checksum). Its bank settings set the ECO margins above the routed slack
(setup 95 ps against +90.7 ps, hold 10 ps against +7.7 ps), so that the
stage had to repair. ``flow/stages/eco.tcl`` then ran as the flow runs it,
on 10 threads, 11:19 to 11:59:

* extracted slack read: setup +90.7 ps, hold +7.7 ps; the router's own
  check found 265 markers in the routed database as read back from disk
  (as on every routed database; sign-off passes them);
* repair on the extracted parasitics: one cell swapped to a faster
  threshold on the queue macro's read-gate enable (setup +95.5 ps) and one
  hold buffer (hold +13.4 ps at FF);
* the two cells legalized with every other cell locked, the wires of the 4
  nets on them destroyed, incremental global routing, fill, and three
  detailed-router passes (280, 264 and 262 markers, 34 minutes in all);
* the router's check after: 265 markers, every one of them among the 265
  found before, so no new marker (``router_violations 0``), and the stage
  wrote its database.

The round took 40 minutes, with a peak of 21.6 GB. An earlier try of it on
two threads, beside the top's detailed route, was stopped by the memory
guard in its router's second pass. The repaired bank was not taken further
(final stage, GDS, sign-off): it was a demonstration of the stage, not a
build.
