.. ============================================================================
.. tenth_pass.rst
.. The top of commit 635229e routed, an ECO round that changed nothing, and
.. the record of the flow that the release build is to use
.. ============================================================================

Tenth pass
==========

1 Runs and commits
------------------

Run 27, the top of commit 635229e on run 26's bank views, had been begun
in the ninth pass (``runs/ninth_pass.rst``, section 6) and stopped in its
detailed routing. It was taken up again in the same build folder with
``make top NUM_CORES=14``: the content stamps of every stage up to global
routing were unchanged, so make began again at detailed routing, from the
saved ``5_1_groute.odb``.

Its ECO stage then began a routing round over the whole top that could
change nothing (section 2). That round was stopped, and commit f24bb34
changes the ECO stage so that such a net starts no round. The own
physical check then failed on run 27's top, on four SLVT buffers on clock
nets (section 3), and commit 0d4e484 adds a top ECO step that gives them
back their LVT flavour. The pass ran:

===  =====  =====================================  ===============================================
Run  Level  What                                   Build folder and result
===  =====  =====================================  ===============================================
27   top    commit 635229e to the ECO stage        detailed routing to 0 markers; ECO round
                                                   stopped (section 2)
28   top    run 27's routed database through the   a scratch folder, then a folder put together
            ECO stage and steps of 0d4e484 to GDS  from it and run 26's bank; sign-off with
                                                   ``--record`` (sections 4 and 5)
29   both   commit f24bb34 in run 27's folder      the bank's ECO stage onward, then the top's
                                                   floorplan and placement; stopped in the tree
                                                   step (section 6)
===  =====  =====================================  ===============================================

Run 28 is, like run 25, not a clean build: its stages up to detailed
routing are run 27's, made by the flow of commit 635229e, whose files for
those stages are the same in commit 0d4e484; only the ECO stage and what
follows it ran with the new scripts. Run 29 began the same flow stage by
stage in run 27's folder, to show that the stages before the ECO stage
repeat; it was stopped when the second fix was found.

2 Run 27: detailed routing and an ECO round that changed nothing
----------------------------------------------------------------

Detailed routing took 2 h 31 min 40 s on 14 threads (23:35 to 02:07 UTC),
with 15,710, 1,664, 701, 8, 3, 3 and 0 markers after its passes (run 24:
14,491, 1,674, 849, 28 and 0 in 1 h 57 min). For its first 2 h 24 min a
spare-cell patch of run 26's bank ran beside it on two threads (section
6); the router's second pass took 62 minutes against run 24's 48.

On the extracted parasitics the ECO stage read setup +51.5 ps at SS and
hold +7.0 ps at FF, both over its margins, no slew or capacitance
violation, and one clock net over its target (90% of the constraints'
57 ps clock-path limit at SS, 51.3 ps): ``clksplit_net_56``, a clone of
the tree step's split that drives one bank's clock pin, at 56.4 ps
behind a BUFx24. The tree step had moved that buffer halfway to the pin
and taken it from BUFx8 to BUFx24 (estimate 119.5 to 65.7 ps at SS).
A net of one load cannot be split, and a BUFx24 is the top of the
stage's driver ladder, so the repair left the net as it was; but the
stage had already decided on a routing round, since any net over the
target began one. The round placed the fillers again and ran the
detailed router over the whole top, which read 686 markers on the
read-back database before it began (the router's own run had ended at
0), and after 42 minutes its first pass stood at 80% with 940 markers.
It was stopped there: no cell had changed, so the round could only
reroute the wires that the router's read-back check marks.

Commit f24bb34 decides, before the round, what the repair would do with
each net over the target (split, a larger driver, or nothing). A net that
can get neither is listed and left, and the round begins only for nets
that can be repaired, for timing or for design rules. The clock slew
check still reads every such net against the limit itself. Run on run
27's routed database in a scratch folder, the stage took 143 s::

   METRIC setup_wns_ps_extracted   51.5
   METRIC hold_wns_ps_extracted    7.0
   METRIC clock_nets_over_target_extracted 1
   ECO clock clksplit_net_56: 56.4 ps at 1 loads, driven by BUFx24_ASAP7_75t_L, left
   METRIC clock_nets_repairable_extracted 0
   METRIC design_rule_violations_extracted 0
   METRIC eco_hold_swaps           0
   METRIC eco_cells                0

