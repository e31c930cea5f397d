.. ============================================================================
.. second_pass.rst
.. Buses over the banks, the supply grid and the bank's sign-off
.. ============================================================================

Second pass
===========

1 Runs
------

The second pass took the frozen RTL of commit cfaeefd through the flow of
commit 4a94351 and its successors at both levels: the bank by ``make bank``
on 8 and then 14 threads (runs 8 and 10), and the top stage by stage, with
the commands of the flow's make rules, on 8 and then 14 threads against the
views of run 8 (run 9). It answers the first pass's misses at the top (buses through
the channels, IR drop at the bumps, scan hold buffers and the banks'
``scan_in`` pins) and the bank's two electrical misses.

2 Global route over the banks
-----------------------------

In the first pass the drain and ingress buses left their south pins on M7,
dropped to M4 in the die margin and ran round the banks through the
channels, although the bank's abstract obstructs only M1 to M6. The global
router's guides for one drain bit show the detour.

.. code-block:: text

   drn_data[200], first pass (guides, um)
     M7 417.81 0.0  418.38 0.57      pin
     M4 417.81 1.14 472.53 1.71      along the south margin
     M3 471.96 1.14 472.53 100.89    up the east edge
     M2 417.24 100.32 472.53 100.89  back along the spine

The router gave M7 no track over any bank. Its resource table on the first
pass's placed top reads the same with the bank's M6 obstruction removed, with
its implant-layer obstructions removed and with the top's M7 straps removed.
Only with the bank's master typed as a core cell did M7 gain the area of the
banks.

.. code-block:: text

   master type   M7 original resources   wire length
   BLOCK           919,724               621,781 um
   CORE          2,713,962               568,901 um

The flow now types the masters named in ``groute_over_masters`` (the top's
bank) as CORE while the router builds its grid and returns them to BLOCK at
once; the detailed router reads the abstract's obstructions as they are.
With that, ``drn_data[200]`` goes straight up M7 from its pin to the spine.
The top's setup before repair at global route went from -125.5 ps to
-17.8 ps, and after repair (with the 30 ps margin of section 6) from
-64.1 ps to +20.6 ps.

3 Power grid
------------

The top's sign-off drop of 5.58% sat at the banks. The drop analysis draws a
hardened block's current from the middle of each of its supply pin shapes,
so the sixteen VDD straps of each bank carried about 2 mA each into a node on
the bank's centre line, 11.8 um of M6 from the nearest top M7 strap. Trials
on the first pass's final database with sign-off's own load and script showed
what each change is worth.

.. code-block:: text

   grid and sources                                       worst drop  average
   first pass: M8, M9 1.6 um at 10.8 um, one point a strap   39.0 mV    12.1 mV
   sources along each strap under the 16 um pad              28.1 mV     4.4 mV
   M8, M9 widened in place to 4.0 um                         26.8 mV     5.3 mV
   both                                                      22.0 mV     2.2 mV

The cells' worst drop fell to 4.7 mV in the last trial, while the banks'
centre nodes stayed at 20 to 22 mV. The grid now has M8 and M9 straps at the
layers' maximum width of 2.0 um on a 6.0 um pitch, a fifth M7 pair over each
bank's middle standing on its centre line, and bump sources along every
strap under a pad, 1.6 um apart. With the eight banks' load alone on the new
floorplan the worst drop was 9.70 mV (1.39%), and with the spine's cells on
the clock-tree database of a trial run 9.75 mV.

4 Scan order and port buffers
-----------------------------

The top's chains now pass the bank's chain first, so each bank ``scan_in``
keeps the net that the RTL gives it, and the equivalence checks have no
rewired macro input to report. Within each chain, flops of one clock net are
walked together and the walk moves to the nearest unfinished group only when
a group is done. Hold buffers after the clock tree fell as follows.

.. code-block:: text

   level  first pass  second pass
   bank        1,067          603
   top        12,079        3,896

Both levels buffer every port after stitching (bank 67 inputs and 75
outputs, top 578 and 311), and repair before detailed routing keeps a 20%
slew and capacitance margin.

5 Bank
------

The bank routed clean in 55 minutes of detailed routing and signed off.

.. code-block:: text

   stage   instances  cell um2  util   setup slow  hold slow  hold fast  markers
   place   17,499     2,297.6   53.0%  +153.7      -          -          -
   cts     18,376     2,404.7   54.0%  +105.8      +40.0      +15.0      -
   route   45,960     2,406.3   54.1%  +64.8       +40.1      +15.1      0
   final   45,960     2,406.3   54.1%  +58.6       +36.6      +11.8      -

   SIGNOFF PASS sue_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

The first sign-off run of this bank failed only because its two pending rows
no longer matched a failure; with the rows removed, the whole run passed.
Its figures: setup +58.6 ps (SS), hold +11.8 ps (FF), IR drop 0.35%, clock
skew 35.1 ps, port skew 12.5 ps, clock slew 32.6 ps, 0 router markers. The
scan shift simulation passed both chains (1,050 flops each, three start
states).

6 Top
-----

The top was placed and its clock tree built against the second bank's
views. Timing after global route reads as follows, with the first pass for
comparison.

.. code-block:: text

   stage                       first pass        second pass
   place, setup                +1.2 ps           +13.9 ps
   cts, setup / hold fast      +20.1 / +14.1     +31.0 / +14.9
   hold buffers after cts      12,079            3,896
   groute, setup unrepaired    -125.5 ps         -17.8 ps
   groute, setup repaired      -64.1 ps          +20.6 ps
   groute, hold fast           -2.3 ps           +5.1 ps
   overflow                    0                 0

