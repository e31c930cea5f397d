.. ============================================================================
.. sixth_pass.rst
.. Spare cells, clock slew at every pin, hold margins and the bank's spread
.. ============================================================================

Sixth pass
==========

1 Runs and commits
------------------

The sixth pass builds the flow of release 1.1 (commit 8db0b07 and the
checks after it) on the RTL frozen at commit cfaeefd. Run 19 is its bank,
built by ``make bank NUM_CORES=8`` in a build folder that kept the
synthesized netlists of release 1.0, which the flow's content stamps let
stand. Run 20 is its top. Several trials came first, each a stage script
run by hand in a folder of its own with a copy of the flow, and none of
them is a build of the project: bank placements at four densities (section
6) and top clock trees on the placement of a trial top against the banks
of release 1.0 (section 4).

The flow adds to release 1.0:

* spare cells at both levels (section 2);
* a clock-path transition limit in the constraints and a tree step that
  builds to it at the slow corner (section 4);
* split clock cells named apart from their nets, and a stop on any
  annotation warning wherever parasitics are read (section 3);
* hold margins set from a census of release 1.0 (section 5);
* a bank placement that uses the lower third of the core (section 6).

2 Spare cells
-------------

The placement stage puts spare cells in after global placement, before the
chains are stitched (``flow/lib/spares.tcl``). They stand in clusters on a
grid over the span that every row of the level covers, which is the area
between the table macros in a bank and the spine at the top, with the
points on a macro or its keep-out left out. The clusters and their cells
are given in the integration notes, section 6.3.

=================  ==================  ========  =====  ======  =========
Level              Grid                Clusters  Cells  Flops   Of cells
=================  ==================  ========  =====  ======  =========
bank               4 x 5, 17.9 x 18.5  18        324    36      1.9%
top                23 x 2, 20.2 x 27   46        920    92      2.0%
=================  ==================  ========  =====  ======  =========

Two faults of the first version were found by the spare table's checks
(``scripts/spare_table.tcl``) on the first placed bank and mended before
run 19. The flops' clock pins were left open, because the insertion took
only pins of signal type and ASAP7 types CLK as a clock. The gates had no
supply, because ``global_connect`` passes over dont_touch cells (ODB-0383,
828 warnings at the top); the supplies now go on before dont_touch is set.

Legalization moved no spare more than 4.8 um from its grid point. Each
cluster's tie cell holds 35 inputs in a bank and 38 at the top; its load
was estimated at about 20 fF against the cell's 46 fF limit at SS, not
measured. The chain counts of the floorplan check and the scan shift check
take spare flops apart (36 in a bank, 92 at the top, on no chain), and
each was seen to fail on a copy of the placed bank with a spare flop
stitched into chain 1 and on one with a functional flop left out::

   FAIL spare_flops: 1 of 36 spare flops on chains {spare_0_15 (chain 1)}
   FAIL chain_flops: 2099 of 2100 functional scan flops on chains
   SCAN FAIL: sue_bank chain0: spare_5_15 is a spare flop, which belongs on no chain
   SCAN FAIL: sue_bank: the chains hold 2099 flops and the netlist 2100 functional scan flops

CI runs the floorplan check on both bad copies.

3 Clock cell names and parasitics
---------------------------------

The top's tree step of release 1.0 named each cloned clock buffer and its
output net alike (``clksplit_N``). The extracted parasitics then named
both, and the ECO stage read 1,001 STA-1652 warnings from the route
stage's SPEF and went on with wrong slack on the 12 split nets; an ECO step
renamed the nets before the final stage. The tree step now names the nets
``clksplit_net_N``, and the renaming step is gone.

Every stage that reads parasitics (ECO, final, the bank's views, the
hand-off views and constraints) reads them through ``read_parasitics``
(``flow/lib/common.tcl``). It stops on any warning printed while the SPEF
is read, and on a driver whose net has loads but no parasitics. Drivers
without a net, such as the spares' open outputs, are counted only. It was
seen to fail on two copies of the bank's SPEF of release 1.0, one with a
net's name changed in the name map and one with a net's section cut::

   Error: 9 warnings reading bad.spef, the first: [WARNING STA-1650] bad.spef line 68275, net _00499_renamed not found.
   unannotated loaded net _00499_, driver u_combiner.entry_sum\[727\]$_DFFE_PP_/QN
   Error: 1 loaded nets have no parasitics in cut.spef

