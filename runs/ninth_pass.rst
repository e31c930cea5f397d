.. ============================================================================
.. ninth_pass.rst
.. The top of the release 1.1 flow to sign-off and its record
.. ============================================================================

Ninth pass
==========

1 Runs and commits
------------------

The ninth pass takes the top of the eighth pass (run 24) from its routed
database to GDS, signs it off and records its figures in
``runs/signoff.csv``, so that both levels of the release 1.1 flow are
recorded. Run 25 is run 24's routed top (flow of commit e9a0f06, which
is the flow of this pass up to detailed routing) taken through the ECO
stage of commit 5b83d8b, the final stage, the pictures and the GDS, on run
23's bank, in the build folder of the eighth pass, with ``NUM_CORES=14``
on the same machine of 15 cores. Commit 5b83d8b changes the ECO stage
alone (section 2).

The build folder was brought to commit 5b83d8b as follows. The ECO stage
script is hashed into the ECO stamp of both levels, and through the stamp
chain and the bank's views into every stamp of the top. The bank's
extracted hold at FF (+11.9 ps) is over its ECO margin (8 ps), so the
bank does not enter the new step, and its ECO stage, final database and
views would come out as run 23's; its stamps were rewritten to the new
inputs and dated before its databases, so that it was not built again.
The top's stamps up to detailed routing were rewritten the same way, and
its ECO stamp left new, so that ``make top`` ran the top's extraction, ECO
stage and everything after it. Before that, a trial of a larger hold
margin (section 2) had run the top's floorplan, placement and tree step
again in the same folder; the floorplan and placement do not read the
hold margin and repeated run 24's, and the tree step was run once more
with the committed margin and gave run 24's figures to the digit. The
trial's partial route stage had overwritten run 24's route metrics and
log, which were put back from a copy taken before it. A clean build of
commit 5b83d8b (or of the commit that records it) builds every stage
from nothing; that is the release build, still to come.

The top's sign-off ran with ``--record`` in a run of its own
(``SIGNOFF_RECORD=1 scripts/signoff.sh top``, twelve jobs), with the own
checks of the top beside it. The bank's rows of ``runs/signoff.csv`` are
run 23's (eighth pass, section 4) and stay.

2 The top's hold after extraction
---------------------------------

Run 24's top read +12.2 ps of hold at FF on the route stage's last global
route and +5.0 ps on the extracted parasitics, under the ECO stage's 5 ps
margin by less than 0.05 ps. The worst hold endpoints of both readings
were listed from run 24's databases (the last global route repeated on
``5_1_groute.odb``, and ``5_route.odb`` with its SPEF; 595 endpoints of
each, up to 400 a path group). Of the 334 endpoints in both lists, the
extracted hold is 1.6 ps under the global route's on average, and up to
10.2 ps under it. Only four endpoints read under 9 ps once extracted:

==================================================================  ==========  ==========
Endpoint (hold at FF)                                               Last route  Extracted
==================================================================  ==========  ==========
``u_ingress.write_lane[4]$_SDFF_PN0_/D``, from ``ing_data[270]``    +15.1 ps    +5.0 ps
``u_crossbar.g_bank[7].g_slot[7].entry_local[0]$_DFF_P_/D``         not listed  +7.5 ps
``u_crossbar.g_bank[7].g_slot[5].entry_value[33]$_DFF_P_/SI``       +14.3 ps    +8.2 ps
``u_crossbar.g_bank[7].g_slot[7].entry_local[8]$_DFF_P_/D``         +15.7 ps    +8.2 ps
==================================================================  ==========  ==========

The worst is an input port's path. Its input delay counts from the clock
pin of a gated crossbar register (the port budget's reference, at the
tree's mean arrival), whose clock came 12.9 ps earlier once extracted,
while the capturing register's came 9.1 ps earlier; the five gates of
the data path were 6.4 ps faster. The extracted wires are lighter than
the global router's estimate, and by different amounts on the gated and
free branches of the tree, so a path between them loses what the
difference gives.

A trial raised the top's hold margin from 15 to 20 ps (tree step and
route stage), to cover that drop from the route stage's floor. At the
tree step 11,341 endpoints were then under the margin, against 3,556 at
15 ps: the repair added 10,913 hold buffers (3,533 at 15 ps), 538 um2 of
cell area (+7.2%), could not reach the margin (RSZ-0064) and left hold at
-35.1 ps at FF. Most of the top's scan hops have 15 to 20 ps of hold, so
a margin over 15 ps buys a buffer for most flops. The trial was stopped
before global routing, and the margin stays at 15 ps.

