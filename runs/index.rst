.. ============================================================================
.. index.rst
.. Table of runs
.. ============================================================================

Runs
====

Every run that decided something is listed in the following table, newest
last. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in the ``func``
mode with 5% OCV and 35 ps uncertainty, with ideal clocks up to global route
and propagated clocks from the clock tree on. Hold is the worse of the slow
and fast corners, and DRC is the router's marker count. Area is standard-cell
area without the macros. A dash marks a figure that the stage does not give.

===  =====  =======  =============  ======  =======  =====  ========  ======  ==============  ===================
Run  Level  Commit   Stage reached  WNS ps  TNS ps   Hold   Overflow  DRC     Area um2        Record
===  =====  =======  =============  ======  =======  =====  ========  ======  ==============  ===================
1    bank   82faabf  synthesis x3   -       -        -      -         -       1,273 to 2,035  combiner_trial.rst
2    bank   27de750  global route   +187.5  0        -      0         -       2,357           first_placement.rst
3    top    27de750  global route   -215.2  -10,087  -      0         -       6,442           first_placement.rst
4    bank   ee1a432  global route   +111.4  0        -      0         -       2,287           top_groute.rst
5    top    ee1a432  global route   -37.9   -252.9   -      0         -       6,601           top_groute.rst
6    bank   3f97c8c  GDS, sign-off  +66.5   0        +10.8  0         0       2,430           first_full_pass.rst
7    top    70417db  GDS            -71.6   -628.2   -5.3   0         2,239   7,846           first_full_pass.rst
8    bank   4a94351  GDS, sign-off  +58.6   0        +11.8  0         0       2,406           second_pass.rst
9    top    af0be03  global route   +20.6   0        +5.1   0         18,911  7,346           second_pass.rst
10   bank   895b90e  GDS, sign-off  +90.7   0        +7.7   0         0       2,409           second_pass.rst
11   top    7194a5f  route stopped  +45.2   0        +5.4   0         14,553  7,390           third_pass.rst
12   top    4426187  GDS, sign-off  +66.5   0        +1.5   0         1,480   7,385           third_pass.rst
13   bank   5b4c045  GDS, sign-off  +90.7   0        +7.7   0         0       2,409           fourth_pass.rst
14   top    d5c5baf  GDS, sign-off  +54.0   0        +2.2   0         0       7,387           fourth_pass.rst
15   bank   7612aef  GDS, sign-off  +90.7   0        +7.7   0         0       2,409           fifth_pass.rst
16   top    1e0a888  GDS, sign-off  +48.6   0        +0.2   0         0       7,395           fifth_pass.rst
17   bank   22ef41d  GDS, sign-off  +90.7   0        +7.7   0         0       2,409           release_1_0.rst
18   top    22ef41d  GDS, sign-off  +48.6   0        +0.2   0         0       7,395           release_1_0.rst
19   bank   8db0b07  GDS, sign-off  +69.5   0        +9.1   0         0       2,448           sixth_pass.rst
20   top    8db0b07  GDS, sign-off  +45.0   0        +5.4   0         0       7,550           seventh_pass.rst
21   bank   ab0ceb9  GDS, sign-off  +69.5   0        +7.3   0         0       2,449           seventh_pass.rst
22   top    05d7b1c  routed         +45.2   0        -2.3   0         0       7,527           seventh_pass.rst
23   bank   e9a0f06  GDS, sign-off  +68.0   0        +7.4   0         0       2,449           eighth_pass.rst
24   top    e9a0f06  routed         +40.4   0        +5.0   0         0       7,538           eighth_pass.rst
25   top    5b83d8b  GDS, sign-off  +40.4   0        +5.7   0         0       7,538           ninth_pass.rst
26   bank   635229e  GDS, sign-off  +58.0   0        +11.6  0         0       2,448           ninth_pass.rst
27   top    635229e  routed         +51.5   0        +7.0   0         0       7,627           tenth_pass.rst
28   top    0d4e484  GDS, sign-off  +47.0   0        +7.0   0         0       7,627           tenth_pass.rst
29   both   f24bb34  tree, stopped  -       -        -      -         -       -               tenth_pass.rst
===  =====  =======  =============  ======  =======  =====  ========  ======  ==============  ===================

Run 1 gives the bank at 8, 16 and 24 combiner entries. Runs 2 and 3 read WNS
at placement and found the drain-ready fan-out at the top, fixed in the RTL
before run 5. Runs 4 and 5 read WNS after global route and the repair that
follows it; their placement figures are in the record.

