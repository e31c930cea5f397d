.. ============================================================================
.. release_1_0.rst
.. Release 1.0: one clean make signoff of one commit
.. ============================================================================

Release 1.0
===========

1 Build and commit
------------------

Release 1.0 is commit 22ef41d, built by a single ``make signoff
NUM_CORES=14`` on a clean clone of that commit, with ``build/`` a link to an
empty folder outside the checkout. Run 17 is its bank and run 18 its top.
The RTL is the one frozen at commit cfaeefd, and the flow, constraints and
sign-off configurations are those of the fifth pass (runs 15 and 16)
after its last fixes, so the build was expected to repeat run 15 and run
16. Nothing was stopped or restarted by hand.

``signoff run --release`` ran at both levels on the same build, each into a
folder of its own (``--out``), and ``make handoff`` wrote the views of both
levels from it.

2 Sequence and times
--------------------

All times are UTC on 2026-12-26; the stage logs' times are in the tables of
section 5.

The following table gives the sequence. Every step ran on its own from
``make signoff``, except the two release runs and ``make handoff``, which a
waiting script started beside it once their inputs were in place.

========================  ===========  =======================================================================
Step                      Time         Result
========================  ===========  =======================================================================
``make signoff`` started  12:59:30     clean clone of 22ef41d, ``NUM_CORES=14``
``make signoff`` ended    18:02:56     5 h 3 min (18,206 s), exit 0
bank, synthesis to views  to 13:46     47 minutes; final netlist and database the same files as run 15's
bank phase                13:46-15:45  bank sign-off SIGNOFF PASS, 29 checks (7,102 s, one job);
                                       scan shift pass (60 s)
top, synthesis to tree    13:46-14:00  placement and tree databases the same files as run 16's
top, route stage          14:00-16:34  global route to 14:11; detailed route 2 h 23 min on 14 threads,
                                       passes 13,712 / 1,637 / 662 / 6 / 1 / 1 / 0 markers as in
                                       run 16; the bank's sign-off runs beside it
top, extract to GDS       16:34-16:39  ECO: nothing to repair; the renaming step renamed the 12 split
                                       nets
bank ``--release``        15:45-17:46  one job: SIGNOFF PASS with the release bars, 29 checks
top phase                 16:39-18:03  top sign-off SIGNOFF PASS, 30 checks (5,044 s, eight jobs);
                                       own checks pass; summary 9 passed, 0 open, 0 failed
top ``--release``         16:39:04     refused at once: it was started with ``--record``, and the
                                       command writes the record only in a run of its own
top ``--release``         16:40-18:22  six jobs: SIGNOFF PASS with the release bars, 30 checks
``make handoff``          16:39-16:54  two threads; every view written, release record at 22ef41d
========================  ===========  =======================================================================

The route stage took 2 h 23 min against 2 h 12 min in run 16, with the
same passes and markers. In both builds the bank's sign-off and release
runs shared the machine with the router, at different times; the cause of
the 11 minutes was not looked into.

3 Sign-off and own checks
-------------------------

The summary of ``scripts/signoff.sh`` at the end of ``make signoff`` reads
9 passed, 0 open, 0 failed.

* Bank (run 17), beside the top's build: SIGNOFF PASS, 29 checks passed
  (frozen, antenna, rebuilt, levels and faults not applicable), 7,102 s on
  one job. Setup +90.7 ps, hold +7.7 ps, clock slew 40.4 ps, IR 0.28%,
  record 21 of 21 items within 2% of ``signoff.csv``. Scan shift: 2 chains
  of 1,050 flops pass.
* Top (run 18): SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt
  and faults not applicable), 5,044 s on eight jobs beside the own checks
  and the top's release run. Setup +60.6 ps, hold +0.2 ps at FF and
  +25.4 ps at SS, worst clock slew 45.4 ps at TT (limit 60 ps), port skew
  42.4 ps (limit 58.8 ps), clock skew 91.7 ps, IR 1.20% (limit 1.9%), drc
  and routing 0, lvs pass, mutants 29 of 30 and 20 of 20 in control,
  record 22 of 22 items within 2%.