The ECO stage's routing round, which run 24 had begun, reads the
router's own check first (619 markers on the read-back top, which
sign-off's deck passes) and then routes the whole top again: its first
pass had run 21 minutes at 14 threads for one hold buffer when it was
stopped, and the first passes of the top's own detailed route took 88
minutes. Instead, the ECO stage now first gives cells on the data path of
each endpoint under its margin the slower threshold flavour of the same
cell (SLVT to LVT, LVT to RVT). ASAP7's three flavours of a cell have the
same LEF but for the threshold implant layer, so the routed wires stand
and no routing round is needed; the GDS takes each cell's layout by its
name. A swap is undone where the worst setup slack or the
count of slew and capacitance violations gets worse, or where the
endpoint does not gain. On run 24's routed top, in a session of its own,
one swap mended the miss (``_34349_``, the endpoint's last gate,
NOR2x1 LVT to RVT: +4.96 to +5.74 ps, setup +40.4 ps unchanged); run to a
margin of 10 ps it made 11 swaps and stopped at +8.2 ps, on a scan hop
(``...g_slot[5].entry_value[33]/SI``) with no gate between the registers.
The routing round stays for what the swaps leave and for the other
repairs (commit 5b83d8b).

3 Clock leaves on the signal layers
-----------------------------------

The clock layers of both levels start at M4 (``min_clock_routing_layer``),
and the tree step estimates clock wires as M5 (``set_wire_rc -clock
-layer M5``) on placement parasitics. The routed wires of the clock
nets were summed by layer on run 23's final bank and run 25's final top,
and the nets split into leaves (a net that reaches a register, a clock
gate or a macro clock pin) and the nets above them:

==========  =====  =======  =======  =======  =======  =======  =====
Level       Nets   M2 um    M3 um    M4 um    M5 um    M6 um    M7 um
==========  =====  =======  =======  =======  =======  =======  =====
Bank leaf     238    1,179    2,453      449      180      116      -
Bank other    108       38       76      542    1,191       52      -
Top leaf    1,197   10,380    9,395    9,364      234      101      0
Top other     621      164      373    9,126    2,433    1,491    105
==========  =====  =======  =======  =======  =======  =======  =====

The nets above the leaves follow the clock layers; the leaves run mostly
on M2 and M3. The global router's guides show the same on the bank's
first route, before any repair (M2 1,562 um, M3 2,617 um, M4 1,036 um,
M5 1,471 um of clock guides), so it is the global router that puts them
there: OpenROAD's global router applies the clock layer range only to
clock nets above the leaves, and routes a leaf as a signal net. The tree
step judges a leaf as if it ran on M5, while M2 and M3 have a higher
sheet resistance (0.83 and 0.65 ohm a square at sign-off, against 0.46 on
M5) on wires no wider. This is the likely cause of
the bank's detoured leaf (eighth pass, section 3), whose route after the
repair runs 11 um along M3, and of part of the difference between the
global route's and the extracted hold on gated and free branches
(section 2). It was found after run 25 was routed.

``global_route`` has a resistance-aware mode. On run 23's tree database
(bank) and run 25's (top), the route stage was run in folders of their
own with every full route resistance-aware (columns "aware"):

