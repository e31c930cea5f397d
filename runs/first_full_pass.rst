.. ============================================================================
.. first_full_pass.rst
.. Both levels from placement to GDS and sign-off
.. ============================================================================

First full pass to GDS
======================

1 Runs
------

The RTL of commit cfaeefd was taken from placement to GDS at both levels by
``make bank top`` on the flow of commit 3f97c8c (bank, 8 threads) and of the
commit that lands this record (top, 14 threads for routing), then through a
whole ``signoff run`` at each level. The bank came first, since the top is
placed and timed against the bank's routed views. Clock trees, timing repair
and all figures below are at the slow (SS, 0.63 V, 100 C) and fast corners
together; the SRAMs have typical views only, derated by 10%.

2 Bank
------

The bank routed clean on M2 to M6 in one run. Its clock tree hangs each
SRAM clock pin on the register tree through the SRAM's own clock gate, which
the tree builder balances as a sink of its own. Hold repair after the tree
inserted 1,067 buffers, almost all on scan paths between neighbouring
flops, where the shift path is a bare QN to SI connection.

.. code-block:: text

   stage   instances  cell um2  util   setup slow  hold slow  hold fast  overflow  markers
   place   17,357     2,287.2   52.9%  +154.7      -          -          -         -
   cts     18,698     2,428.2   54.3%  +106.7      +36.8      +15.0      -         -
   route   46,349     2,430.0   54.3%  +74.8       +37.8      +13.0      0         0
   final   46,349     2,430.0   54.3%  +66.5       +32.1      +10.8      -         -

The instance count from routing on includes fill and decap. Clock insertion
is about 206 ps at the slow corner and 125 ps at the fast one, from the
partition's ``clk`` pin to its flops. Detailed routing took 55 minutes of the
run's 62 (five passes, 6,372 markers after the first and none after the
fifth). The timing views were then written from the routed database with
its extracted parasitics and propagated clocks, one corner a session, from
an SDC with no driving cell.

The whole sign-off run failed on two checks, and passed 25.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/SS: 1 pins over; worst _15017_/Y 0.3533 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
              in_valid, scan_out[0], scan_out[1]
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=bist_fault: ... BIST with a table fault: mbist_fail 0
   PASS  slack 54 of 54, clocks 15 of 15, routing 6 of 6, drc 3 of 3, lvs 7 of 7,
         ir 2 of 2, equiv 6 of 6, rtl 6 of 6, mutants 2 of 2, coverage 3 of 3

The gate-level failure was the bench's, not the netlist's. The fault
injection picks an SRAM by its instance path, and gate-level simulation names
a flattened macro ``\u_u_table_ram2.u_macro``, which the path did not match,
so no fault was planted. With the match corrected (commit 98732b6) gatesim
passed 24 of 24.

The slew miss is one inverter whose load grew once the wires were extracted,
and the three bare ports come from a flow that buffers no port. An ECO on
the routed bank (port buffers, repair on extracted parasitics, incremental
global route, detailed route) was tried and dropped: the detailed router
reopened every net, and its first pass ended with 556,133 markers. Both
misses stand in the pending list, and the next pass repairs them before
routing.

3 Top
-----

The top was placed against the routed bank's views. The tree builder put
the eight banks and the 192 clock gates on one tree and the 1,185 free flops
on another, and delayed the flops by about 300 ps to match the banks' own
insertion. The flops' latency came to 560 ps at the slow corner and 340 ps
at the fast corner, and 7,864 endpoints missed hold by up to 97 ps after the
tree, nearly all of them scan paths from a free flop into a gated one. Hold
repair stopped at its buffer limit (RSZ-0060) with 20%, and with 50% it
inserted 12,079 buffers.

.. code-block:: text

   stage   instances  cell um2  setup slow  hold slow  hold fast  overflow
   place   40,238     6,594.3   +1.2        -          -          -
   cts     53,737     7,799.4   +20.1       +17.9      +14.1      -
   groute  132,958    7,846.0   -64.1       +4.0       -2.3       0

The setup miss at global route is the drain output. The last gate of each
``drn_data`` bit sits in the spine and drives the wire across the lower bank
to its pin on the south edge with no repeater, since the bank leaves no row
on the way.

.. code-block:: text

   u_drain.g_column[3].column_present/QN ...
      52.5  271.9   54.6   897.6 ^ _34881_/Y (OA21x2_ASAP7_75t_SL)
           809.6  265.9  1163.5 ^ drn_data[200] (out)
                          -64.1   slack (VIOLATED)

A gate less in the RTL would leave the same wire, so the cause is in the
floorplan. Rows in the die margin under each lower bank would let the drain's
output registers stand beside their pins.