4 Clock slew at every clock pin
-------------------------------

Sign-off reads clock slew at the registers' clock pins only. The new own
check (``scripts/clock_slew.tcl``) reads every pin of the clock network at
SS, TT and FF in each mode and fails on a pin over 60 ps at TT or over the
constraints' clock-path limit. On release 1.0 (runs 17 and 18) it fails at
both levels, as the following table shows (worst pin of each kind, ps).

=====  ======  ======  =====  =====  =====  =============================================
Level  Kind    Pins    SS     TT     FF     Worst pin, result at TT
=====  ======  ======  =====  =====  =====  =============================================
bank   buffer  274     39.6   31.0   27.6   pass
bank   gate    48      39.7   29.9   25.4   pass
bank   SRAM    6       119.4  78.0   56.0   ``u_table_ram0.u_macro/clk``, 6 pins over
bank   flop    2,100   45.4   40.4   38.6   pass
bank   driver  323     159.0  103.8  74.3   ``u_table_ram0.u_gate.u_icg/GCLK``, 6 over
top    buffer  1,489   119.2  113.3  113.0  ``clksplit_0/A``, 67 pins over
top    gate    192     72.1   59.8   54.6   pass, 0.2 ps under
top    bank    8       56.6   48.6   45.4   pass
top    flop    10,668  54.3   45.4   41.7   pass
top    driver  1,683   57.2   39.0   28.6   pass
=====  ======  ======  =====  =====  =====  =============================================

Each SRAM clock pin of the bank is driven alone by an ICGx2 gate, whose
output reads 104 ps at TT. At the top the slew builds up on the tree's
upper nets: ``clkbuf_3_3_0_clk_regs`` (BUFx12, 15 leaf buffers over 91 um)
leaves at 27 ps and reaches 113 ps at its far load, almost the same at
every corner, so it is nearly all in the wire. One of its leaf buffers,
with 94.5 ps at its input at TT, clocks the capture register of the top's
worst hold hop (section 5). The check was seen to fail on the bank with one clock net's
capacitance scaled by four in a copy of the SPEF (112.1 ps at a flop), and
with that net cut from the SPEF.

The constraints now state the limit at the slow corner
(``set_max_transition -clock_path``, ``constraints/common/margins.sdc``).
On release 1.0 the clock pins read 1.05 to 1.53 times their TT slew at
SS, the lowest on the top's long tree nets, whose slew is in the wire. At
1.05, 57 ps at SS keeps every pin under 54.1 ps at TT. A first value of
60 ps, taken from the bank's ratios alone, would have allowed 57 ps at TT.

The tree builder does not read the SDC and the resizer skips clock nets,
so the tree step (``flow/lib/clock.tcl``) reads the limit and mends, root
first and level by level, every clock net whose slow-corner estimate on
placement parasitics exceeds 70% of it (39.9 ps). The fraction comes from
release 1.0's own tree: against the estimate at its tree stage, the routed
SS slew read up to 1.48 times it at a buffer's input, 1.20 at a flop, 1.18
at a clock gate and 0.99 at a bank pin. A net of two or more loads is
split by cloning its driver (a buffer or a clock gate) on the same inputs
and halving its loads; a leaf driver and its clone move to the middle of
their halves, and the drivers of a net of tree buffers stay where they
are. A buffer with one far load moves halfway towards it, and any other
net of one load gets the next larger driver. The cluster size and
diameter of the tree builder were kept, since the split takes whatever
they leave over the target.

The top needed four trials on one placement to get there, each judged
after the tree stage's repair:

* Splits only at leaves, as in release 1.0, missed the upper nets.
* Splits at every level, each clone moved to its half, stretched the net
  above it; the clones cascaded up the tree onto the clock port's net,
  which then held 11 loads across the spine at 1.9 ns of slew.
* Two new buffers below each upper net instead of a clone kept the port
  clean but added up to several buffer delays to some branches: hold read
  -624 ps after the tree.
* Clones of upper-net drivers left in place, leaf clones moved, no clone
  on a port's net: 107 splits, 19 buffers moved, 13 upsized, 4 nets left
  over the target (44 to 58 ps at bank clock pins, one load each over
  about 50 um), setup +31.0 ps and hold +14.9 ps at FF after repair,
  against +30.6 and +14.8 ps on release 1.0's tree stage.

The bank's tree needed 6 splits and 26 upsized cells: the SRAM clock gates
went from ICGx2 to ICGx6p67DC.