A first route of this clock-tree database, repaired with the 10 ps setup
margin of the first pass, read -23.7 ps after the second global route, at
the enables of the ingress lanes' clock gates. The lane's valid input has
530 ps of input delay from the flops' mean clock arrival (584 ps), and the
gate is clocked 200 ps earlier than its flops, so about 360 ps remain for
the logic and the wire from the port at the centre of the south edge.

.. code-block:: text

   ing_valid (in)                                1163.6
   input9784/Y (BUFx12f)   ... OR2x6, two wire buffers
   u_ingress.g_lane[1].u_write_gate.u_icg/ENA    1501.0
   clock network delay at the gate                381.0
   library setup time                             -44.7
   slack (VIOLATED)                               -23.7

That route was stopped, the margin was raised to 30 ps and the clock tree
and route stage were run again, which gave the +20.6 ps above.

Detailed routing did not finish. The router's first pass left 18,911
markers after 48 minutes on 14 threads (18,553 in the first pass of the
design), and its second pass stood at 40% with 12,121 markers after 31
minutes. At that rate its eight passes would have taken several hours more, so
the route stage was stopped and no routed top database exists for this
pass. The global router found ample room in the spine (use of 19% on M2,
16% on M3, 24% on M4, 4% on M5, 18% on M6 and 8% on M7), so the time goes
to the detailed router's own work in the spine, which the next pass must
find from its markers by type and place before changing the floorplan or
the settings.

An early sign-off run on the placed top (``signoff run --early``) passed
lock, placement (taps), exceptions, constrained and sdc.

7 ECO stage
-----------

An ECO stage now stands between routing and the final stage. It extracts
the routed database in a session of its own, repairs setup and hold to the
level's margins only where the extracted timing misses them, legalizes only
the new and changed cells and reroutes the nets on them. On the bank it
found nothing to repair, and the bank's GDS, DEF, netlist and views came out
identical to those of the run before it. A trial on the bank with a forced
75 ps margin swapped two cells; the router's first pass over the whole bank
then left 283 markers and took about as long as a pass of a fresh route.
The trial was stopped in the router's second pass, so the stage's repair
path has not been seen to end clean.

8 Bank supply grid
------------------

The bank's own IR check read 0.80% on VDD under the workload against its
0.5% share, and 0.31% on VSS. The worst point lay west of the queue macro at
the top of the bank. The core grid's VDD M5 strap at x = 54.86 um stood
0.040 um from the queue macro's 2 um halo, under the M5 spacing of 0.072 um,
so pdngen cut it short at y = 62.4 um and the rows beside the macro above
that height drew their current through about 5 um of M1 and M2 rail. Trials
on the routed bank, with the grid rebuilt and the check's own load, gave
the following.

.. code-block:: text

   trial                        VDD worst          VSS worst          M5 tracks taken
   as built (offset 0.300)      5.59 mV  0.798%    2.14 mV  0.306%     8.2%
   M5 pitch 2.7                 2.19 mV  0.312%    1.21 mV  0.172%    17.6%
   M5 width 0.216               3.81 mV  0.544%    1.77 mV  0.252%    11.6%
   M5 offset 0.252              2.61 mV  0.372%    2.14 mV  0.306%     8.3%

The core M5 straps now start one track lower (offset 0.252 um), which keeps
that strap 0.088 um clear of the halo and costs about 0.1% of the M5 tracks.
The fix rests on the queue macro's place: a floorplan that moves it can cut
a strap again. The bank was then routed again from its floorplan.

.. code-block:: text

   stage   instances  cell um2  util   setup slow  hold slow  hold fast  markers
   place   17,500     2,297.5   53.0%  +154.8      -          -          -
   cts     18,422     2,408.0   54.1%  +129.7      +39.3      +15.0      -
   route   45,938     2,409.4   54.1%  +92.8       +39.6      +14.9      0
   eco     45,938     2,409.4   54.1%  +90.7       +38.2      +7.7       -

The whole sign-off run on this bank's routed GDS passed.

.. code-block:: text

   SIGNOFF PASS sue_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults
   setup +90.7 ps (SS), hold +7.7 ps (FF), IR drop 0.28%, clock latency
   207 ps, clock skew 32.8 ps, port skew 11.9 ps, clock slew 40.4 ps,
   17,215 cells, 54.1% utilization, 0 router markers

The project's own checks on it gave the following. The power check ran with
the first pass's top (its routed database, netlist, SPEF and bump list,
against the configuration that named those bumps), since the second pass
has no routed top, so only its bank figures are quoted here.

.. code-block:: text

   check              result
   scan shift         PASS, 2 chains of 1,050 flops, three start states
   four-state         PASS
   IR, workload       VDD 0.39%, VSS 0.31% (limit 0.5%)
   IR, BIST           VDD 0.27%, VSS 0.31%

The bank's VDD map under the workload is ``pictures/sue_bank_ir_workload_vdd.png``
(worst 2.7 mV, at the top edge beside the queue macro), and its routed
layout ``pictures/sue_bank_routed.png``. The drops rest on the given SRAM
powers, so they are estimates.

9 Not done
----------

No top of the second pass was routed, so the top has no sign-off run, flat
timing, scan shift simulation, physical check or power check on its second
pass, and every top row of the pending list keeps its first-pass figure.
The top's stage table row for routing holds the global-route figures of a
stage stopped in detailed routing. ``make signoff`` was not timed from a
clean checkout. The ECO stage's repair path was not seen to end clean.