Runs 6 and 7 are the first full pass: both levels from placement to GDS on
the RTL of commit cfaeefd, each followed by a whole sign-off run. The stage
metrics of both levels are in ``stage_table.rst``, written by
``scripts/run_table.py`` from the flow's reports.

Runs 8 to 10 are the second pass on the same RTL. Run 8 buffers the bank's
ports and keeps a slew margin, and signs off. Run 9 routes the top's buses
over the banks on M7 with a new supply grid; its detailed router was stopped
in its second pass, and its DRC figure is the marker count after the first.
Run 10 moves the bank's M5 straps by one track so that none is cut short
beside the queue macro, and signs off again.

Runs 19 and 20 are the sixth pass, the flow of release 1.1 with spare
cells, a clock-path transition limit and the bank's spread placement. Run
19's sign-off failed only its record check, and its clock slew check
failed at SS on one leaf. Run 20 went on to GDS after the sixth pass's
record was written; its figures are its final report's, and its sign-off
failed electrical on three pins (seventh pass, section 2).

Runs 21 and 22 are the seventh pass. Run 21 is run 19 taken again through
the ECO stage, which split the detoured clock leaf, and signs off with the
figures that ``runs/signoff.csv`` now records for the bank. Run 22 is the
top on run 21's views; its figures are those of the extracted parasitics
after detailed routing, ahead of its ECO stage, which was running when the
record was written.

Runs 23 and 24 are the eighth pass, the flow of commit e9a0f06 built from
an empty build folder. Run 23, the bank, signs off with the figures that
``runs/signoff.csv`` now records for the bank. Run 24, the top, gives the
extracted figures after detailed routing; its area is the route stage's,
and its ECO stage was stopped.

Run 25 is the ninth pass: run 24's routed top taken through the ECO stage
of commit 5b83d8b, which mended its one hold miss by a threshold swap
without a routing round, to GDS and a sign-off with ``--record``. It
signs off with the figures that ``runs/signoff.csv`` now records for the
top; its figures in the table are the final stage's. Run 26 is the bank
of commit 635229e, which routes resistance-aware, built from an empty
build folder and signed off with the figures that ``runs/signoff.csv``
now records for the bank. Run 27 is the top of the same commit on run
26's views; its figures are the route stage's, and its detailed routing
was running when the record was written.

Runs 27 to 29 are the tenth pass. Run 27 was routed to 0 markers; its
figures are the extracted ones ahead of its ECO stage, whose routing round
was stopped. Run 28 is run 27's routed top through the ECO stage and steps
of commit 0d4e484 to GDS and a sign-off with ``--record``; it signs off
with the figures that ``runs/signoff.csv`` now records for the top, and its
figures in the table are the final stage's. Run 29 rebuilt the bank's ECO
stage onward and the top's first stages in run 27's folder, and was
stopped in the tree step; the files that it wrote are the same as runs 26
and 27's.

The power check on the bank of run 10 and the top of run 7, which gave the
specification its clock-group table, is recorded in ``power_check.rst``.

The bench's answers to the mutants that survived it, at both levels, are
recorded in ``mutant_survivors.rst``.

Runs 11 and 12 are the third pass at the top, against the bank of run 10.
Run 11 spreads the spine's logic over a 56 um spine with new global-route
adjustments; its router was stopped in its second pass, and its figures are
those of global route with the marker count after the router's first pass.
Run 12 also halves the spine's M5 straps and lets the router run two
passes; its figures are the final report's, on extracted parasitics.

Runs 13 and 14 are the fourth pass, built by make from the checkout. Run 13
is the bank on the flow of commit 5b4c045, with run 10's figures. Run 14 is
the top with the lanes' clock branches balanced after the tree and the
router let run to the end; its ECO steps and GDS came from later commits of
the flow, and its figures are the final report's.

Runs 15 and 16 are the fifth pass, one build begun by ``make signoff`` on a
clean clone of commit 7612aef. Run 15 is the bank, with the netlist of run
13 byte for byte. Run 16 is the top with wide clock nets split at the tree;
it was built on 7612aef up to detailed routing and on 1e0a888 from its ECO
stage on, and its sign-off ran on 8c7cbc7. Its figures are the final
stage's. Both levels give SIGNOFF PASS in a whole sign-off run, and also
with ``--release``.

Runs 17 and 18 are release 1.0: one ``make signoff NUM_CORES=14`` on a
clean clone of commit 22ef41d, run to its end without a stop. Their final
netlists, databases and parasitics are those of runs 15 and 16 file for
file (the SPEF headers' dates aside), and so are their figures.
