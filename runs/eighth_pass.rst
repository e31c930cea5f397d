.. ============================================================================
.. eighth_pass.rst
.. The flow of release 1.1 built once from an empty build folder, for its record
.. ============================================================================

Eighth pass
===========

1 Runs and commits
------------------

The eighth pass builds the flow of release 1.1 once from an empty build
folder and records its sign-off figures in ``runs/signoff.csv``, so that
the release can be cut from a clean build of the commit that holds them.
Run 23 is the bank and run 24 the top, both of commit e9a0f06 (RTL frozen
at cfaeefd, constraints, lock and bench as at commit a26dc35), with
``NUM_CORES=14`` on a machine of 15 cores. ``build/`` was a link to an
empty folder under ``/var/cache``. The bank was built by ``make bank``
and the top by ``make signoff`` with ``SIGNOFF_RECORD=1``, which found the
bank up to date, started the bank's sign-off phase beside the top's build
and the top's phase after it.

The bank was begun three times before run 23 in the same folder: the
first was stopped in detailed routing to add the route stage's hold
reading of section 2, the second stopped on its own on the parasitics
state of section 2, and the third carried the trial of section 3 and was
stopped in detailed routing. Run 23's bank stages all ran from its
floorplan on, in one ``make bank`` of the committed flow; its synthesized
netlist is the first attempt's, whose stamp held.

2 Hold read again after the route stage's last route
----------------------------------------------------

The route stage repairs timing on the estimates of its first global
route, then legalizes the repair and routes the whole design again. The
second route moves the hold of paths near the repair: on run 22's top the
stage repaired hold at FF to its 15 ps margin and read +4.9 ps after the
second route, and -2.3 ps once extracted, so the ECO stage had to repair
hold with a routing round of its own. The stage now reads hold after each
route, and while the worst hold is under ``route_hold_floor`` (the margin
less 3 ps) it repairs hold again on that route's estimates, legalizes and
routes once more, up to ``route_hold_rounds`` (2) times, before the fill.
The ECO stage's hold margin stays as the backstop.

On run 23's bank the second route read +11.9 ps at FF; one round added
one hold buffer, and the third route read +15.1 ps. The extracted
parasitics then read +11.9 ps, where run 19 read +9.1 ps.

The repair runs before the fill is placed: with fill removed after a
route, ``repair_timing`` stopped on an inconsistent parasitics state
(EST-0104), also after the parasitics were estimated again.

3 A clock split at global route
-------------------------------

The bank's detoured clock leaf (``clknet_3_7__leaf_u_combiner.head_clk``,
section 4 of the seventh pass) is already visible at global route: on
the global-routing parasitics of the stage's last route its far loads
read 57.2 ps at SS, against 25.4 ps on the first route. The first route
takes the net from its driver up to M4, M5 and M6 and across to the ten
loads 14 um east (6.9 fF of wire); the route after the repair runs it
down M3 from y = 71.8 um to 61.0 um, along M4 and back up M3 (11.6 fF).

A trial split every clock net over 90% of the clock-path limit on each
route's estimates, as the ECO stage does on the extracted ones, and
routed again. It did not mend the net: each half, and each half of those,
read 56.4 to 57.2 ps again after the next route, four clones later, while
the splits moved the leaf's clock and hold fell to -20.0 ps at FF. The
trial was dropped.
Why the global router takes this leaf round after the repair was not
found.

A second trial, on run 23's global-routed bank in a session of its own,
split the leaf inside an incremental global route (``global_route
-start_incremental``, the split, legalization, ``-end_incremental``), as
the ECO stage does. Both halves then read 19.4 and 15.2 ps at SS, and hold
at FF fell from +15.1 to +13.5 ps; the fill placed afterwards changed
neither. The same steps written into the route stage, after its last full
route, gave a different result on the same bank: two nets still over and
hold -20.0 ps at FF, on one thread as on two. There the halves read 57.2
and 57.1 ps, the leaf's own figures before the split to 0.1 ps, while the
clone's net carried 1.6 fF of wire behind a BUFx12: the stage's timing
seems to keep the slews from before the incremental route, also after
the parasitics were estimated again from placement and then from the
route, which the session of the trial, with no repair before it, did
not. Marking the timer's delays invalid after the incremental route
(``sta::delays_invalid``) gave, in a direct run of the stage script on
run 23's tree database that also printed the two nets' slews, 19.4 and
15.2 ps on the halves, no clock net over and +13.5 ps of hold at FF, as
the trial did. Commit e42aef5 made this the route stage, with the final
full route after the fill dropped. Run by ``make`` from an empty folder
(an offscreen GUI session, 14 threads, without the printing), the same
stage read the figures from before the split again: two nets over and
-20.0 ps of hold at FF. The timer's state after the incremental route is
not understood, so the change was reverted and the flow is e9a0f06's
again; the ECO stage still makes the split. In the trial, ``repair_timing
-hold`` after the incremental route stopped on the inconsistent
parasitics state (EST-0104).