The top's design-rule step found nothing to repair, and the final stage
read setup +51.5 ps at SS and hold +7.0 ps at FF (+27.6 ps at SS) with
153,605 instances and 7,627.0 um2 of cell area.

3 Clock cells off LVT
---------------------

The project's physical check (``scripts/physical_metrics.tcl``) holds
flops, clock gates and every driver of a clock net to LVT, as the plan's
threshold voltage row asks. On run 27's top, taken to GDS through the
ECO stage of f24bb34, it failed::

   FAIL lvt_clock_cells top: 4 flops, gates or clock drivers off LVT on 1843 clock nets
        ({wire14129 (BUFx16f_ASAP7_75t_SL)} {clksplit_35 (BUFx16f_ASAP7_75t_SL)}
         {clksplit_84 (BUFx16f_ASAP7_75t_SL)} {clksplit_109 (BUFx16f_ASAP7_75t_SL)})

The four stand on clock nets that end at bank clock pins: ``wire14129``
is a long-wire buffer of the design repair, inserted on
``clksplit_net_98``, and the other three are clones of the tree step's
split, each driving one net. All four were SLVT already in run 27's tree
database (``4_cts.odb``); run 24's tree database has no clock driver off
LVT. Which repair call of the tree step made them was not established:
run 27's tree step log was overwritten by run 29 before it was read. The
sign-off command does not judge threshold voltages, and its run on this
top (stopped before its end for the fix) had passed every check it had
reached.

Commit 0d4e484 adds a top ECO step, ``flow/sue_engine/eco/clock_vt.tcl``.
It gives every flop, latch, clock gate and clock-net driver that is not
LVT the LVT flavour of the same cell. ASAP7's three flavours share one
layout apart from the threshold implant, so the swap moves no cell and
no wire; the design-rule step after it extracts the result and repairs
slew and capacitance, and the final stage reports its timing. On run
27's routed top the step swapped the four buffers, and the final stage's
setup at SS went from +51.5 ps to +47.0 ps (hold at FF +7.0 ps both ways).
The step runs as a level ECO step, so a change to it reruns only the
top's ECO stage and what follows. The tree step still makes the cells,
and the cause is to be found there.

4 Run 28: the top to GDS
------------------------

Run 28 took run 27's routed database (``5_route.odb`` and its SPEF, kept
before run 29 began) through the ECO stage of f24bb34 and the top's ECO
steps of 0d4e484 (``clock_vt``, then ``design_rules``), the final stage,
the pictures and the GDS, in a scratch folder with ``NUM_CORES=14``. The
stages ran one by one by hand, in make's order, since the folder holds no
stamps. The ECO stage had nothing to repair (section 2), the clock step
swapped the four buffers (section 3), and the design-rule step found no
slew or capacitance violation and changed nothing; the three took about
six minutes with the final stage and the GDS.

Its sign-off and own checks ran from a second checkout of commit 0d4e484
whose ``build/`` links to a folder that holds run 26's bank (its build
folder after run 29 had rerun the bank's ECO stage and what follows it;
section 6), run 26's bank sign-off and the verdicts of its bank phase,
and run 28's top: ``SIGNOFF_RECORD=1 bash scripts/signoff.sh top``.

5 Run 28: sign-off and own checks
---------------------------------

Sign-off (``signoff run --record``, twelve jobs, 04:09 to 04:56 UTC):
SIGNOFF PASS with 29 checks (frozen, antenna, rebuilt, faults and record
not applicable; record writes the figures and compares nothing). Its
figures against run 25's, both now and before in ``runs/signoff.csv``:

