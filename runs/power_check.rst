.. ============================================================================
.. power_check.rst
.. Idle power, clock groups and IR maps on runs 10 and 7
.. ============================================================================

Power check on runs 10 and 7
============================

1 Run
-----

The power check measured the bank of run 10 (``build/sue_bank``, commit
895b90e) with the routed top of run 7 (first pass, commit 70417db), since no
top of the second pass is routed. It ran as ``make power`` on a build folder
that links those two levels. The top's bumps are those of its own build, so
the check ran on a copy of the checkout whose sign-off sources name those
bumps, as in the second pass. On the checkout itself it stops at once,
because the sources of the second pass's grid differ from those bumps. The
gate-level testbench gave the following windows, and each load's activity
was counted over its window on the routed netlists.

.. code-block:: text

   idle      bench run +test=idle, 2000 cycles from 109.074 to 2461.074 ns
   workload  bench run +test=workload, 1500 cycles from 724.122 to 2488.122 ns
   bist      bench run +test=bist, 2598 cycles from 34.986 to 3089.940 ns

On two threads the run took 34 minutes: 791 s to build the simulation model,
502 s for the three loads (each run once for its window and once to count),
72 s and 275 s for the power sessions of the bank and the top, and 385 s for
the eight IR sessions. A second run from the same activity gave the same
figures.

2 Clock-group table
-------------------

The specification's table of clock groups had been written from the plan
before synthesis, and gave 4.66 mW at idle. The check read 6.58 mW and
reported four groups whose clocks run at idle where the table had them
stopped.

.. code-block:: text

   group                              flops  clocked  idle mW  table
   Crossbar slots                      5952       8%    0.858   0.00
   Counters and BIST results            304     100%    0.547   0.00
   BIST controller and column stages    112     100%    0.215   0.00
   BIST compare and fail bits (bank)    192     100%    0.484   0.00

The flops that run in these groups have no gate in the RTL. The crossbar's
slot counts, their lane-side copies, its pointers and its round-robin masks
are clocked every cycle, while its slot entries are gated, so its row was
split in two. The engine's idle power is 8.70% of its full-load cell power,
within the 15% limit, so no gate was added and the table was written again
from the measurement. The check now also fails where a row differs from the
measurement, which it only reported before. With the earlier table, and an
engine figure of 4.66 mW in the table by level, it fails on 23 rows and on
both of that figure's columns. The new tables are given in the
specification's Clock gating section.

.. code-block:: text

   level    idle mW   full mW  ratio %
   bank       0.368     7.466     4.93
   top        3.635    15.864    22.92   not judged
   engine     6.578    75.595     8.70

The top's own cells idle at 22.9% of their own full load, because the trunk
and the free-running groups of the top are a large part of a small total.
The limit is read for the engine, whose top never runs without its banks.

3 IR drop
---------

Every drop rests on the given SRAM powers and is an estimate. The bank meets
its 0.5% share. The first pass's top misses its 1.9% share and the sum of
both levels misses 2.4%, on the first pass's grid, which the second pass
replaced.

.. code-block:: text

   level  load      net  drop mV  drop %  limit %  worst at
   bank   workload  VDD    2.701   0.386     0.50  hold2823 (51.76, 92.07)
   bank   workload  VSS    2.196   0.314     0.50  delaybuf_10_clk (67.93, 83.16)
   bank   bist      VDD    1.914   0.273     0.50  delaybuf_10_clk (67.93, 82.89)
   bank   bist      VSS    2.161   0.309     0.50  delaybuf_10_clk (67.93, 83.16)
   top    workload  VDD   29.504   4.215     1.90  u_bank4 (61.07, 196.74)
   top    workload  VSS   21.131   3.019     1.90  u_bank4 (61.06, 194.44)
   top    bist      VDD   20.768   2.967     1.90  u_bank4 (61.07, 196.74)
   top    bist      VSS   14.824   2.118     1.90  u_bank4 (61.06, 194.44)
   both   workload  VDD   32.205   4.601     2.40  u_bank4 (61.07, 196.74)
   both   workload  VSS   23.327   3.332     2.40  u_bank4 (61.06, 194.44)
   both   bist      VDD   22.682   3.240     2.40  u_bank4 (61.07, 196.74)
   both   bist      VSS   16.985   2.426     2.40  u_bank4 (61.06, 194.44)

Each map marks its worst drop, and names its load, window and activity
file and the instance powers it used. The maps of both levels label each
bank copy with the top's drop at its node, the bank's own worst drop and
their sum.

4 Not done
----------

No top of the second pass has been measured, so the top rows of the
clock-group table, the trunk, the leakage, the totals and every top and
combined drop must be measured again on the final top with ``make power``.