4 Run 23, the bank
------------------

==============================  ===================================================
Stage                           Run 23
==============================  ===================================================
Floorplan, placement, tree      14 s, 215 s, 132 s; 324 spare cells in 18 clusters,
                                6 clock nets split at the tree
Route stage                     99 s; hold +11.9 ps, one round, +15.1 ps at FF
Detailed route                  30 min 37 s on 14 threads, markers by pass
                                4,649 / 916 / 697 / 37 / 2 / 0
Extracted, ahead of the ECO     setup +68.5 ps, hold +11.9 ps at FF; one clock
                                net at 58.5 ps SS, over 51.3 ps
ECO stage                       62 min: the leaf split (clone ``clksplit_6``),
                                6 nets routed again; new markers 7 on 7 nets
                                after the first routing, 3 on 4 nets after the
                                second, none after the third
Final                           setup +68.0 ps at SS, hold +7.4 ps at FF and
                                +31.0 ps at SS; 47,201 instances, cell area
                                2,448.5 um2, utilization 54.5%
==============================  ===================================================

The spare table written from run 23's final database
(``make spares BLOCK=sue_bank``) is the committed
``doc/spare_cells_sue_bank.rst`` byte for byte.

Hold at FF falls from +11.9 ps to +7.4 ps through the ECO stage, as in
run 21 (+9.1 to +7.3 ps): the stage repairs hold before it routes the
split leaf, so the hold after its routing is not held to its backstop of
8 ps. It stays above the 5 ps aimed at.

The bank's sign-off ran with ``--record`` in its own run (one job, beside
the top's build, 1 h 44 min) and gave::

   SIGNOFF PASS sue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +68.0 ps at SS (``flight_row[7]`` to the queue's read clock gate
enable) and hold +7.4 ps at FF (``u_combiner.entry_local[42]`` to the SI
pin of ``u_combiner.head_match[6]``, the scan hop of run 21), +18.0 ps at
TT and +31.0 ps at SS. The bank's rows of ``runs/signoff.csv`` now hold
run 23's figures: cell area 2,413.08 um2, wire length 132,970 um, 22.60
mW, setup 0.067969 ns and hold 0.007381 ns; run 21's differed by less than
1.6 ps and 0.04% of area and wire. The record check is not judged in a
recording run.

The scan shift check passed (2 chains, 2,100 flops, 36 spare flops off
the chains, 39 s), and so did the clock slew check at every kind of pin,
corner and mode (295 s). The worst pins at TT:

======  ====  ========  ==================================================
Kind    Pins  TT ps     Worst pin
======  ====  ========  ==================================================
buffer  297   38.3      ``clksplit_6/A``
gate    48    29.1      ``u_table_ram0.u_gate.u_icg/CLK``
SRAM    6     26.6      ``u_queue_ram.u_macro/rclk``
flop    2136  36.9      ``cfg_clear_on_drain_q$_DFF_P_/CLK`` (40.7 ps at SS)
driver  346   35.1      ``u_queue_ram.u_read_gate.u_icg/GCLK``
======  ====  ========  ==================================================

5 Run 24, the top
-----------------