5 Hold
------

A census of release 1.0's hold (``scripts/hold_census.tcl``, timing only,
sign-off's parasitics) counted the endpoints under 5 ps at each corner and
mode. The bank had none at any corner (worst +7.7 ps at FF, from
``table_write_data[63]`` to the write data of ``u_table_ram0``). The top
had 8 at FF in func and mbist, and none at TT or SS. Its worst is the scan
shift hop from ``u_crossbar.g_bank[0].read_pointer[0]`` to
``read_pointer[5]``, +0.2 ps at FF, whose clocks arrive at 260.7 and 334.3
ps. The capture leaf buffer (``clkbuf_leaf_35_clk_regs``) is the one at
the far end of the 15-load net of section 4, and takes 61.5 ps against
its neighbour's 21.8 ps, so the cause is the clock tree rather than the
chain order: both registers hang on one upper net.

Flat timing, which now names the worst hold inside each level, read it
the same way on release 1.0 at FF: +7.6 ps inside the banks
(``u_bank7``), +0.2 ps inside the top, +8.7 ps across.

So the margins were set as follows. The bank repairs hold to 15 ps ahead
of routing, as in release 1.0, which left no endpoint under 5 ps, and its
ECO stage repairs any endpoint that the extracted parasitics put under 8
ps, so that the flat figure keeps 5 ps. The top repairs to 15 ps ahead of
routing, and its ECO stage repairs any endpoint under 5 ps with up to 8
passes of the detailed router (the top's own route ended after its
seventh). The 74 ps between the two crossbar leaves is addressed at its
cause by the split of the upper clock nets (section 4).

The census also showed that OpenSTA drops the stock clock gates'
CLK-to-GCLK arc when ``scan_en`` is held at 1, so that in shift mode the
registers behind a gate lost their active edge: flat timing timed 3,177
of the top's 22,352 hold endpoints in shift and passed. Sign-off reads
its own corrected copy of the views, so its figures were complete. Flat
timing and the census now read run-time copies of the kit's SEQ views
without that one condition (``scripts/clock_gate_views.tcl``) and fail on
any register clock pin without an active edge. On release 1.0 shift then
equals func (hold +25.4 ps at SS, +0.2 ps at FF); with the stock views
the same run fails on 25,816 pins. The shift figures of flat timing in the
release 1.0 record (+33.8 ps at SS) were partial.

6 Bank placement
----------------

