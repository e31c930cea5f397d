.. ============================================================================
.. seventh_pass.rst
.. Run 20 routed, the clock root, clock slew on the routed bank, spare patch
.. ============================================================================

Seventh pass
============

1 Runs and commits
------------------

The seventh pass reads run 20 to the end, mends what it showed, and builds
the flow of release 1.1 again. Run 20 is the top of the sixth pass (flow of
commit 8db0b07), whose detailed route was still running when that record
was written. It went on to GDS in the same build folder, and its own
checks ran as the top phase of ``scripts/signoff.sh``. Its sign-off was
stopped in its DRC check, so sign-off was run on it again from a copy of
the checkout whose build folder is run 20's (section 2). Run 21 is the bank
of run 19 taken again through the ECO stage of this pass, and run 22 the
top built on run 21's views. Both are in one build folder, started from a
copy of run 19 and run 20's databases, so that the bank's content stamps
rerun only its ECO stage and those after it.

2 Run 20, the routed top
------------------------

The top's detailed route ran 2 h 46 min on 12 threads, in six passes of
the router (14,334 markers after the first, 0 after the sixth). Release
1.0's top took 2 h 23 min on 14 threads for the same number of passes.
The following table gives its final figures beside release 1.0's (run 18).

========================================  ================  ================
Figure                                    Run 18            Run 20
========================================  ================  ================
Instances, fill and taps included         145,253           146,022
Cell area                                 7,394.8 um2       7,549.5 um2
Setup at SS, final stage                  +48.6 ps          +45.0 ps
Hold at FF and SS, final stage            +0.2, +25.4 ps    +5.4, +24.1 ps
Detailed route                            2 h 23 min, 14    2 h 46 min, 12
========================================  ================  ================

The ECO stage read +45.0 ps of setup and +5.4 ps of hold on the extracted
parasitics, above its margins, and changed nothing. The worst hold of the
top is now a capture inside the crossbar of lane 6
(``u_ingress.g_lane[6].hold_value[2]`` to
``u_crossbar.g_bank[7].g_slot[6].entry_value[2]``, +5.4 ps at FF), in
place of release 1.0's scan hop between the crossbar read pointers (+0.2
ps). Flat timing reads the worst hold inside the banks at +9.1 ps
(``u_bank0``), inside the top at +5.4 ps and across the boundary at +11.5
ps, at FF in every mode, and passes.

The own checks of run 20 gave the following results.

===============  ======  ==============================================================
Check            Result  Reading
===============  ======  ==============================================================
flat timing      pass    setup and hold met in every mode and corner
physical         pass    every limit met; top clock skew 105.4 ps at SS
scan shift       pass    chains of the top and the banks, spare flops off the chains
netlist BIST     pass
clock slew       FAIL    the clock port's net, 78.4 ps at SS (section 3)
power            FAIL    stopped on a split clock gate that no group named (section 5)
===============  ======  ==============================================================

The clock slew check failed on the top's clock port net at SS, against the
57 ps limit, and at TT on the limit of the constraints::

   FAIL top SS buffer clkbuf_0_clk/A: 78.4 ps rise > 57.0 ps (SDC limit, func)
   FAIL top SS buffer delaybuf_113_clk/A: 76.0 ps rise > 57.0 ps (SDC limit, func)
   FAIL top SS driver clk: 64.5 ps rise > 57.0 ps (SDC limit, func)
   FAIL top TT buffer clkbuf_0_clk/A: 62.1 ps rise > 57.0 ps (SDC limit, func)
   FAIL top TT buffer delaybuf_113_clk/A: 59.1 ps rise > 57.0 ps (SDC limit, func)

Every other kind of pin passes at every corner: clock gates 39.4 ps at TT,
bank clock pins 41.9 ps and flops 33.1 ps. The four nets that the tree
step left over its target (section 9 of the sixth pass) read 38.5 to 41.9
ps at TT once routed, under their estimates.

Sign-off of run 20 (``signoff run signoff/sue_engine.toml -j 3`` from a
copy of the checkout whose build folder was run 20's; its sign-off files,
constraints, RTL and bench as at commit b3b14b0)
passed 24 checks, slack, clocks, LVS, equivalence, IR, power and the bench
among them, and failed one, electrical, at SS::

   fail slew/func/SS: 3 pins over; worst _34186_/A 0.3304 ns (at most 0.32), _50102_/A 0.3303 ns (at most 0.32)