Run 24 is the top on run 23's views. The following table compares its
stages with run 22 (setup at SS after each stage's repair, hold at FF).

============================  =======================  =======================
Figure                        Run 22                   Run 24
============================  =======================  =======================
Placement                     -                        301 s; 920 spare cells in
                                                       46 clusters, setup +9.0 ps
Tree, after repair            +29.9 / +14.9 ps         +30.5 / +14.8 ps
Clock nets split at the tree  -                        123, 4 bank-pin nets left
                                                       over the target (43.4 to
                                                       56.6 ps estimated)
Route stage, hold at FF       +4.9 ps after the        +7.6 ps after the second
                              second route             route; 115 hold buffers,
                                                       +12.2 ps after the third
Route stage, setup; overflow  +39.1 ps; 0              +35.1 ps; 0
Route stage time              -                        13 min 36 s
============================  =======================  =======================

Detailed routing began at 15:21 on 14 threads, beside the bank's
sign-off, and ended clean after 1 h 57 min in five passes (14,491 /
1,674 / 849 / 28 / 0 violations; run 22 took 2 h 33 min on the earlier
machine, in six). The extracted parasitics read +40.4 ps of setup
and +5.0 ps of hold at FF, no clock net over the ECO stage's target and
no design-rule violation. The hold was under the ECO stage's margin of 5
ps by less than 0.05 ps, so the stage began its hold round; it was
stopped in its router check to free the machine for the trial below, so
run 24 has no ECO stage, GDS, sign-off or own checks, and the top's rows
of ``runs/signoff.csv`` are still the fourth pass's.

============================  =======================  =======================
Figure                        Run 22                   Run 24
============================  =======================  =======================
Hold at FF, last global       +4.9 ps                  +12.2 ps
route
Hold at FF, extracted         -2.3 ps                  +5.0 ps
Setup at SS, extracted        +45.2 ps                 +40.4 ps
Detailed route                2 h 33 min, 14 thr.,     1 h 57 min, 14 thr.,
                              6 passes                 5 passes
============================  =======================  =======================

.. figure:: pictures/sue_engine_run24_spine_congestion.png

   Run 24's spine at global route, routing use by tile (route stage of
   commit e9a0f06). Run 20's is ``pictures/sue_engine_run20_spine_congestion.png``.

The worst hold at FF fell 7.2 ps from the last global route to the
extracted parasitics in both runs, where the bank's fell 3.2 ps. A trial
of the route stage on run 24's tree database, in a folder of its own, set
the top's floor at 14 ps (the ECO margin of 5 ps, the 7.2 ps drop and 1.8
ps to spare) with up to three rounds. The worst hold at FF after each
route read +7.6, +12.2, +9.6 and +9.9 ps, with 115, 45 and 57 hold
buffers between them: each full route after a repair moves the worst
endpoint by several ps either way, so repairing again to the same 15 ps
margin does not lift the figure after the next route. The setting was not
kept. What would lift it, a larger repair margin at the top or a repair
inside an incremental route, was not tried; the incremental route is the
one that stopped the resizer in section 3.

6 Not done, and weaknesses
--------------------------

* Run 24, the top, routed clean but read +5.0 ps of hold at FF once
  extracted, just under the ECO stage's margin, and its ECO round was
  stopped (section 5). The route stage's hold rounds do not lift the
  top's worst hold after its last route by more than the variation
  between routes, so the top reaches the ECO stage's hold round, whose
  time on the top is not known. The top's record figures,
  sign-off, own checks, spare table and the specification's idle tables
  measured on it are still to come.
* A clean build of this flow takes more than six hours on this machine:
  the bank took 1 h 43 min from floorplan to views (ECO stage 62 min,
  three calls of the router over the whole bank for six nets), and the
  top's route stage 14 min and its first two router passes 88 min, with
  the top's sign-off (about an hour) still to come after it. The bank's
  ECO round is the first to remove: a split of the leaf inside an
  incremental global route in the route stage would take it away, once
  the stage reads the timing after it reliably (section 3).
* The bank's hold at FF is +7.4 ps after its ECO stage, under the stage's
  8 ps backstop: the stage repairs hold before it routes the split leaf
  (section 4).
* The global router takes one clock leaf of the bank round after the
  repair (section 3); its cause is not known.
* The router's own check finds markers on nets that the ECO stage did not
  touch after each of its routing calls (7, then 3, then none on run 23);
  their cause is not known.
* The tree step's cluster size and diameter were kept, not derived from
  the clock-path limit.