* Own checks: scan shift through all 17 chains (27,461 flops, 669 s), the
  four-state check, the netlist BIST (2,594 cycles from the accepting edge
  to ``mbist_done`` from the pin and the register port, each of the 40
  macros' stuck-at faults reported as that macro, 48 BIST runs in 552 s),
  flat timing (setup +61.2 ps at SS, hold +0.2 ps at FF in every mode,
  1,151 s), physical metrics (every limit met; top ``clk`` insertion 462.7
  to 560.2 ps at SS, mean 516.7 ps), and the power check (idle 4.93% bank,
  8.88% engine; IR of both levels 1.51% VDD and 1.40% VSS at peak, 1.89%
  at 1.25 times peak, 1.06% and 1.07% under the concurrent BIST run, 3,665
  s). Every figure that the power check prints equals run 16's. Its maps
  differ from run 16's files in bytes and were not compared further; the
  committed maps ``pictures/ir_run16_*.png`` are run 16's.

``signoff run --release``:

* bank, 15:45 to 17:46, one job: SIGNOFF PASS with the release bars, 29
  checks passed.
* top, 16:40 to 18:22 on six jobs, beside the top phase: SIGNOFF PASS with
  the release bars, 30 checks passed (drc 6,173 s); mutants 2 of 2 items
  with survivors 27, 28 and 32 noted (the release counts the design's own
  bench alone).

4 Against runs 15 and 16
------------------------

The release build repeats the fifth pass. The following files of the
two builds were compared byte for byte: the bank's and the top's final
netlist and final database, the top's synthesized netlist and its placed
and tree databases, and the views that ``make handoff`` wrote. They are the
same, except that each SPEF differs in the date of its header, and each
GDS in the dates of its library and cell records (every other record of
the stream is the same, read record by record). The layout pictures are
the same files, so ``pictures/sue_engine_routed.png`` stands for run 18
unchanged.

The figures of sections 3 and 5 equal those of runs 15 and 16 wherever
both give one, apart from run times (such as the RTL simulation's seconds).

A question left open in the fifth pass was settled on this layout. The
worst clock slew that sign-off gives at the top is 45.4 ps at TT, and a
reading on run 16 with the typical libraries, at every clock pin of a
non-buffer load, gave 59.8 ps on ``clknet_leaf_7_clk``. That net drives
the clock pins of two clock gates of the drain's slots
(``u_drain.g_column[0].u_slot_gate.u_icg`` and ``g_column[1]``) and a
delay buffer of the tree. Sign-off's slew items count 10,668 pins; the
top's final database holds 10,661 scan flops and 7 plain flops, 192 clock
gates and the 8 banks, and its clock tree item counts 10,676 pins, the
flops and the banks. So sign-off judges the flops' clock pins, and the
59.8 ps at a clock gate is outside what it reads. It is under the 60 ps
limit by 0.2 ps. The flow's constraints set no slew limit on clock paths,
and no check of the project reads slew at the clock gates.

5 Tables
--------

.. include:: release_1_0_tables.rst

6 Weaknesses and items left
---------------------------

* The ECO stage again read 1,001 STA-1652 warnings from the route stage's
  SPEF (nodes of the split clock nets, read as pins of the buffers of the
  same name) and went on. The flow does not stop on SPEF annotation
  warnings, and the tree step still names each split buffer and its net
  alike, so the ECO stage's extracted slack is not right for the
  registers on those 12 nets. The final stage, after the renaming step,
  reads them correctly (setup +48.6 ps, hold +0.2 ps at FF).
* Hold at FF is +0.2 ps on a scan shift hop in the crossbar, in the final
  stage, flat timing and sign-off alike.
* The 59.8 ps clock slew at two of the drain's clock gates (section 4) is
  read by no check.
* The ECO stage had nothing to repair; its repair path has been seen to
  end clean only in the forced round on the bank of the fifth pass.
* Top mutant 27 survives (``mutant_survivors.rst``).
* The first top release run was refused because it asked for
  ``--record`` as well; the figures of ``signoff.csv`` were not written
  from this build. Its record check compares the run with the file of the
  fourth pass and passed (within 2%).