It was stopped while DRC and the mutants ran, to free the cores for run
22, so those two checks and the record were not read on run 20. The three
pins are loads of one BUFx2 (``_49600_``) that drives nine loads over 146
um of the spine. It read 300 ps on placement parasitics of the final
database and 330 ps extracted; the route stage, which repairs slew on
global-routing estimates with a 20% margin, had left it. The ECO stage now
counts slew and capacitance violations on the extracted parasitics and
runs ``repair_design`` in its round, so that one detailed route serves the
clock, design-rule and timing repairs. After it, an ECO step of the top's
own (``flow/sue_engine/eco/design_rules.tcl``) extracts the stage's
database in a session of its own and repairs any violation still left,
with a routing round of its own. A trial of that step on run 20's
database, before the ECO stage took the repair over, read the same three
violations and inserted one buffer; its routing was stopped unfinished to
leave the memory to run 22. Run 19's routed bank has no such violation,
so the bank's ECO stage acts as it did for run 21.

3 The top's clock root
----------------------

The clock port ``clk`` stands on the die's lower edge, and the tree's root
buffer and the tree builder's delay buffer 101 and 128 um above it. The
port's own driver, the constraints' BUFx4, took that wire alone. The tree
step does not clone a driver whose input is a port, so the net was never
repaired; its estimate at the tree stage stayed under the target.

The top's tree step now gives a clock port whose loads lie more than
``clock_root_step`` (40 um) from the pin a chain of BUFx24 root buffers,
the first at the pin and one a step on the way to the middle of the loads
(``flow/sue_engine/cts.tcl``). The clock port then drives one buffer
beside it. ``reg_clk``, whose one load stands 23 um from its pin, is left.
A trial of the top's tree stage on run 20's placement put three root
buffers on ``clk`` and left no new net over the target. Setup after the
stage's repair read +29.8 ps against run 20's +37.1 ps, and hold +14.6 ps
at FF as before: the chain adds the same insertion to every register and
bank, and the port budgets follow the tree.

4 Clock slew on the routed database
-----------------------------------

The bank of run 19 failed the clock slew check on one leaf that the router
took through the lower layers (section 8 of the sixth pass): 2.7 kohm of
wire behind its BUFx12, 59.9 ps at SS against an estimate of 24.7 ps. No
setting of the tree step can see such a detour, so the ECO stage, which
reads the extracted parasitics of the routed database, now mends it. Every
clock net whose worst load reads more than ``eco_clock_fraction`` (0.9) of
the clock-path limit at the slow corner, 51.3 ps, is split as in the tree
step or gets a larger driver, in one pass from the root. The new and
changed cells are legalized and their nets routed again with the ECO's
timing repair. On run 19 one net was over, and was split::

   ECO clock clknet_3_7__leaf_u_combiner.head_clk: 59.9 ps at 12 loads, BUFx12_ASAP7_75t_L split, clone clksplit_6

The first ECO round on the bank left five router markers that were not
there before it, all on the wire of one net that the patch did not touch
(``_04153_``, M3 end-of-line and spacing at 55.87, 51.63 um), and the
stage stopped, as it should. The same five markers had stopped a spare
patch on run 19 (section 6). The router reported three other markers at
the end of its own passes and none on that net. The ECO stage now takes
the nets that new markers name, removes their wires, and routes them again,
up to twice.

5 Power
-------

The power check stopped on run 20 before its table: the tree step's clone
of lane 0's hold clock gate (``clksplit_115``) matched no gate pattern of
the clock groups. A clone now takes the group of the gate that shares its
clock and enable nets. The enable alone is shared by the write and hold
gates of several lanes, and the first version that matched on it stopped
on that, as it should.

Spare flops are clocked by the nearest leaf with D tied, so they draw
clock power at idle like the free registers. They are now a group of
their own at each level. On runs 19 and 20 the check read the following
(milliwatts at idle, typical corner).

==================================  =====  ======  ===========  ===========
Group                               Level  Flops   Release 1.0  Runs 19, 20
==================================  =====  ======  ===========  ===========
Spare flops in the banks            bank      288  none         0.94
Spare flops at the top              top        92  none         0.29
Gate clock pins, trunk              both           2.79         3.36
Total                                      27,848  6.73         8.93
==================================  =====  ======  ===========  ===========

