.. ============================================================================
.. third_pass.rst
.. Detailed routing of the top and its sign-off
.. ============================================================================

Third pass
==========

1 Runs
------

The third pass takes the top of the frozen RTL (commit cfaeefd) through
detailed routing. The bank is the signed-off bank of run 10; its views are
the top's input and it was not rebuilt. Trials at global route ran stage by
stage with the flow's commands in scratch build folders on 7 threads. Run 11
is ``make top NUM_CORES=12`` on commit 7194a5f, with the bank's views and
GDS of run 10 given to make as up to date (``-o``). Run 12 ran the same
stages by hand, with the commands of the flow's make rules, on the flow of
commit 4426187: 4 threads up to global route, 14 for detailed routing and
12 after it. Its build folder was then copied into ``build/sue_engine`` for
sign-off and the project's own checks.

2 Markers of the earlier routes
-------------------------------

The first routed top (run 7) ended its third router pass with 2,239
markers. ``scripts/drc_markers.py`` sorts them by place in the floorplan.
Four in five lay in the spine over the middle two bank columns, and few at
the banks' pin edges or where the M7 buses drop into the spine.

.. code-block:: text

   Place             M1  M2    M3   M4   M5  M6  V2  V3  V4  V5  Total
   spine-middle      5   805   651  211  14  5   1   59  22  3   1776
   spine-ends        2   159   118  57   0   0   0   3   4   0   343
   spine-channel     0   55    23   2    0   0   0   16  1   0   97
   spine-lower-edge  0   5     5    6    0   0   0   0   1   0   17
   spine-upper-edge  0   4     2    0    0   0   0   0   0   0   6
   Total             7   1028  799  276  14  5   1   78  28  3   2239

By type, end-of-line rules on M2 lead (645 of the 1,028 on M2). M3 spacing
to the supply comes next: all 303 markers with VDD or VSS as one source lie
within 0.2 um of an M5 strap, at the via stacks that join the M2 rails to
the M5 straps every 5.4 um.

.. code-block:: text

   Type                   M1  M2    M3   M4   M5  M6  V2  V3  V4  V5  Total
   Lef58CutSpacingTable   0   0     0    0    0   0   0   78  28  3   109
   Lef58EolKeepOut        0   534   140  124  9   3   0   0   0   0   810
   Lef58SpacingEndOfLine  0   111   35   28   2   1   0   0   0   0   177
   Metal Spacing          3   40    354  66   2   1   0   0   0   0   466
   Recheck                4   268   209  26   0   0   0   0   0   0   507
   Short                  0   75    61   32   1   0   0   0   0   0   169

The second pass's route (run 9) was stopped in the router's second pass, so
it wrote no marker report. Its log gives the first pass by type and layer,
18,911 markers after 44 minutes on 14 threads (8 h 58 min of CPU), again led
by M2.

.. code-block:: text

   Viol/Layer     M1   M2     V2   M3     V3   M4    V4   M5   V5  M6  V6  M7
   CutSpcTbl      0    0      0    0      408  0     207  0    33  0   25  0
   EOL            0    851    0    177    0    172   0    12   0   5   0   1
   Metal Spacing  6    444    0    1126   0    818   0    60   0   14  0   1
   Recheck        12   2376   0    1938   0    848   0    130  0   23  0   1
   Short          0    1810   78   511    17   590   22   19   8   90  2   1
   eolKeepOut     0    4557   0    651    0    804   0    42   0   18  0   3

The passes of the two routes took the following times.

======  ====================  ====================
Pass    Run 7, 14 threads     Run 9, 14 threads
======  ====================  ====================
0       37 min, 18,553        44 min, 18,911
1       45 min, 2,780         stopped at 40% after 29 min (12,121)
2       30 min, 2,239         -
======  ====================  ====================

3 Causes at global route
------------------------

Each change was judged at the trial global route from placement
(``make groute``), by the use of each layer over the spine's rows in
windows of 5.7 um (ten routing cells), from the router's congestion map.
The worst window and the 99th percentile are given, with the mean use of
M4 and M6 over each bank column from west to east. The baseline is run 9's
placement.