At the density of release 1.0 (0.62) the bank's cells gathered at its pin
edge and left the lower third of the core empty. Four densities were
placed and globally routed in trials, with the spares and the release 1.1
hold margin of the time (25 ps, since lowered), as the following table
shows (setup at SS after each stage's repair).

==========  ========  ========  ============  =================================
Density     Placed    Tree      Global route  Cells in the lower third
==========  ========  ========  ============  =================================
0.62 (1.0)  +154.8    +129.7    +92.8         none
0.55        +146.7    +115.5    +60.7         table and adder logic, east half
0.50        +78.7     +18.3     +14.9         most of it, not by the west macro
0.45        +58.5     +42.1     -7.5          not pictured
0.40        +50.4     +30.7     -10.2         all
==========  ========  ========  ============  =================================

Spread over the whole core, the combiner's row compare (``flight_row`` to
``u_combiner.entry_local``, through the 24 entries' comparators) lost 100
ps: the combiner grew with the area. At 0.55 the table and adder logic
fills the lower third beside the east table macros and the combiner stays
compact by the pin edge, so 0.55 was taken; the area beside the west
lower macro (``u_table_ram0``) stays empty.

The read-data path of each table macro, the known risk of the
specification, is not the bank's critical path in this design. The read
data passes the macro select and the half select into the operand
register ``u_table.old_value_a1`` within the same cycle, and the in-flight
row compare and the adder act in the next stages. Release 1.0 read the
following slacks from each macro's read data (SS and TT, func).

================  ============================  ================  ===========================
Macro             Worst endpoint                Slack SS / TT     Farthest cell from the pin
================  ============================  ================  ===========================
``u_table_ram0``  ``u_table.old_value_a1[16]``  +523.7 / +646.2   AO221, 123 um
``u_table_ram1``  ``u_table.old_value_a1[8]``   +541.8 / +664.1   AO221, 72 um
``u_table_ram2``  ``bist_fail[2]``              +588.7 / +686.4   OA211, 107 um
``u_table_ram3``  ``bist_fail[3]``              +595.9 / +697.1   OA211, 58 um
``u_queue_ram``   ``u_combiner.head_match[6]``  +372.2 / +542.7   AND5, 37 um
================  ============================  ================  ===========================

7 Top mutant 27
---------------

Mutant 27 sets bank 4's queue BIST fail bit where ``clear`` should clear
it. An induction proof on a cut of the top now shows that no output of
``sue_engine`` differs with it (``tests/formal/run_mutant27.sh``, PASS in
7 s; the mutant record, section 3, gives the cut, the invariant and what
the proof leaves out). CI runs it. Sign-off still counts the mutant as a
survivor, since its own proof of it was stopped undecided at its time
limit.

8 Run 19, the bank
------------------

Run 19 built the bank from its synthesized netlist to GDS and its views
in 1 h 19 min on eight threads (``make bank NUM_CORES=8``). The following
table compares it with release 1.0's bank (run 17, 14 threads).

========================================  ================  ================
Figure                                    Run 17            Run 19
========================================  ================  ================
Instances, fill and taps included         45,938            47,196
Cell area                                 2,409.4 um2       2,448.1 um2
Utilization (cells and macros over core)  54.1%             54.5%
Spare cells                               none              324 in 18 clusters
Setup at SS, final stage                  +90.7 ps          +69.5 ps
Hold at FF and SS, final stage            +7.7, +38.2 ps    +9.1, +36.6 ps
Clock nets split, cells upsized           none              6, 26
Detailed route, markers by pass           6,453 to 0 in 7   6,061 to 0 in 6
Detailed route time                       34 min, 14 thr.   67 min, 8 thr.
========================================  ================  ================

The ECO stage read +69.5 ps of setup and +9.1 ps of hold on the extracted
parasitics, above its margins, and changed nothing. The hold census of run
19 counts no endpoint under 5 ps at any corner, in any mode (worst +9.1 ps
at FF), and shift now equals func. Every spare passes the spare table's
checks (``doc/spare_cells_sue_bank.rst``, generated by ``make spares``).

Setup is 21 ps lower than in release 1.0. At global route the worst path
runs from ``u_table.update_r`` to the enable of the queue's read clock
gate, whose clock now arrives earlier through its larger gate; the
density trial at 0.55 read +60.7 ps there and run 19 +52.0 ps.

The read-data paths of the table macros on run 19 (SS and TT, func) are
given in the following table. They stayed where they were: the macro
select that merges the four macros' read data is one circuit for all four
and still stands by the east macros, 122 to 129 um from the west lower
macro's pins.

================  =============================  ================  ===========================
Macro             Worst endpoint                 Slack SS / TT     Farthest cell from the pin
================  =============================  ================  ===========================
``u_table_ram0``  ``u_table.old_value_a1[26]``   +583.6 / +687.5   BUF, 129 um
``u_table_ram1``  ``u_table.old_value_a1[26]``   +567.7 / +680.1   BUF, 78 um
``u_table_ram2``  ``bist_fail[2]``               +635.9 / +720.0   SDFH, 108 um
``u_table_ram3``  ``bist_fail[3]``               +644.1 / +730.7   OA211, 58 um
``u_queue_ram``   ``u_combiner.head_match[17]``  +388.7 / +548.9   BUF, 42 um
================  =============================  ================  ===========================

Sign-off and the bank's own checks ran on run 19 as the bank phase of
``scripts/signoff.sh``, beside the top's build. Sign-off (three jobs, 36
minutes) passed 28 checks and failed one, the record check::

   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 1.3297e+05, recorded as 1.2547e+05 (within 2.51e+03)
   SIGNOFF FAIL sue_bank (not signed off): 28 passed; failed: record

The record (``runs/signoff.csv``) still holds the fourth pass's figures,
and the spread placement put 6% more wire in the bank. It is to be written
again from the final flow in a run of its own. Timing, clocks, electrical,
DRC, LVS, equivalence and the rest passed, with setup +69.5 ps, hold +9.1
ps, sign-off's clock slew 55.6 ps at TT and IR 0.28%. The scan shift check
passed (2 chains, 2,100 flops, 36 spare flops off the chains).