The engine idles at 11.3% of full load (8.9% in release 1.0, limit 15%).
The spares add 1.22 mW and the larger tree 0.57 mW. The specification's
idle tables still give release 1.0's measurement, so the check fails on
them until they are written again from the release build.

6 Metal-only patch with the spares
----------------------------------

``scripts/spare_eco.tcl`` patches one net of a routed bank with two spare
inverters of one cluster, in metal alone. It picks the cluster and the net
of least reach whose driver has more than 200 ps of setup and hold slack,
puts the inverter pair between the driver and its loads, routes the
touched nets by incremental global and detailed routing, and checks that
no cell was moved, added, removed or resized. The used spares are renamed
``eco_<cluster>_<index>``, so that the spare table's checks still hold every
``spare_*`` cell to a tied input and an open output.
``signoff/sue_bank_spare_eco.toml`` signs the patched bank off against the
unpatched one with a ``[frozen]`` section that keeps the base layers and
the logic.

The patch was run on a development bank of the sixth pass: an earlier
build of the release 1.1 flow at its first hold margin (25 ps), with
49,385 instances and a cell area of 2,569.8 um2, not run 19. It took net
``_10329_`` (an AND4 into an AND4, one load) through ``spare_13_1`` and
``spare_13_2``, 5.9 um from the net, and ran 83 minutes on four threads,
most of it in four passes of the detailed router over the whole bank. The
driver's slack went from +671.2 to +633.4 ps (setup) and from +243.1 to
+257.5 ps (hold). Sign-off of the patched bank gave::

   PASS  frozen       2 of 2 items passed, 67 s
           pass base_layers: 0 changes
           pass logic: 0 changes
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=182

The renamed pair counts as two cells removed and two added. A second run
with every check but lock, design, bench, coverage, mutants, gatesim,
rebuilt, levels, goals, faults and record passed 22 checks, DRC, LVS,
equivalence, slack (+63.5 / +22.7 ps) and IR among them. The frozen check
was seen to fail on two bad copies of the patch, one with a used inverter
moved one site and one with the pair replaced by a single inverter::

   fail base_layers: 2 changes: spare_13_1 (INVx2_ASAP7_75t_L gone from 46.224 64.8 R0), eco_13_1 (INVx2_ASAP7_75t_L new at 46.278 64.8 R0)
   fail logic: 1 changes: bist_fail[4] (its logic differs from _28509_.Y on)

The same patch on run 19 stopped on the five markers of section 4, and a
second attempt with more router passes was stopped unfinished. The script
now routes the marked nets again, as the ECO stage does. Run on run 21's
bank from 09:12 on three threads, beside run 22, it chose the same net and
spares (setup +677.5 ps, hold +239.2 ps at the driver); its first routing
round left five new markers on another untouched net (``_13311_``, M3 end
of line at 75.78, 78.94 um), and its second round, on that net, left none
(2 h 50 min in all, on three threads beside run 22's route). All 47,200
cells kept their places, masters and orientations, and the driver's slack
went to +641.2 ps (setup) and +253.1 ps (hold). Sign-off's frozen check
against run 21 passed::

   PASS  frozen       2 of 2 items passed, 54 s
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=160

Only the frozen check was run on this patch; the other 22 checks were run
on the development bank's patch alone.

7 Run 21, the bank
------------------

Run 21 is run 19 taken through the ECO stage of commit ab0ceb9 and the
stages after it, with ``make bank NUM_CORES=12``; the content stamps kept
every earlier stage. The ECO stage read one clock net over its target on
the extracted parasitics, split it, and routed six nets again. Its first
routing round left the five markers of section 4; the second, on net
``_04153_`` alone, left none. The stage took 58 minutes, nearly all of it
in the two calls of the router, each of four passes over the whole bank.

========================================  ================  ================
Figure                                    Run 19            Run 21
========================================  ================  ================
Cell area                                 2,448.1 um2       2,448.5 um2
Setup at SS, final stage                  +69.5 ps          +69.5 ps
Hold at FF and SS, final stage            +9.1, +36.6 ps    +7.3, +30.0 ps
Clock slew at flops, SS / TT              59.9 / 55.6 ps    41.3 / 37.6 ps
Clock slew at buffer inputs, SS / TT      38.4 / 32.4 ps    45.0 / 36.6 ps
Router markers of the router's own check  0 new             0 new
========================================  ================  ================

Hold at FF fell by 1.8 ps, to +7.3 ps, under the ECO stage's backstop of 8
ps but above the 5 ps aimed at. The ECO stage repairs hold before its
routing, when the split nets have no parasitics yet, so the figure after
routing is not held to the backstop. The worst hold path is now a scan
hop inside the combiner, from ``u_combiner.entry_local[42]`` to the SI pin
of ``u_combiner.head_match[6]``, +7.3 ps at FF in every mode.

Sign-off of run 21 ran with ``--record`` (``SIGNOFF_RECORD=1 bash
scripts/signoff.sh bank``, two jobs, 40 minutes) and gave::

   SIGNOFF PASS sue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not judged in a recording run; the bank's rows of
``runs/signoff.csv`` now hold run 21's figures (setup +69.5 ps, hold +7.3
ps, cell area 2,413 um2, wire length 133,004 um, 22.60 mW). The scan shift
check passed (2 chains, 2,100 flops, 36 spare flops off the chains) and
so did the clock slew check, at every kind of pin and corner. The worst
pins at TT are given in the following table.