==============================  ===============  ===============  ===============  ===============
Figure                          Bank, run 23     Bank, aware      Top, run 24      Top, aware
==============================  ===============  ===============  ===============  ===============
Clock guides on M2 and M3,      4,179 um         1,128 um         -                -
first route
Setup / hold, first route       +21.5 / +13.0    +24.5 / +12.9    +36.1 / -13.4    +40.1 / -11.2
Hold after the second route     +11.9            +15.0            +7.6             +11.0
Hold repair rounds              1                0                1                1
Last route: setup / hold        +52.0 / +15.1    +48.8 / +15.0    +35.1 / +12.2    +18.8 / +13.3
Overflow                        0                0                0                0
Detoured leaf, SS               57.2 ps          25.1 ps          -                -
Clock nets over 90% of limit    the leaf         0                -                -
Router passes to 0 markers      6                5                5                -
Extracted setup / hold          +68.5 / +11.9    +58.0 / +11.6    +40.4 / +5.0     -
Clock nets over, extracted      1                0                0                -
ECO stage                       split, 62 min    nothing, 55 s    -                -
==============================  ===============  ===============  ===============  ===============

At the bank the leaves leave M2 and M3, the detoured leaf reads as on the
first route, and no clock net is left for the ECO stage to split: the
trial was routed in detail (seven threads; 5,978, 1,124, 803, 24 and 0
markers after its passes, against run 23's 4,649, 916, 697, 37, 2 and
0) and extracted, and its ECO stage found nothing to repair. Setup is
3.2 ps lower at the last route and 10.5 ps lower once extracted, still
+58.0 ps; hold at FF is +11.6 ps, over the ECO stage's 8 ps, where run 23
ended at +7.4 ps after its split. At the top, hold comes out higher but
setup at the last route falls by 16.3 ps, on the ingress valid port's
path to ``write_lane[1]``, whose capturing register is clocked 62 ps
before the tree's mean arrival to which the port's budget refers. So the
bank routes resistance-aware from commit 635229e
(``groute_resistance_aware``), and the top does not.

4 Run 25, the top
-----------------

The ECO stage read run 24's extracted parasitics (+40.4 ps of setup at
SS, +5.0 ps of hold at FF, no clock net over its target, no slew or
capacitance violation), made one swap (``_34349_``, NOR2x1 LVT to RVT,
+5.7 ps) and no routing round, and took 76 s; the top's design-rule step
found nothing to repair. The final stage read +40.4 ps and +5.7 ps on its
own extraction, and the GDS was streamed; ``make top`` ended 6 minutes
after it began, against more than 21 minutes spent in the first pass of
the routing round that run 24 had begun. Instances, cell area and
utilization are run 24's (145,858; 7,538.2 um2; 79.4%).

The top's sign-off (``signoff run signoff/sue_engine.toml -j 12
--record``) gave SIGNOFF PASS with 29 checks (frozen, antenna, rebuilt,
faults and record not applicable; the record check wrote 20 figures) in
2,685 s:

=============================  ==========================================================
Item                           Run 25
=============================  ==========================================================
Setup, SS                      +53.7 ps (a drain output port); +64.8 ps to registers
Hold, FF                       +7.5 ps, ``g_lane[7].write_local[0]`` to the crossbar's
                               ``g_bank[7].g_slot[7].entry_local[0]``; +27.2 ps at SS
Clock slew at the flops, TT    34.9 ps (at most 60 ps)
Port skew, SS                  37.4 ps (at most 58.8 ps)
IR drop                        1.21% VDD, 1.15% VSS (at most 1.9%)
Routing, DRC, LVS              routing 0 violations; DRC pass (258 rules, no class of
                               marker beyond a stock block's); LVS pass
Cell area, wire                7,473.47 um2, 563,652 um
=============================  ==========================================================

The worst hold that the flow read at FF (+5.7 ps, the input port
``ing_data[270]`` to ``write_lane[4]``) is not sign-off's worst: sign-off
judges that port path with its own port budget. The worst hold path of the
top before this pass was release 1.0's crossbar scan hop (+0.2 ps); after
it, the ingress-to-crossbar path above (+7.5 ps).

Own checks of the top phase, beside the sign-off run:

==============  =======  ==============================================================
Check           Verdict  Figures
==============  =======  ==============================================================
scan shift      pass     17 chains, no spare flop in a chain (342 s)
four-state      pass     (4 s)
memory BIST     pass     netlists of runs 23 and 25 (351 s)
flat timing     pass     setup +55.6 ps (SS), hold +7.4 ps (FF): inside a bank +7.4 ps,
                         inside the top +7.5 ps, across a bank's edge +9.9 ps (812 s)
physical        pass     SLVT 1.2% top, 4.7% all levels; top insertion at SS 532.9 to
                         649.1 ps, skew 116.2 ps; bank utilization 54.5% (225 s)
clock slew      FAIL     one pin over: ``clkroot_clk_013609/A`` 58.0 ps at SS against
                         the constraints' 57.0 ps; at TT every kind passes (buffers
                         44.2 ps, gates 37.6 ps, bank pins 43.8 ps, flops 34.9 ps)