One detailed-routing pass over the top took about 45 minutes, so the first
pass stops the router after its third pass (``droute_iterations`` of 2 in the
top's settings, the index of the last pass) and takes the markers that remain
to sign-off. The passes left 18,553, 2,780 and 2,239 markers.

After routing the top reads as follows in the flow's final report, with its
own extracted parasitics.

.. code-block:: text

   stage   instances  cell um2  setup slow  TNS     hold slow  hold fast  markers
   route   132,958    7,846.0   -64.1       -758.1  +4.0       -2.3       2,239
   final   132,958    7,846.0   -71.6       -628.2  -2.9       -5.3       -

   markers by type: Lef58EolKeepOut 810, Recheck 507, Metal Spacing 466,
   Lef58SpacingEndOfLine 177, Short 169, Lef58CutSpacingTable 109, Cut Short 1

The routed picture shows where the drain and ingress wires went. Over the
banks, M7 is taken by the banks' own supply straps, so the buses leave the
spine down the 8 um channels and along the south margin on the lower layers,
rather than straight across each lower bank on M7. That is the extra wire
delay in the drain paths above. Fewer, wider M7 straps over the banks, or
bus tracks kept free between them, would restore the planned route.

The register clock meets at +1,990.8 ps. The top's flops are on the clock
about 300 ps after the banks' clock pins, which the banks' own 206 ps of
insertion and the tree's balancing call for.

The top's whole sign-off run on its routed GDS gave the following, with the
bank's run (OPEN) read as its macro's. The crossings and the top's bump
sources were first judged in this run.

.. code-block:: text

   PASS  placement, size, grid, structure, design, macros, parasitics, corners,
         bench 16 of 16, coverage, power, gatesim 24 of 24, exceptions,
         constrained, sdc 30 of 30
   FAIL  crossings    2 of 4   1794 crossings with no [[crossing]] entry
   FAIL  electrical   0 of 19  slew/func/SS: 370 pins over; worst
                               u_ingress.g_lane[0].write_value[14]/D 0.4914 ns
   FAIL  slack       43 of 54  output_setup/func/SS: -0.073971 ns, column_present/QN
                               to drn_data[200]; hold/func/SS: -0.001826 ns,
                               ing_data[439] to u_ingress.g_lane[6].write_value[23]/D
   FAIL  equiv        5 of 6   16 of 560 macro inputs differ: u_bank7/scan_in[0] ...
   FAIL  rtl          5 of 6   the same 16 macro inputs
   FAIL  lvs          6 of 7   96 shorts
   FAIL  ir           0 of 2   drop/VDD: 5.5757 % (at most 1.9), at u_bank4
   FAIL  routing      4 of 30  Lef58EolKeepOut/M2 534, Lef58SpacingEndOfLine/M2 111, ...
   FAIL  clocks      19 of 24  port_skew/func/SS: 0.060273 ns (at most 0.0588);
                               slew/func/TT: 104.75 ps (at most 60), 28 pins over
   FAIL  drc          3 of 14  M4.S.2 56, M4.S.1 40, M4.AUX.3 30, V4.S.1-2-3 17, ...
                               on 240 of the die's 1200 windows
   OPEN  levels       0 of 1   the bank's run is OPEN
   PASS  mutants, goals 2 of 2
   SIGNOFF FAIL sue_engine: 18 passed; failed: equiv, rtl, crossings, routing,
         ir, drc, lvs, slack, clocks, electrical; open: levels

The crossings are the register port's request and acknowledge, the held
request fields and read data, the BIST start pin and the two resets, all as
the plan has them; the configuration had no entry for them. With the four
entries now in the top's configuration, ``signoff run --only crossings``
passed. The equivalence and RTL checks compare the banks' ``scan_in`` pins,
which the RTL ties low and the scan stitching wires into the chains;
``[[inserted]]`` names only ports, so these stand in the pending list. Every
other failure is one of the layout misses above: the unfinished routing
(routing, lvs), the bus wires through the channels (electrical, slack), the
delay chains of the tree (clocks) and the M8 and M9 straps (ir).

4 Figures of the own checks
---------------------------

On the final bank, the scan shift simulation passed both chains (1,050 flops
each, three start states, 65 s), the four-state check passed, and the power
check gave idle at 4.9% of full-load cell power and an IR drop of 0.80% on
VDD under the workload (0.32% under BIST), over the bank's 0.5% limit. On the
top's clock-tree database the power check gave idle at 8.7% with eight banks,
and IR drops of 4.2% (VDD) and 3.0% (VSS) under the workload and 3.0% and
2.1% under BIST, against 1.9%. The clock-group table of the specification
gives 4.66 mW of idle power where 6.53 mW was measured: the crossbar slot
counters, the BIST results and compare bits and the top's counters run free
at idle.

Flat timing of the final top with eight copies of the final bank, each
with the bank's SPEF, failed in func and mbist at both corners (shift
passed): setup by 72.9 ps at 38 drain endpoints at SS, and hold by 2.4 ps
(SS) and 1.2 ps (FF) at one endpoint, close to sign-off's own figures for
the top. The power check on both final databases gave idle at
8.69% of full-load cell power for the top with eight banks (6.58 mW against
75.7 mW), and the drops of the first paragraph within 0.03 points.

On the final top netlist with eight copies of the final bank netlist, the
scan shift simulation passed all 17 chains (27,461 flops, 1,711 or 1,712 on
each core chain and 80 on the register clock's, 278 s). On both final
databases the physical check met every limit: SLVT at 5.9% of
the bank's cells, 1.4% of the top's and 4.7% over all levels, the bank at
54.3% utilization, the die at 477.36 x 247.86 um and every channel at
8.316 um. The top's flops see 463 to 585 ps of insertion at the slow corner
(skew 122 ps) and 276 to 347 ps at the fast one (71 ps), the banks' clock
pins 218 to 273 ps and 135 to 165 ps.

5 Not done
----------

No ECO closed the bank's misses and no second pass was made at either
level. The top's sign-off run was made once, before its crossings had entries, and
was not repeated with them; it took 86 minutes, 60 of them in drc. ``make signoff`` has not been
timed from a clean checkout; the stages of this pass took 62 minutes for the
bank (55 of them in detailed routing) and 2 hours 26 minutes for the top
(2 hours 10 minutes in the route stage), and the bank's whole sign-off run 31
minutes.