======  ====  ========  ==================================================
Kind    Pins  TT ps     Worst pin
======  ====  ========  ==================================================
buffer  297   36.6      ``clkbuf_3_5__f_u_combiner.head_clk/A``
gate    48    29.2      ``u_table_ram0.u_gate.u_icg/CLK``
SRAM    6     26.6      ``u_queue_ram.u_macro/rclk``
flop    2136  37.6      ``cfg_clear_on_drain_q$_DFF_P_/CLK``
driver  346   35.1      ``u_queue_ram.u_read_gate.u_icg/GCLK``
======  ====  ========  ==================================================

8 Run 22, the top
-----------------

Run 22 is the top on run 21's views, built by ``make top NUM_CORES=14``
with the flow of commit 05d7b1c; its ECO stage, which had not started when
commit df3c26b was made, runs that commit's version. The following table
compares its stages with run 20 (setup at SS after each stage's repair,
hold at FF).

============================  =======================  =======================
Figure                        Run 20                   Run 22
============================  =======================  =======================
Clock root buffers            none                     3 on ``clk``
Tree, after repair            +37.1 / +14.6 ps         +29.9 / +14.9 ps
Global route                  +53.2 / +9.4 ps          +39.1 / +4.9 ps
Overflow                      0                        0
Global route use, M3 and M4   80.6, 91.2%              77.8, 88.5%
Detailed route                2 h 46 min, 12 thr.      2 h 33 min, 14 thr.
Router markers by pass        14,334 to 0 in 6         14,566 to 0 in 6
Extracted, ahead of the ECO   +45.0 / +5.4 ps          +45.2 / -2.3 ps
============================  =======================  =======================

The route stage's hold repair, to a margin of 15 ps, left +4.9 ps at global
route and the extracted parasitics read -2.3 ps, so the ECO stage repairs
hold in a round of its own with up to eight passes of the router. No clock
net is over the ECO stage's target and no pin breaks a slew or
capacitance limit on the extracted parasitics; the electrical miss of run
20 did not come back. The ECO stage was routing when this record was
written, and the top's final stage, sign-off with ``--record`` and own
checks were still to come.

9 Not done, and weaknesses
--------------------------

* Run 22 was in its ECO stage when this record was written; its sign-off,
  record figures, own checks and spare table are still to come, and so is
  the release build.
* The hold repair ahead of routing does not reach its margin at the top:
  +4.9 ps at global route against 15 ps asked, -2.3 ps once extracted.
  Its cause (the buffer limit of the repair, or setup paths on the same
  endpoints) was not looked into.
* The bank's hold at FF is +7.3 ps after its ECO, under the stage's 8 ps
  backstop, since the round repairs hold before the split nets are routed.
* The specification's idle tables give release 1.0's figures, so the
  power check fails on them until they are measured on the release build
  (section 5).
* The ECO stage on the bank takes about an hour, two router calls of four
  passes over the whole bank for six nets, and the router's own check
  finds markers on nets that the change did not touch (sections 4 and 6).
* The spare patch on run 21's bank was judged by the frozen check only;
  the whole set of checks ran on the development bank's patch (section 6).
* Run 20's sign-off was stopped before its DRC and mutant checks.
* The tree step's cluster size and diameter were kept, not derived from
  the clock-path limit.
* Run 21's bank was built with the ECO stage of commit ab0ceb9; the stage
  of commit df3c26b differs only in its design-rule repair, which finds
  nothing to repair on run 19's routed bank.