============================  =====  =====  =====  =====  =======================  =======================  ========
Trial                         M2     M3     M4     M6     M4 by column             M6 by column             WNS ps
============================  =====  =====  =====  =====  =======================  =======================  ========
baseline, 48 um, density .45  86/94  71/79  84/88  88/91  43  70  69  36           45  68  63  42             +25.2
columns by name, neighbours   92/97  83/93  89/94  95/98  61  75  76  61           60  83  83  68             -42.3
columns by load cone          94/96  84/92  90/93  97/97  62  72  74  58           63  76  81  65             -40.0
density .36                   87/95  72/77  82/89  90/93  46  70  69  42           45  70  67  44             +41.9
density .36, M2 at 0.45       93/99  71/77  85/92  93/97  49  73  71  44           47  76  73  45             +23.5
density .36, 56 um spine      81/96  70/72  80/82  78/89  42  68  66  35           43  58  54  42             +2.7
============================  =====  =====  =====  =====  =======================  =======================  ========

Each pair is the 99th percentile and the worst window in percent of the
router's capacity. WNS is setup after the repair that follows global route,
with ideal clocks.

The review of the second pass proposed placing each bank's slots, selects
and input register in its own column's stretch of the spine. Two trials
did so after global placement: cells were labelled by the column in their
register names and either by their neighbours or by the registers and bank
pins they drive, and moved into their column's stretch. Both raised the use
of every layer, since every lane's 43 bits must then run the whole length
of the spine to reach all eight banks' slots, and both lost 65 ps of setup
on paths that now cross between columns. The change was not kept.

The density target spread the cells over the whole spine and gained 17 ps
of setup, but left the middle columns as full, since their load is the
nets that cross the spine rather than the cells in it. A higher M2
adjustment moved wires from M2 to M4 and M6 as intended. Only a taller spine
lowered the use over the middle columns. At 56 um the die is 122,185 um2,
inside its outline goal of 122,300 um2.

Run 11 combines the density of 0.36, the 56 um spine and global-route
adjustments of 0.45 on M2 and 0.35 on M3, 0.20 above, which keep the
lower layers free for pin access, where most markers stood.

4 Run 11
--------

