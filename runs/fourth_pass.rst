.. ============================================================================
.. fourth_pass.rst
.. Lane clock branches and the top's full route
.. ============================================================================

Fourth pass
===========

1 Runs
------

The fourth pass rebuilds both levels with ``make`` from the checkout on the
frozen RTL (commit cfaeefd). Run 13 is the bank on the flow of commit
5b4c045, laid anew in the build folder after the third pass. It gave the
figures of run 10 again (setup +90.7 ps, hold +7.7 ps). Run 14 is
``make top NUM_CORES=14`` on commit d5c5baf, against the bank of run 13.
Every stage ran under make on 14 threads, with no stage run by hand.

Run 14 changes two things from run 12. The ingress lanes' clock branches
are balanced after the tree is built (section 2), and the detailed router
runs until no marker is left, up to 25 passes, in place of stopping after
its second.

2 Ingress lane clock branches
-----------------------------

Each of the eight ingress lanes has a write gate with 46 registers behind
it, all of them port registers. On run 12 sign-off's port skew check failed
at SS, with lane 1's registers 61.7 ps before the mean against 58.8 ps. The
clock slew check failed at one register of lane 7 (60.8 ps at TT against
60 ps). Both came from the tree builder's handling of the gated branches.
Lane 1's gate was clocked 60 ps before the other gates, and lane 2's stood
behind an extra delay buffer. Lane 7's branch had a leaf net 122 um wide.

The top's own clock tree step (``flow/sue_engine/cts.tcl``) now mends the
lane branches before timing repair reads the port budgets. The buffer of a
leaf net wider than 40 um moves to the middle of its loads' extent. A gate
whose registers' mean arrival stands more than 12 ps before the median of
the eight gates gets a buffer ahead of its clock pin. A gate that stands as
far after it takes its clock from the net one level up the tree. Splitting
the wide leaves into two buffered halves was tried first on run 12's
placement and raised the skew inside a branch by 40 ps, since only part of
its registers gained the buffer.

``scripts/lane_clocks.tcl`` gives each lane's write gate at global route
(SS, func). Before is run 12, after is run 14. The last column is the setup
slack at the gate's enable, whose path starts at ``ing_valid``.

.. code-block:: text

   run 12                                              run 14
   lane  gate_ps  mean_ps  min_ps  max_ps  enable_ps   gate_ps  mean_ps  min_ps  max_ps  enable_ps
   0     442.0    538.0    532.4   548.3   85.9        441.1    540.5    536.4   543.5   114.6
   1     376.0    503.6    497.5   514.0   78.3        406.7    538.6    529.1   553.8   88.2
   2     511.3    590.2    588.6   591.6   164.2       454.7    536.0    534.3   537.5   144.1
   3     453.1    532.4    530.8   533.8   184.6       454.7    534.1    532.5   535.6   187.7
   4     438.2    519.1    517.1   522.0   135.5       438.5    519.4    517.4   522.3   137.0
   5     437.5    522.3    519.8   524.6   125.1       437.8    522.6    520.1   525.0   128.4
   6     445.0    561.7    554.4   577.9   125.0       404.4    532.0    519.6   548.1   84.2
   7     453.7    554.9    548.8   571.3   130.2       442.3    541.3    535.2   550.1   124.4

The lanes' means now span 22 ps in place of 87 ps. Lane 6's gate took its
clock one level up and is now clocked earliest, so its enable has the least
slack (84.2 ps), against 78.3 ps at lane 1 in run 12. The enable paths are
met at every lane, and the item of the review that they had 360 ps after
``ing_valid`` no longer stands: with the gates' clock at 400 to 455 ps,
they have 1,176 ps less the 530 ps input delay, the gate's setup and the
gap between the gate's clock and the mean.

Over the other port registers, a scratch reading at global route found the
crossbar slot registers that feed the drain outputs up to 52 ps after the
mean of the registers it found (run 12: 50 ps), so the late side of the
port skew check keeps a margin of only a few ps there.

3 Global route
--------------

Placement and global route gave what the trial on run 12's placement
predicted. Setup read +31.0 ps after the tree and its repair and +34.5 ps
after global route and its repair (run 12: +30.3 ps and +50.7 ps), and
hold +5.6 ps at FF. Global route ended with no overflow, and its use of
each layer over the rows is that of run 12 within about a point (99th
percentile and worst 5.7 um window).

.. code-block:: text

   layer   M2         M3         M4         M5         M6         M7
   run 12  89.0/98.1  75.9/79.2  85.1/88.9  46.3/49.8  77.5/82.7  41.4/44.2
   run 14  88.9/97.2  75.8/80.4  86.7/88.6  46.6/49.8  77.8/83.7  41.4/43.5

4 Detailed route
----------------