The clock slew check failed on 10 flops at SS, against the 57 ps limit::

   CLOCK_SLEW bank  SS     flop   2136  59.9     57.0     10   FAIL   func  u_combiner.head_local[7]$_DFFE_PP_/CLK
   CLOCK_SLEW bank  TT     flop   2136  55.6     57.0     0    pass   func  u_combiner.head_local[7]$_DFFE_PP_/CLK
   clock_slew: 10 failures

Every other kind passes at every corner: the SRAM clock pins read 26.6 ps
at TT (78.0 ps on release 1.0), tree buffers 32.4 ps and clock gates 28.5
ps. The 10 flops are all on one leaf, ``clknet_3_7__leaf_u_combiner.head_clk``
(a BUFx12, 12 loads, 27.7 um of half-perimeter), which the tree step
estimated at 24.7 ps and so left alone. The router took it round: its
extracted capacitance is 12.5 fF against 2.7 to 4.1 fF on its sibling
leaves of 10 loads, so its routed slew is 2.4 times the estimate, beyond
the 1.48 that the target allows for. A cause in the router's path for
this net (congestion beside the combiner, or the clock nets' minimum layer
of M4) was not looked into.

.. figure:: pictures/sue_bank_run19_modules.png

   Run 19's bank, cells by module: the combiner (green), the table
   pipeline (yellow), the queue (cyan), the spare clusters (red), the
   rest in grey. Release 1.0's is ``pictures/sue_bank_run17_modules.png``.

9 Run 20, the top
-----------------

Run 20 is the top of ``make signoff NUM_CORES=12`` on the same build
folder, placed against run 19's views. The following table compares its
stages with release 1.0's top (run 18) up to global route (setup at SS
after each stage's repair, hold the worse of SS and FF; a pair gives
setup and hold).

============================  =======================  =======================
Figure                        Run 18                   Run 20
============================  =======================  =======================
Placement, setup              +0.2 ps                  +7.5 ps
Spare cells                   none                     920 in 46 clusters
Tree, before repair           -128.0 / -83.5 ps        -111.8 / -98.5 ps
Tree, after repair            +30.6 / +14.8 ps         +37.1 / +14.6 ps
Clock nets split              12                       119
Clock buffers moved, upsized  none                     25, 12
Global route, setup           +31.1 ps                 +53.2 ps
Global route, hold at FF      0.0 ps                   +9.4 ps
Overflow                      0                        0
Global route use, M2 to M7    75, 58, 57, 33, 46, 32%  75, 58, 58, 33, 46, 32%
============================  =======================  =======================

Four clock nets stay over the tree step's target after it, each a buffer
that drives one bank's clock pin over about 50 um (42.6 to 56.3 ps
estimated at SS): the buffer is moved halfway already and a larger driver
does not shorten the wire. Bank pins read at most 0.99 times their
estimate once routed on release 1.0, which would put them at 56 ps, under
the 57 ps limit with little room. Detailed routing of run 20 began at
02:32 on 12 threads and had not ended when this record was written, so
none of its routed figures, its sign-off or the own checks of the top
exist yet.

.. figure:: pictures/sue_engine_run20_spine_congestion.png

   Run 20's spine at global route, routing use by tile.


10 Not done, and weaknesses
---------------------------

* The top of run 20 was in detailed routing when this record was written.
  Its routed timing, clock slew, hold, sign-off and own checks, its spare
  table and the release build are still to come.
* ``runs/signoff.csv`` was not written again, so the bank's sign-off fails
  its record check (section 8). It is to be written from the final flow
  with ``signoff run --record`` at both levels, and the release cut from a
  clean build of that commit.
* Run 19 fails the clock slew check at SS on one detoured leaf (section
  8), so the bank phase of ``scripts/signoff.sh`` fails. Sign-off's own
  clock items pass.
* The metal-only fix with the bank's spares and a ``[frozen]`` sign-off
  run was not recorded here.
* Four top clock nets to bank clock pins stay over the tree step's target
  (section 9).
* Run 19's route stage took 67 minutes on 8 threads, against release
  1.0's 34 minutes on 14; no run at a matched thread count was made.
* The spread leaves the area beside the west lower table macro empty, and
  the macro select stays 129 um from that macro's pins (section 8).
* The density trials of section 6 ran with a hold margin of 25 ps, and
  the 0.55 row's figures differ from run 19's for that reason and for the
  later tree step.
* The tie cells' load (35 and 38 inputs) was estimated, not measured.
* The tree step's cluster size and diameter were kept rather than
  derived from the limit; the split takes what they leave over it.