========================  ================  ================
Figure                    Run 25            Run 28
========================  ================  ================
Setup slack, SS           +53.7 ps          +59.0 ps
Hold slack, FF            +7.5 ps           +7.0 ps
Cell area                 7,473.47 um2      7,562.31 um2
Wire length               563,652 um        723,529 um
Power (sign-off's)        194.81 mW         195.73 mW
Timed endpoints           67,093            67,096
========================  ================  ================

The worst hold at FF (+7.0 ps) is an ingress write register into a
crossbar slot (``u_ingress.g_lane[2].write_value[19]`` to
``u_crossbar.g_bank[4].g_slot[2].entry_value[19]``), as the flow reads it.

Own checks on the same build: scan shift through all 17 chains (27,461
flops, 128 spare flops off the chains) passes, and so do the four-state
check, the netlist BIST and the physical check (every limit met, the four
clock buffers now LVT). Flat timing with the eight banks passes in every
mode and corner: setup +56.8 ps at SS, hold +7.0 ps at FF; the worst hold
inside a bank is +11.6 ps (``u_bank3/u_table.mask_a1[3]`` to
``mask_a2[3]``), inside the top +7.0 ps and across a bank's edge +8.4 ps.

The power check failed, on the specification's tables alone, which held
run 23 and 25's figures: the top's own cells read 25.6% idle against the
table's 27.2% (19.20 mW at full load against 17.51), the counters and BIST
results 0.68 mW against 0.61, and the trunk counts 578 clock gates against
577. Every limit it judges passed: idle 6.84% of full load for the bank
and 11.29% for the engine (limit 15%); static IR at both levels 1.52% VDD
and 1.39% VSS at peak (1.90% at 1.25 times peak, limit 2.4% and 3.0%),
1.06% and 0.99% under the concurrent BIST run; the top alone 1.14% VDD
(limit 1.9%), the bank 0.38% VDD (limit 0.5%). Commit ce8a44f writes the
measured tables into ``doc/plan.rst``; the check, run again on run 28 with
them in the second checkout (``python3 scripts/power/power_checks.py idle
ir``, as the top phase runs it), passes in 1,958 s.

The clock slew check passes at every pin, corner and mode. Worst pins at
SS against the constraints' 57 ps, and at TT against sign-off's 60 ps:

==============  ======  ==============================================  =======
Kind of pin     Pins    Worst at SS                                     At TT
==============  ======  ==============================================  =======
Tree buffer     1,649   54.5 ps, ``clkroot_clk_014130/A``               45.0 ps
Clock gate      194     48.5 ps, a crossbar entry gate                  40.3 ps
Bank clock pin  8       56.4 ps, ``u_bank3/clk``                        54.6 ps
Flop            10,760  43.3 ps, ``u_crossbar.g_bank[4].credit[6]``     38.9 ps
==============  ======  ==============================================  =======

The clock port's net, which failed on run 25 at 58.0 ps, now reads 54.5
ps at SS at the input of its first root buffer, a BUFx12 (commit
635229e). The closest pin to its limit is the bank clock pin that the ECO
stage left (section 2), 0.6 ps under it at SS.

The routed wire is 28% longer than run 25's, and so was the placement's
half-perimeter wire (639,077 um against 493,146 um in run 24), with 43,047
placed instances against 42,540. Run 27 differs from run 24 only in the
bank's views (run 26's, with the same pins and obstruction layers) and the
first root buffer, so the placer's timing weights on the new bank arcs are
the likely cause; it was not looked into further. The routed picture of
run 28 shows the spine's logic spread to both of its ends, where run 25's
picture (``pictures/sue_engine_run25_routed.png``) left some 60 um at
each end free of it.

.. figure:: pictures/sue_engine_run28_routed.png
   :width: 100%

   Run 28, the top after detailed routing and its ECO steps: eight banks
   around the spine, 0 router markers.

Setup, hold and routing did not suffer from the longer wire, but the
detailed route took 2 h 32 min against 1 h 57 min (partly beside another
run, section 2).

6 Run 29: the stages before the ECO stage repeat
------------------------------------------------

Commit f24bb34 changes the ECO stage script, which both levels' ECO
stamps hash, so ``make top NUM_CORES=14`` in run 27's folder ran the
bank's extraction, ECO stage, final stage, pictures, GDS and views again,
and then the top from its floorplan on. The bank's final netlist,
database, DEF and views came out as the same files as run 26's (its SPEF
differs only in the date of its header), and the top's synthesized
netlist, floorplan, placement and scan chains are the same files as run
27's. The run was stopped in the tree step when the clock cells of
section 3 were found, so that a build of the next commit would not be
mixed with it; the stages after placement were not compared.

7 Cluster settings against the clock-path limit
-----------------------------------------------