The router ran four passes and a short fifth, and ended with no marker
after 1 hour 50 minutes on 14 threads (the route stage, with its database
written, took 1 hour 54 minutes). Its first two passes went as in run 12,
and the third and fourth cleared what run 12 had left when it was stopped.

======  ========  =======  ==============================
Pass    Markers   Time     Run 12, 14 threads
======  ========  =======  ==============================
0       13,610    34 min   13,193, 32 min
1       1,612     42 min   1,480, 55 min (stopped here)
2       827       22 min   -
3       6         11 min   -
4       0         1 min    -
======  ========  =======  ==============================

By type and layer, the router's log gives the following markers after
each pass. The third pass cleared the cut spacing markers and most of M2,
and the six left after it were on M2 and M3.

.. code-block:: text

   after pass 1   M1  M2   V2  M3   V3  M4  V4  M5  V5  M6  V6
   CutSpcTbl      0   0    0   0    93  0   41  0   3   0   14
   EOL            0   89   0   15   0   17  0   0   0   2   0
   Metal Spacing  1   39   0   129  0   68  0   7   0   1   0
   Recheck        6   263  0   168  0   11  0   0   0   0   0
   Short          0   41   2   14   0   23  0   1   0   0   0
   eolKeepOut     0   414  0   59   0   79  0   6   0   6   0

   after pass 2   M1  M2   M3   V3  M4  V4  M5  V5  V6
   CutSpcTbl      0   0    0    46  0   23  0   2   12
   EOL            0   34   5    0   6   0   1   0   0
   Metal Spacing  0   14   67   0   30  0   5   0   0
   Recheck        1   205  114  0   12  0   0   0   0
   Short          0   21   4    0   6   0   0   0   0
   eolKeepOut     0   162  27   0   27  0   3   0   0

   after pass 3   M2  M3
   EOL            1   0
   Metal Spacing  0   2
   eolKeepOut     3   0

The markers that run 12 left after its second pass were sorted by place in
the third pass's record (1,073 of 1,480 over the middle two columns of the
spine). The same floorplan, placement density, global-route adjustments
and supply straps hold here, and the placement and global route of run 14
reproduce run 12's use of every layer. What ended the route is the router's
later passes, which rip up only the wiring around the markers that remain.
Run 12's limit of two passes came from run 11, whose first pass alone took
47 minutes, and was kept after run 12's passes came out faster.

Extraction read setup +54.0 ps at SS and hold +2.2 ps at FF, so the ECO
stage had nothing to repair (0 cells) and passed the routed database on.
The final report gives the same figures, on the database with fill.

The routed top is drawn in ``pictures/sue_engine_routed.png``, its spine in
``pictures/sue_engine_run14_spine_routed.png`` and its clock tree in
``pictures/sue_engine_run14_clock.png``.

5 GDS
-----

The first GDS of run 14 placed the upper row of banks one bank height
(93.42 um) below their place. KLayout's technology file, which names the
LEFs by paths from the DEF's folder, was left from another build folder,
so the bank's abstract was not found and each bank was read as a dummy
macro with no size, whose mirrored placement then lost the shift by its
height. The stream gave only a warning, and sign-off's lvs failed on eight
cells that differ between the GDS and the database. The technology file is
now written on every make and replaced when it differs, and the stream
fails when KLayout reports a macro missing from the LEFs. A stream in a
scratch folder with the bank's LEF absent failed as it should::

   Warning: Macro not found in LEF file: sue_bank - creating dummy macro (line=135792, cell=, file=6_final.def)
   error: the DEF names a macro that no LEF of the technology file gives

Run 12's GDS was streamed in another folder whose relative paths happened
to reach the bank's views, and its banks stand at their place.

6 Sign-off before the ECO
-------------------------

``signoff run signoff/sue_engine.toml -j 8`` ran on run 14 as the flow
first wrote it (with the corrected GDS), in 1 hour 2 minutes. Every check
passed except structure, routing, lvs, drc and clocks. Structure, routing,
lvs and drc failed only on their rows in ``signoff/pending``, which named
run 12's misses and had nothing left to fail under, and those rows were
removed. The clocks check failed on clock slew alone.

=============  ========  ==================================================================
Check          Verdict   Reading
=============  ========  ==================================================================
slack          pass      setup +60.6 ps at SS (``ing_data[463]`` into the ingress), output
                         setup +61.6 ps (``drn_data[229]``), hold +2.2 ps at FF
routing        pass      0 violations, 0 opens and 0 shorts on 46,505 signal nets
lvs            pass      0 shorts and 0 opens of 46,507 nets, every cell and port in place
drc            pass      258 rules on 250 of the die's 1,248 windows
clocks         open      port skew 43.1 ps at SS against 58.8 ps (run 12: 61.7 ps); clock
                         slew 65.8 ps at TT against 60 ps at 7 of 10,668 pins
