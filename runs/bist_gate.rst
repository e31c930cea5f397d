.. ============================================================================
.. bist_gate.rst
.. Memory BIST simulated on the routed netlists
.. ============================================================================

Memory BIST on the netlists
===========================

1 Runs
------

March C- ran on all 40 macros at once in a simulation of the routed top
netlist with eight copies of the routed bank netlist and the project's own
SRAM models. The second pass has no routed top yet, so the top is the first
pass's (run 7, commit 70417db). It holds the same RTL (commit cfaeefd) with
an older layout. These figures are therefore for the first pass's top, and
``make bist_gate`` must be run again on the final build. The netlists are
given in the following table.

=====  ============================================  ===================  ==================
Level  Netlist                                       Written              sha256, first 16
=====  ============================================  ===================  ==================
top    first pass, ``sue_engine/6_final.v``          2026-12-25 08:30     48446c9499bb3134
bank   second pass, run 10, ``sue_bank/6_final.v``   2026-12-25 14:22     7e655f3b6fe9dd0b
=====  ============================================  ===================  ==================

The bench (``tests/bist/bist_gate_tb.sv``) and its runner
(``tests/bist/run_bist.tcl``) ran on commit 692538c, with ``tests/bist`` not
yet committed. The command was the following.

.. code-block:: text

   make bist_gate BUILD_DIR=<scratch> BIST_TOP_NETLIST=<first pass>/sue_engine/6_final.v \
                  BIST_BANK_NETLIST=build/sue_bank/6_final.v

The cells are modelled from the kit's typical Liberty, as in the scan shift
simulation, and simulated without delays in Verilator 5.046 on one thread.
``scan_en`` and ``test_mode`` are held low. The macros use the models in
``models/`` with their fault hooks. The build took 247 s and the five
simulations 178 s.

2 Simulations
-------------

Each simulation starts from random flop and memory contents, or from all
ones, and releases both resets. Each BIST run is checked at the pins
(``mbist_done``, ``mbist_fail``, ``ing_ready``) and through the register
port (COMMAND and STATUS during and after the run, BIST_FAIL_LO and
BIST_FAIL_HI). The simulations are listed in the following table.

============  =====================================================  ========  ======  =======
Simulation    Content                                                Cycles    Time s  Verdict
============  =====================================================  ========  ======  =======
clean         BIST from COMMAND, then from ``mbist_start``, then a      7,623     6.3  PASS
              DRAIN that must read zero
clean_ones    the same from all ones                                    7,623     5.8  PASS
fault         stuck-at-1 in bank 5 table macro 2 (pin start),           8,205     9.6  PASS
              stuck-at-0 in the queue macro of bank 2 (register
              start), then no fault
masked        as fault, with the faults not applied                     8,205     7.7  FAIL, as
                                                                                         required
every_macro   one stuck-at bit in each of the 40 macros in turn,      111,732   148.3  PASS
              both polarities and both starts, then no fault
============  =====================================================  ========  ======  =======

3 Length of a run
-----------------

Every one of the 48 runs took the same number of cycles from the edge that
accepted the command to the rise of ``mbist_done``, whether it was started
from the pin or the register port, with or without a fault. The counts are
given in the following table, in ``clk`` cycles of 1,176 ps.

===================================================  ===========  ========
Interval                                             Cycles       Time
===================================================  ===========  ========
``mbist_start`` rising to ``mbist_done`` rising      2,598        3.06 us
``reg_req`` of the COMMAND write to ``mbist_done``   2,600-2,604  3.06 us
Accepting edge to ``mbist_done`` rising              2,594        3.05 us
Ingress closed (``ing_ready`` low)                   2,608        3.07 us
===================================================  ===========  ========

The specification gives a run as about 2,560 operations plus the quiesce and
the ``BIST_DRAIN`` wait, about 2,600 cycles (3.1 us). The measured 2,594
cycles are 2,560 operations and 34 cycles for the quiesce, the start of the
controller and its result wait of ``BIST_DRAIN`` + 5 = 21 cycles, and agree
with the estimate. Ingress stays closed 14 cycles longer, while the banks'
state is reset and the idle flags settle. The start through the register
port adds the crossing, 6 to 10 cycles from the phase of ``reg_clk``, and
the pin adds its synchronizer, 4 cycles. The same bench on the RTL gave the
same counts.

4 Fault reports
---------------

The fault runs reported exactly the faulty macro. The lines of the fault
simulation are the following.

.. code-block:: text

   fault: stuck-at-1 on read bit 37 of bank 5 table 2 (path u_bank5.u_table_ram2.), enable 1
   fault: stuck-at-0 on read bit 5 of bank 2 queue (path u_bank2.u_queue_ram.), enable 1
   run    bist         start     from_start from_accept   closed  fail_bits   reported
   fault  table_fault  pin             2598        2594     2608  0008000000  bank 5 table 2
   fault  queue_fault  register        2600        2594     2608  0000004000  bank 2 queue
   fault  no_fault     register        2600        2594     2608  0000000000  none

Fail bit 27 is bank 5 macro 2 and bit 14 the queue macro of bank 2, so both
reports name the macro with the fault, and ``mbist_fail`` and
STATUS.BIST_FAIL were high with them. The run after them reported no fault,
so the results are cleared at a start. In every_macro each of the 40 runs set
exactly the fail bit of its macro (``0000000001`` to ``8000000000``).

The masked simulation expects the same failing macros but applies no fault.
The bench fails it, and the runner passes only when it does.

.. code-block:: text

   error: fault: table_fault: mbist_fail 0 (cycle 2749)
   error: fault: table_fault: STATUS 0000000c after the run (cycle 2749)
   error: fault: table_fault: failing macros reported: none; expected: bank 5 table 2 (cycle 2749)
   masked: failed as it must

5 Not checked
-------------

The routed top of the second pass was not simulated, because it does not
exist yet. The simulation has no delays, so it shows the sequence and the
compares but not timing at 850 MHz, which rests on the ``mbist`` mode's
timing runs. Verilator has two states, and no four-state run was made on
the netlists. Icarus does not compile the reference model's package, which
the bench imports for the register map. The fault model forces one read bit
of one macro at every address, so coupling and address faults, and the
queue macro's limit to addresses below 64, are not exercised. The DRAIN
after BIST shows every table row at zero, while the queue macros are not
read back. A start while another command runs, a core reset during BIST
and a pin pulse of the minimum 3 cycles were not simulated on the netlists.