power           FAIL     first run: the specification's idle tables were still the
                         third pass's (section 5); idle 6.82% bank, 11.33% engine; IR of
                         both levels 1.52% VDD at peak, 1.90% at 1.25 times peak
==============  =======  ==============================================================

The clock slew miss is on the clock port's own net. The port is on the
south edge (x = 237.8 um), and the top has rows in its spine only, so the
tree step's three root buffers, meant to stand one every 40 um from the
pin, were all legalized to the spine's lower edge, 101 um from the pin:
the port's net runs 100.9 um on M7 to the first root buffer, a BUFx24,
whose input reads 58.0 ps at SS. The ECO stage does not judge nets driven
by a port. With the first root buffer given a smaller cell on run 25's
parasitics (timing only, in a session of its own), its input read 52.9 ps
for a BUFx12 and 51.3 ps for a BUFx8, with setup and hold unchanged to 1
ps; the BUFx16f and BUFx12f read 57.9 ps. The tree step is to take a
BUFx12 there in the next build. Run 25's own-check summary reads 9
passed and 2 failed (clock slew and the power check's first run).

.. figure:: pictures/sue_engine_run25_routed.png

   Run 25's top after detailed routing (final stage of commit 5b83d8b):
   the eight banks, the spine, and the clock port's net, the vertical
   line in the channel between banks 1 and 2 from the pin on the lower
   edge to the spine.

5 Idle power and the clock-group table
--------------------------------------

The power check compares the specification's idle-power and clock-group
tables (``doc/plan.rst``, section 4) with its measurement, and they were
still those of runs 10 and 12 (third pass). On runs 23 and 25 it measured:

========  =======  ========  ======  ==================
Level     Idle mW  Full mW   Idle %  Third pass (Idle %)
========  =======  ========  ======  ==================
Bank        0.526     7.715    6.82  4.9
Top         4.765    17.509   27.21  23.3 (not judged)
Engine      8.973    79.227   11.33  8.9
========  =======  ========  ======  ==================

Both judged figures stay under the specification's 15%. Of the 2.24 mW
that the engine's idle power rose by, the spare flops draw 1.24 mW (92 at
the top, 288 in the eight banks): they take their clock from the nearest
leaf with their inputs tied, so they are clocked at idle. The clock-gate
pins and trunk draw 0.58 mW more (577 gates, one more than before: the
tree step's split of one ingress lane's gate), and the ungated groups
0.35 mW more. The clock-group table gained the two spare-flop groups. The
tables of ``doc/plan.rst`` were written from the measurement
(``build/power/clock_groups.rst``), and the check was run again as the top
phase runs it.

6 The flow for the next build
-----------------------------

Commit 635229e changes the flow in two places, so that both levels are
built and recorded again before the release build:

* The bank's route stage routes resistance-aware (section 3).
* The top's tree step gives its first clock root buffer, the clock
  port's only load, a BUFx12 (section 4).

Run 26 is the bank of commit 635229e, built by ``make bank
NUM_CORES=14`` from an empty build folder and signed off with
``--record`` in a run of its own (``SIGNOFF_RECORD=1
BANK_SIGNOFF_JOBS=10 scripts/signoff.sh bank``). Its route stage and
detailed route repeat the trial of section 3 to the marker (5,978, 1,124,
803, 24, 0), and its ECO stage had nothing to do.