Placement, the clock tree and global route went as the trials predicted.
Setup at the slow corner read +0.2 ps after placement, +30.3 ps after the
tree and +45.2 ps after global route and repair, with hold at +5.4 ps (FF)
and no overflow. The tree took 3,450 hold buffers and the repair at global
route 922 more (run 9: 3,896 and 643). Over the rows, global route used the
layers as the following table gives (99th percentile and worst 5.7 um
window, in percent of the router's capacity after adjustment).

.. code-block:: text

   layer  M2         M3         M4         M5         M6         M7
   run 11 89.4/97.5  77.3/81.9  84.9/90.0  50.2/52.7  76.9/83.9  41.4/43.7

The router's first pass took 47 minutes on 12 threads and left 14,553
markers, 23% fewer than run 7's first pass, with the same pattern by type.

.. code-block:: text

   Viol/Layer     M1  M2    V2  M3    V3   M4   V4   M5  V5  M6  V6
   CutSpcTbl      0   0     0   0     407  0    234  0   15  0   12
   EOL            0   574   0   88    0    138  0    7   0   8   0
   Metal Spacing  12  341   0   699   0    782  0    42  0   28  0
   Recheck        11  2133  0   1617  0    745  0    76  0   1   0
   Short          0   1038  29  262   3    689  18   32  0   42  0
   eolKeepOut     0   3474  0   363   0    585  0    21  0   27  0

The route was set for up to 31 passes and writes nothing before it ends.
At the first pass's pace it could not end inside the working day, so it was
stopped in its second pass, and the router now stops after its second pass
(``droute_iterations`` 1) so that a database is written and read.

5 Run 12
--------

Run 12 halves the M5 straps of the spine (10.8 um), which halves the via
stacks from the rails to M5, and is otherwise run 11. Global route read
setup +50.7 ps and hold +6.0 ps (FF), and M3 at 75.9% (99th percentile)
against 77.3%. The router's first pass took 32 minutes on 14 threads and
left 13,193 markers. M3 spacing fell from 699 to 417 and V3 cut spacing
from 407 to 376, while M2 kept its end-of-line markers.

.. code-block:: text

   Viol/Layer     M1  M2    V2  M3    V3   M4   V4   M5  V5  M6  V6
   CutSpcTbl      0   0     0   0     376  0    218  0   18  0   18
   EOL            0   613   0   70    0    120  0    11  0   4   0
   Metal Spacing  12  326   0   417   0    672  0    40  0   21  0
   Recheck        8   2001  0   1463  0    592  0    51  0   2   0
   Short          0   956   33  209   2    492  12   30  2   18  0
   eolKeepOut     0   3543  0   299   0    490  0    42  0   12  0

The second pass took 55 minutes and left 1,480 markers, where the router
stopped as set (1 hour 27 minutes for both passes; run 7 had 2,780 after its
second pass and 2,239 after its third).

.. code-block:: text

   Viol/Layer     M1  M2   V2  M3   V3  M4  V4  M5  V5  M6  V6
   CutSpcTbl      0   0    0   0    82  0   34  0   6   0   16
   EOL            0   63   0   5    0   17  0   0   0   3   0
   Metal Spacing  3   27   0   100  0   59  0   5   0   2   0
   Recheck        4   318  0   208  0   18  0   0   0   0   0
   Short          0   38   2   18   0   20  0   0   0   0   0
   eolKeepOut     0   306  0   39   0   78  0   0   0   9   0

By place, the markers that remain stand where run 7's did: 1,073 of the
1,480 over the middle two columns of the spine, 269 over the outer two, and
few at the pin edges or the drops of the M7 buses.

.. code-block:: text

   Place             M1  M2   M3   M4   M5  M6  V2  V3  V4  V5  V6  Total
   spine-middle      7   548  264  163  4   14  2   48  17  6   0   1073
   spine-ends        0   151  81   20   1   0   0   7   9   0   0   269
   spine-channel     0   48   23   9    0   0   0   26  1   0   0   107
   spine-lower-edge  0   4    1    0    0   0   0   1   0   0   0   6
   spine-upper-edge  0   1    1    0    0   0   0   0   7   0   0   9
   over-bank         0   0    0    0    0   0   0   0   0   0   1   1
   margin            0   0    0    0    0   0   0   0   0   0   15  15
   Total             7   752  370  192  5   14  2   82  34  6   16  1480

Extraction read setup +66.5 ps and hold +1.5 ps (FF), so the ECO stage had
nothing to repair and passed the routed database on unchanged. The final
report gives setup +66.5 ps at SS and hold +28.2 ps at SS and +1.5 ps at FF,
on 145,085 instances with fill.

The detailed router, not timing, still limits the top. With the markers
halved between the first and second pass, the router is converging, but
two passes do not reach zero.

The routed top of run 12 is drawn in ``pictures/sue_engine_routed.png``,
its spine in ``pictures/sue_engine_run12_spine_routed.png`` (after detailed
routing) and ``pictures/sue_engine_run12_spine_layout.png`` (cells at global
route), and its clock tree in ``pictures/sue_engine_run12_clock.png``.

6 Sign-off of run 12
--------------------

``signoff run signoff/sue_engine.toml`` ran on the routed top of run 12 with
every check but drc, bench, coverage and mutants (``--only``, on 6 jobs,
33 minutes), since the routing is unfinished and the deck takes about an
hour at the top. The bench, coverage and mutants judge the RTL, which the
function checks of CI run. The bank of run 10 was judged again by a whole
run first (SIGNOFF PASS, 29 checks, with this pass's bench and locked
limits), and the top's levels check ran after it on its own (``--only
levels``).

=============  ========  ==================================================================
Check          Verdict   Reading
=============  ========  ==================================================================
slack          pass      setup +64.4 ps at SS, hold +1.5 ps at FF in every mode; the drain
                         outputs that missed by 74.0 ps in the first pass are met
electrical     pass      slew, capacitance and port buffers (370 pins and 578 ports over
                         in the first pass)
ir             pass      0.60% (4.2 mV) at the bumps, against 1.9% (5.58% in the first pass)
equiv, rtl     pass      the banks' scan_in pins keep their RTL nets
levels         pass      against the bank's PASS run
power, grid    pass      12.9 mW in the top's own cells
gatesim        pass      24 of 24
clocks         open      port skew 61.7 ps against 58.8 ps at 15 of 911 port registers (SS);
                         clock slew 60.8 ps against 60 ps at one pin (TT)
routing        open      1,480 markers
lvs            open      45 shorts at the router's unfinished places
structure      fail      16 scan_out ports driven twice in the written netlist
crossings      fail      16 unlisted crossings from scan_in into the banks' scan_in pins
record         fail      runs/signoff.csv still held the first pass's figures
goals          error     the bench figures are not measured in a run without the bench
=============  ========  ==================================================================

