.. ============================================================================
.. top_groute.rst
.. Both levels through global route after the drain fix
.. ============================================================================

Both levels through global route
================================

1 Runs
------

``make bank top NUM_CORES=6`` on the flow of commit ee1a432, with the RTL of
commit 1d18f41 (24 combiner entries, alternating drain output registers,
ports closed from the reset synchronizer). Timing is at the slow corner in
the ``func`` mode with ideal clocks.

2 Placement of the top
----------------------

The first attempt stopped in global placement:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

The placer sized its bins for the whole die, which the banks fill, and they
came out under two rows tall. With 256 bins a side (``place_bin_grid`` in the
top's settings) it converged, and the drain-ready paths of the first
placement were gone.

3 Global route
--------------

After global route the drain outputs read 138 ps short. Their last gate sits
in the spine and its wire crosses the lower bank on M7 to the south edge,
with no rows there for a repeater.

.. code-block:: text

   u_drain.g_column[3].column_present/QN ... _34872_/Y (OA21x2) 397.8
                 888.4  291.2  689.0 ^ drn_data[203] (out)
                                -138.0   slack (VIOLATED)

The flow now repairs on routed parasitics, legalizes and routes again from
scratch, which left -37.9 ps, inside the placement goal of -59 ps but still
a miss. The remaining cause is in the RTL: ``drn_data`` is driven through the
two-register multiplexer rather than straight from a flop, so the port path
carries a gate and the crossing wire. Registering the multiplexed beat (or
placing the two registers beside their pins) is the next fix.

4 Figures
---------

The figures before and after are given in the following table.

============================  ============  ============
Figure                        Bank          Top
============================  ============  ============
Instances                     17,357        40,277
Utilization                   52.9%         (spine)
WNS at placement              +154.7 ps     +17.7 ps
WNS at global route, before   +111.4 ps     -138.0 ps
WNS at global route, after    +111.4 ps     -37.9 ps
TNS at global route, after    0             -252.9 ps
Overflow                      0             0
============================  ============  ============

The spine's congestion map (``pictures/sue_engine_spine_congestion.png``)
is hottest over the middle two columns, 80 to 100% of local capacity, with no
overflow, so the 48 um spine (review finding R9) holds. The layout pictures
are ``pictures/sue_bank_layout.png`` and ``pictures/sue_engine_spine_layout.png``.

5 Not checked
-------------

No clock tree, hold, fast corner, IR drop or detailed route. The SRAMs have
typical-only views with a 10% derate, so every figure here is an estimate.