ir             pass      1.20% VDD at the bumps (u_bank4), 1.14% VSS, against 1.9%
structure      pass      one driver on each of the 16 ``scan_out`` ports
others         pass      electrical, equiv, rtl, crossings, gatesim, power, bench,
                         coverage, mutants, levels and goals
=============  ========  ==================================================================

With those rows removed and the clock slew row giving run 14's figure, a
second whole run on the same database (``-j 14``, 46 minutes, after the
ECO of section 7 was taken out again) ended::

   OPEN  clocks       21 of 24 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2747 s
   SIGNOFF OPEN sue_engine (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The seven slow clock pins were on two leaf nets. One is the main tree's
leaf ``clknet_leaf_84_clk_regs`` (12 registers over 94 um, driven by a
BUFx8), at 65.8 ps on a crossbar read pointer. The other is the lane 0
hold gate's leaf, whose eleven registers span 131 um, at up to 63.5 ps.
Moving that leaf's buffer to the middle of its loads at the tree had not
brought it under the limit, while lane 7's write leaf, run 12's only miss,
came down to 50.5 ps.

7 Clock ECO
-----------

The top's ECO stage gained a step of its own,
``flow/sue_engine/eco/clock_slew.tcl``, which runs after the timing ECO on
the routed database. It reads the top at the typical corner alone on the
extracted parasitics, and gives each leaf whose worst register clock pin
reads over 55 ps the smallest of BUFx12, BUFx16f and BUFx24 that brings it
under, or the strongest. The resized cells are legalized with every other
cell locked, and only the nets on cells that changed or moved lose their
wires and are routed again. Three drivers were resized and six nets
rerouted.

===========================================  =========  ========  ========  =========
Leaf net                                     Before     After     Driver    Now
===========================================  =========  ========  ========  =========
``clknet_leaf_84_clk_regs``                  65.8 ps    58.1 ps   BUFx8     BUFx24
``clknet_2_2_0_u_ingress.g_lane[0].hold_clk``  63.5 ps    58.9 ps   BUFx12    BUFx24
``clknet_leaf_71_clk_regs``                  57.2 ps    50.2 ps   BUFx8     BUFx12
===========================================  =========  ========  ========  =========

The figures are the step's own, at TT on the routed parasitics before the
nets were rerouted. The first try of the step let the router run up to
four passes. About 40% into its first pass over the top it had reported
598 markers, in wiring that the step had not touched, as the router does
over any routed database read back from disk (265 on the signed-off bank,
third pass). Its later passes do not clear them, so the step was stopped
and now routes in one pass. That pass took 38 minutes on 14 threads and
reported 1,183 markers, and the step 41 minutes in all. The final report
then gave setup +59.5 ps at SS (before the step +54.0 ps, since the
stronger drivers clock their registers earlier) and hold +2.2 ps at FF.

Sign-off of the patched top (``-j 12``) passed structure, slack,
electrical, equiv, crossings, bench, coverage, gatesim, power and rtl, but
its lvs check found five shorts, three of them on the rerouted clock nets::

   fail shorts: 5 shorts: _14336_ to _15310_ to _15773_ to _15902_, _03934_ to _24069_ to _24551_ to
   bank_out_row[72], _28594_ to clknet_3_5_0_clk_regs to clknet_leaf_84_clk_regs to
   u_drain.g_column[3].g_place[1].u_gate.enable, _33540_ to clknet_0_u_ingress.g_lane[0].hold_clk to
   clknet_leaf_48_clk, clknet_3_7_0_clk_regs to net11193 to net11337 to net12180

The router's log of the pass gives 42 shorts among its markers (20 on M2,
5 on M3, 15 on M4, 2 on M5), so not all that it reported was of the kind
it finds in unchanged wiring. The run was stopped there, the step was
taken out of the flow (it stands in commits e5beb20 and da5fcb6), and
``make top`` laid run 14's database of section 6 again: its netlist and
DEF are byte for byte those that sign-off judged there. A step that
resizes on the routed top needs more router passes than one, which at
about 35 minutes a pass over the whole top did not fit this pass.

The ECO on the top that the review asked for, a repair on extracted
parasitics with only the changed nets rerouted and no marker after, is
therefore not yet shown: the timing ECO had nothing to repair on run 14,
and this step left shorts. The forced round of the timing
ECO on the bank was started again on run 13 with margins above its slack
(setup 95 ps, hold 10 ps) on 2 threads. It repaired as in the third pass
(one threshold swap, one hold buffer) and found 265 markers before its
routing, then was stopped by a memory guard 36 minutes into its router's
second pass, when the top's sign-off and power check needed the memory.
It has still not been seen to end.