==============================  ========================  ========================
Figure                          Run 23 (e9a0f06)          Run 26 (635229e)
==============================  ========================  ========================
Synthesis to views              1 h 43 min                50.6 min
Route stage; detailed route     99 s; 30.6 min            227 s; 36.4 min
ECO stage                       split, 3 router calls,    nothing to repair, 44 s
                                62 min
Extracted setup / hold at FF    +68.5 / +11.9 ps          +58.0 / +11.6 ps
Sign-off setup, SS              +68.0 ps                  +58.0 ps
Sign-off hold, FF               +7.4 ps (scan hop in      +11.6 ps (``u_table``
                                the combiner)             ``mask_a1[3]`` to
                                                          ``mask_a2[3]``)
Cell area, wire                 2,413.08 um2, 132,970 um  2,412.58 um2, 132,956 um
Clock slew, TT: buffers, flops  38.3, 36.9 ps             34.4, 29.4 ps
Clock slew, SS: flops           40.7 ps                   34.3 ps
Sign-off run                    6,257 s, one job          617 s, ten jobs
==============================  ========================  ========================

Sign-off gives SIGNOFF PASS with 28 checks; IR drop 0.28% VDD, 0.27%
VSS. The scan shift check (2 chains of 1,050 flops, 36 spare flops off
the chains) and the clock slew check pass. ``runs/signoff.csv`` holds
run 26's bank rows and run 25's top rows. The top of commit 635229e is
still to be built on run 26's views and recorded.

Run 27, the top of commit 635229e on run 26's views (``make top
NUM_CORES=14`` in the same build folder), was begun at once. Its figures
up to global routing, against run 24's:

==============================  ====================  ====================
Figure                          Run 24                Run 27
==============================  ====================  ====================
Placement, setup (ideal clock)  +9.0 ps               +0.7 ps
Tree step, setup / hold at FF   +30.5 / +14.8 ps      +31.5 / +14.9 ps
Clock nets left over target     4 (bank-pin nets)     2 (bank-pin nets, 65.7
at the tree                                           and 49.8 ps estimated)
Route stage: hold after each    +7.6, +12.2 ps        +8.8, +12.3 ps
route
Route stage: setup; overflow    +35.1 ps; 0           +47.2 ps; 0
Cell area after the route       7,538.2 um2           7,627.0 um2
stage
Route stage time                13 min 36 s           14 min 42 s
==============================  ====================  ====================

Its detailed routing began at 22:58 and was still running when this
record was written; what the port's net reads with its BUFx12 is known
only once it is routed and extracted.

7 Not done, and weaknesses
--------------------------

* The own clock slew check fails on run 25 at the clock port's net
  (section 4), so ``make signoff`` of the flow of runs 23 and 25 would
  fail. The fix (commit 635229e) has not been routed yet.
* The top of commit 635229e is to be built on run 26's views and recorded,
  and the release build is to follow from a clean clone of the commit that
  records it. A clean build of the flow of runs 23 and 25 takes more than
  six hours here: the bank 1 h 43 min to its views, the top about 2 h 40
  min to GDS (detailed routing 1 h 57 min), the top's sign-off 45 minutes
  on twelve jobs, with the top's release run beside it. Run 26's bank
  took 50.6 minutes, so the build of commit 635229e should take about an
  hour less; that is not yet measured from end to end.
* Run 25 is not a clean build: run 24's routed database went through the
  ECO stage of the next commit in a build folder whose stamps were
  rewritten by hand (section 1).
* Resistance-aware routing at the top cost 16.3 ps of setup at global
  route on a path set by the port budget's reference clock (section 3);
  the top's leaves stay on M2 and M3, and the tree step of both levels
  still estimates leaves as M5.
* Run 23's bank held +7.4 ps at FF after its ECO stage, under the stage's
  8 ps backstop (eighth pass, section 4); run 26 holds +11.6 ps with no
  ECO repair.
* The router's own check finds markers on a read-back routed database
  that its own run did not report (619 on the top, 242 on the bank), and
  every ECO routing round works through them again; their cause is not
  known.
* The tree step's cluster size and diameter were kept, not derived from
  the clock-path limit.
