.. ============================================================================
.. first_placement.rst
.. First placement of both levels and the drain-ready fix
.. ============================================================================

First placement of both levels
==============================

1 Runs
------

The bank was taken through ``make place groute BLOCK=sue_bank`` with 24 combiner
entries (commit 27de750), and the top through the same stages with the eight
banks as abstracts written from the placed bank (views of the slow and fast
corners, one corner per session). Timing is read at the slow corner with the
``func`` constraints, ideal clocks and placement parasitics; scan flops and
clock gates are in, 5% OCV and 35 ps uncertainty are applied.

2 Bank
------

The bank met its placement target at once. The report lines are the
following.

.. code-block:: text

   instances 17607  cell_area_um2 2357.4  macro_area_um2 3043.0  utilization 0.5304
   setup_wns_ps 187.5  setup_tns_ps 0.0            (place, func)
   overflow 0  setup_wns_ps 167.0                   (global route)

The deepest bank paths are the FP32 adder's second stage through the
normalizer into the combiner's entry sums, and the victim-eligibility
reductions over 24 entries into the entry index enables (18 to 20 cells).

3 Top
-----

The top missed by 215 ps, all of it on one input.

.. code-block:: text

   Startpoint: drn_ready (input port clocked by clk)
   Endpoint: drn_data[187]$_DFFE_PP_
                      530.0  530.0 ^ input external delay
        ...  ten buffers across the die ...
                             1323.9   data arrival time
                             1108.7   data required time
                             -215.2   slack (VIOLATED)

   endpoints below zero:  156 drn_data[*]  2 u_drain.beats_out[*]  4 u_drain.read_pointer[*]

The plan's output stage held its beat by a multiplexer on the present
``drn_ready``, so the port, which arrives 530 ps into the cycle, had to reach
all 256 output flops, spread under the four columns. No placement setting
shortens a 250 um fan-out tree to 500 ps, so the RTL was changed (commit
5dcbd9d). The beat is now presented from one of two registers that take
turns; the drain FIFO refills the one that is not presented, from registered
state alone, and ``drn_ready`` reaches only a copy of the presented index at
each column and two held flags. The port behaviour is unchanged, and the
bench's drain runs with random and long back-pressure pass.

Every other top path had margin at this stage: the register-to-register
paths of the crossbar, which cross up to about 360 um of spine in one
cycle, and the crossing paths (442 ps of their 1,176 ps bound).

4 Global route of the top
-------------------------

The top's global route reported no overflow. The spine's congestion map
(``pictures/sue_engine_spine_congestion.png``) shows 80 to 100% usage over
the middle two columns, where the hashed broadcast and the crossbar's slots
meet, and about 50% at the ends. The spine's height of 48 um is therefore
about right; it was not trimmed.

5 Not done
----------

No clock tree, hold repair or detailed routing was run on either level. The
figures rest on placement parasitics and the SRAMs' typical-only views with
a 10% derate, and are estimates until the routed and extracted run.