8 Own checks
------------

The project's own checks of ``scripts/signoff.sh`` ran one by one on run
14 (section 6's database) and the bank of run 13, beside the top's
sign-off, in place of one run of the script, whose two sign-off runs would
have repeated those of sections 1 and 6. Every one passed.

=============  ========  ==================================================================
Check          Verdict   Reading
=============  ========  ==================================================================
scan shift     pass      bank 2 chains, 2,100 flops; top 17 chains with the banks'
                         segments, 27,461 flops, 3 runs each
four-state     pass      control outputs after reset
physical       pass      SLVT bank 6.0%, top 1.3%, 4.8% over all levels; bank 54.1%;
                         channels 8.3 um; top clk insertion 464.5 to 563.7 ps at SS
flat timing    pass      func and mbist setup +61.1 ps (SS), hold +2.2 ps (FF); shift
                         +107.7 ps and +2.2 ps; no unannotated or partial net
BIST, netlist  pass      48 BIST runs on 40 macros, 2,594 cycles from the accepting edge
                         to ``mbist_done`` in every run, every macro's fault reported
IR, workload   pass      top 1.12% VDD, 1.08% VSS; both levels 1.51% VDD, 1.40% VSS
                         (1.89% at 1.25 times peak); estimates
IR, BIST       pass      top 0.79% VDD, 0.76% VSS; both levels 1.06% VDD, 1.07% VSS
idle power     pass      bank 4.93%, engine 8.86% (6.74 of 76.0 mW)
clock groups   pass      every row of the specification's table within its tolerance
                         (crossbar slot counts and pointers 0.920 mW against 0.92 mW)
=============  ========  ==================================================================

The power check (``make power``) took 41 minutes on two threads with the
bench's idle window (2,000 cycles from 109.1 ns), workload window (1,500
cycles from 724.1 ns) and BIST run. The bank of run 13 signed off again in
a whole run (SIGNOFF PASS, 29 checks, 54 minutes on two jobs), with setup
+90.7 ps and hold +7.7 ps.

9 Hand-off views
---------------

``make handoff NUM_CORES=2`` wrote the hand-off views of the bank of run
13 and the top of run 14 from the checkout at commit d4921a8, in about 16
minutes. They are not a release, since the top is not signed off. Their
record gives each file's size in bytes and the start of its SHA-256
checksum.

.. code-block:: text

   sue_bank/sue_bank.gds                 27319770  91e80edea1d54ce2
   sue_bank/sue_bank.lef                    24184  5f574f018b129d5f
   sue_bank/sue_bank.v                    3281539  7e655f3b6fe9dd0b
   sue_bank/sue_bank.spef                31273852  d1830bc2bb8ee253
   sue_bank/sue_bank_pins.rst               10830  cf91fce5778de888
   sue_bank/sue_bank_slow.lib              122449  a948fc135e5e6c28
   sue_bank/sue_bank_typical.lib           122254  415eb9dc108d3f33
   sue_bank/sue_bank_fast.lib              122162  a78a9f90cc350d9e
   sue_bank/sue_bank_func.sdc               58529  2a95c5a446d23192
   sue_bank/sue_bank_shift.sdc              57120  b82ec64f64c69122
   sue_bank/sue_bank_mbist.sdc              58529  2a95c5a446d23192
   sue_engine/sue_engine.gds             96618238  7a8755354141e0fb
   sue_engine/sue_engine.lef               142948  405f1267a59e5d72
   sue_engine/sue_engine.v               10207883  0280396733172b63
   sue_engine/sue_engine.spef            77883495  270818d071f2ec91
   sue_engine/sue_engine_pins.rst           56750  6df06b0b27fa2745
   sue_engine/sue_engine_slow.lib          677229  dfd2fe7686247a40
   sue_engine/sue_engine_typical.lib       676221  5af0169576f6dd99
   sue_engine/sue_engine_fast.lib          675560  f0eb2907bc64ef96
   sue_engine/sue_engine_func.sdc          392856  66507d6ae7538ea6
   sue_engine/sue_engine_shift.sdc         372001  bc79a55ce82bdcb3
   sue_engine/sue_engine_mbist.sdc         392856  66507d6ae7538ea6

10 Not checked and next
----------------------

Clock slew at the top is the one item of sign-off that run 14 misses. The
next attempt should keep the ECO step's resizing and give its router the
passes it needs, with the router's markers judged against those of the
unchanged database, or build the tree with the two wide leaves split.
``scripts/signoff.sh`` and ``make signoff`` were not run as one
invocation, and ``make signoff`` has not been timed from a clean checkout.
The forced timing ECO round on the bank has not been seen to end. Top
mutant 27 survives sign-off's mutant check. The bank was not rebuilt to
spread its placement.