The tree step's cluster size and diameter were kept from release 1.0 and
not derived from the clock-path limit. ``scripts/leaf_slew_fit.py`` now
shows how far they lie from it. It reads the clock slew check's net
reports at SS, fits the worst load slew of every leaf net driven by the
leaf buffer (BUFx12) to its sink count and pin half-perimeter, and bounds
the cluster settings by the limit less the fit's worst positive residual.
On run 26's bank (213 leaves) and run 28's top (1,000 leaves), in the
func mode::

   Fit at the slow corner: slew = 7.53 + 0.730 * loads + 0.312 * half_perimeter_um ps
   Largest residual: +13.0 ps (clknet_2_1_0_u_crossbar.g_bank[7].g_slot[7].g_entry[1].entry_clk); worst leaf 43.3 ps
   Limit 57.0 ps less the residual: 44.0 ps

   diameter_um  largest cluster size within the limit
            10  41
            20  32
            30  24
            40  15
            50  7

   sue_bank: cluster size 16, diameter 30 um -> 37.9 ps predicted, +13.0 ps residual = 50.9 ps against 57.0 ps: within; worst routed leaf 34.3 ps
   sue_engine: cluster size 12, diameter 20 um -> 28.8 ps predicted, +13.0 ps residual = 41.7 ps against 57.0 ps: within; worst routed leaf 43.3 ps

A full cluster is taken as a square one diameter wide (a half-perimeter of
twice the diameter). Both levels' settings lie inside the bound, the
bank's by 6 ps, the top's by 15 ps; the leaves are not what binds the
clock-path limit, which the upper nets and the bank clock pins reach
first (section 5). With a 40 ps limit the script fails on both levels, as
it should. The settings themselves are still set by hand in each level's
``setup.tcl``; the fit checks them and does not choose them.

8 A spare patch of run 26's bank, stopped
-----------------------------------------

``scripts/spare_eco.tcl`` was run on run 26's bank on two threads beside
run 27's detailed routing, to show the metal-only patch on the bank that
the release is to carry (it was shown on run 21's bank, seventh pass). It
chose the same net and spares as on runs 19 and 21 (``_10329_`` through
``spare_13_1`` and ``spare_13_2``, setup +668.6 ps and hold +244.8 ps at
the driver). Its first routing round stood at 237 markers after each of
its first three passes (26 minutes each) and held 21.8 GB beside the
top's router, which left the machine 6 GB; it was stopped. The 237 are of
the order of the 242 markers that the router's check reads on the bank's
read-back database, so the round was working through those and not the
patch. The patch therefore stands on run 21's bank alone.

9 The release build
-------------------

``scripts/release.sh`` runs the release build of a clean clone: ``make
signoff NUM_CORES=14`` with its log dated at both ends, the bank's
``signoff run --release`` once the bank phase has ended, and the top's
``--release`` run and ``make handoff`` once the top phase has begun, each
into a folder of its own. From runs 26 and 27, a whole build of commit
0d4e484 should take about 51 minutes for the bank, 2 h 15 min to 2 h 35
min for the top's detailed routing, and about an hour for the rest of the
top and its sign-off: some 4 h 45 min, not yet measured from end to end.

The landing test, ``bash .ci/run``, was run on commit e012ccf in a fresh
clone with an empty home folder: 12 passed, 0 failed. The commits after it
change records and the specification's power tables only.

10 Not done, and weaknesses
---------------------------

* Run 28 is not a clean build: its stages up to detailed routing are run
  27's, of commit 635229e, and the stages after them were run by hand in
  a scratch folder and signed off from a folder put together with run 26's
  bank. The release build, a clean build of the commit that records run
  28, is still to come; it is expected to repeat runs 26 and 28 file for
  file, as release 1.0 repeated the fifth pass.
* The tree step makes SLVT clock buffers on the nets to the bank clock
  pins, and an ECO step mends them after routing; the cause in the tree
  step is not known (section 3).
* The top's placement and routed wire grew by some 30% with run 26's bank
  views; the cause was not looked into (section 5).
* The bank clock pin net ``clksplit_net_56`` reads 56.4 ps at SS against
  the 57 ps clock-path limit, behind a BUFx24, the top of the driver
  ladder, and 62.7 um of wire; the ECO stage can do nothing more for it.
* The cluster size and diameter are checked against the clock-path limit
  (section 7), not derived from it by the flow.
* The router's check finds markers on a read-back routed database that its
  own run did not report (686 on run 27's top, 242 on the bank); a routing
  round works through them all, which is what made the stopped ECO round
  and the stopped spare patch slow. Their cause is not known.
* The metal-only spare patch has not been run on run 26's bank (section 8).
* The top's leaves are still routed as signal nets, mostly on M2 and M3,
  and the tree step estimates them as M5.