The structure failure comes from scan stitching. With each bank's chain
first, the port ``scan_out[k]`` moves to the top segment's last flop, and
the bank's scan-out net kept the port's name, so the netlist writer emits it
as a second driver of the port. The same netlist makes the scan shift
simulation mismatch on chains 0 to 15 and leaves flat timing with 32 partly
annotated drivers (flat timing otherwise reads setup +65.2 ps and hold
+1.5 ps in every mode). The stitcher now renames that net (commit 49e7b40),
and a stitch of the top's floorplan writes one driver for each port; run 12
was not rebuilt with it.

The chains now enter each bank straight from the ``scan_in`` ports, so the
crossing check sees asynchronous inputs on the banks' ``scan_in`` pins. They
are listed as static (scan data moves only in shift; in func and mbist the
pins are held and ``scan_en`` is 0), and ``--only crossings`` then passed
(9 of 9). ``runs/signoff.csv`` now holds run 12's figures.

The project's own checks on run 12 gave the following results.

=============  ========  ==================================================================
Check          Verdict   Reading
=============  ========  ==================================================================
physical       pass      every limit met (SLVT share, utilization, outline, channels, skew)
BIST, netlist  pass      48 BIST runs on 40 macros, 2,594 cycles a run, faults reported
scan shift     fail      chains 0 to 15 mismatch (the doubled scan_out nets above)
flat timing    fail      32 partly annotated drivers (the same); no setup or hold miss
IR, workload   pass      top 1.12% VDD, 1.08% VSS against 1.9%; both levels 1.51% VDD
                         (1.89% at 1.25 times peak) against 2.4%; estimates
IR, BIST       pass      top 0.79% VDD, 0.76% VSS; both levels 1.06% VDD, 1.07% VSS
idle power     pass      engine 6.74 mW of 76.0 mW (8.86%), bank 4.93%
clock groups   fail      one row differs: crossbar slot counts and pointers 0.919 mW
                         against the table's 0.86 mW, measured on run 7 (the
                         specification's tables now give run 12's figures; not rerun)
=============  ========  ==================================================================

The power check ran as ``make power`` on run 12 and the bank of run 10, with
the bench's idle (2,000 cycles from 109.1 ns), workload (1,500 cycles from
724.1 ns) and BIST runs on the routed netlists, in 50 minutes on 2 threads.
The worst drop of both levels together stands at the lower-left bank's
node, ``pictures/sue_engine_run12_ir_workload_vdd_combined.png``.

7 ECO on the bank
-----------------

The top of run 12 had nothing to repair, so the ECO stage's repair path was
tried on the bank of run 10, in a scratch folder with margins forced above
its slack (setup 95 ps, hold 10 ps) on 3 threads. The repair on extracted
parasitics swapped one cell's threshold and added one hold buffer. The
router's first pass over the routed database then took 23 minutes and left
280 markers, and its next passes 264 and 262, all M1 and M2 spacing. The
filler placement after the repair matched the routed database's (27,496 of
27,502 fillers in the same place), and the router's own check
(``drt::check_drc``) on the signed-off routed bank, read back from its
database with no change, finds 265 markers of the same kinds, which its
routing run had not reported and sign-off's deck passes. The router cannot
clear markers that it sees in wiring it did not draw in that session.

The ECO stage now runs that check before its repair and after its routing,
routes for at most four passes (``eco_droute_iterations``), and fails only
on markers that were not there before it. A second forced round on the
bank with this stage found 265 markers before the repair; it was still in
the router's third pass when this record was written, so the stage has not
yet been seen to end, and it has not been seen to fail on a round that adds
a marker.

8 Not checked and next
----------------------

The deck (drc) was not run on run 12, and its bench, coverage and mutants
ran only in CI's function checks. The top has not been rebuilt with the
stitcher's fix, so structure, scan shift and flat timing stand failed on
run 12's netlist. The ECO stage's new comparison has not been seen to end
or to fail. The top's route still leaves 1,480 markers: the next steps are
more router passes on run 12's database, which the router resumes from,
and less wire over the middle two columns, where both routes left most of
their markers. The ingress lanes' clock gates and registers, which sit
early in the tree, set the top's port skew miss and were not changed.

