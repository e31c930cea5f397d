.. ============================================================================
.. mutant_survivors.rst
.. Tests for the mutants that survived the bench
.. ============================================================================

Surviving mutants
=================

1 Runs
------

Sign-off's mutant check was run at both levels with ``signoff run CONFIG
--only lock,design,bench,mutants -j 2``, first on the bench of commit 692538c
and then on the bench with the tests below. The draw follows the RTL, which
did not change, so it is the same in both runs except for the replacements of
mutants once proved equivalent (section 4). The first run left three
survivors in the bank and five in the top, and bank mutant 99 was caught only
by a seeded random stream of the pipeline run.

The mutants are given in the following table, with the change as sign-off
reports it.

=====  =====  ==========================================================================
Level  No.    Change
=====  =====  ==========================================================================
bank   2      ``scan_en`` stuck at 1 at pin SE of ``u_combiner.u_operand_gate``
bank   21     ``u_combiner.u_operand_gate.enable`` stuck at 1
bank   99     ``new_count[1]`` inverted where combiner entry 17 is written
bank   109    the table pipeline's part of ``u_table.busy`` stuck at 0
top    27     ``u_bank4.u_table.bist_queue_d`` set instead of cleared by ``clear``
top    28     ``count_active | ~count_zero[i]`` inverted in ``u_bank5.u_combiner``
top    32     ``clear`` no longer clears ``u_bank2.u_table.out_valid``
top    90     ``stored`` stuck at 0 in ``u_bank6.u_queue.busy``
top    91     ``entry_key == row_r`` stuck at 1 in ``u_bank7.u_combiner.leaving_row``
=====  =====  ==========================================================================

2 Causes and tests
------------------

Bank mutants 2 and 21 and top mutant 28 hold a clock gate open. With 2 and 21
the combiner's operand registers load in every idle cycle, and with 28 the
combiner's control flops are clocked with an unchanged next state. The
countdowns that ``count_active`` covers never run without a row in flight, so
``count_active`` is redundant with ``flight_valid``. Nothing reaches a port in
either case. The checker build of the bench now binds an activity monitor into
every clock gate, and the idle run fails on any gated edge in its 2,000-cycle
window::

   error: idle: 16000 clock gate edges while idle, the first at sue_tb.dut.u_bank0.u_combiner.u_operand_gate.u_icg.u_gate_activity
   error: idle: 2000 clock gate edges while idle, the first at sue_tb.dut.u_bank5.u_combiner.u_control_gate.u_icg.u_gate_activity

Bank mutant 99 changes the countdown that entry 17 takes when it is
allocated: 2 becomes 0 and 0 becomes 2. The pipeline run now takes every entry
from 1 to 23 in turn through a directed case. The entries below it hold rows of
macro 3, so the write in stage A2 blocks them, and the entry next to it holds
an index G on another macro. Six pairs follow back to back (macro 3, the twin
of G, macro 3, G, G and one more). The second G finds the first one busy and is
allocated in the entry under test while the twin's row is in stage D. Evicted
at once, its read overtakes the twin's write, and the drain shows the twin's
update lost::

   error: pipeline: drain beat 193 slot 0: index 3101 (bank 0, macro 1, row 48, half 1) seen 00000000, expected 00001102

Bank mutant 109 lets the idle flag rise while updates are still between read
and write. The commands run now flushes 24 entries on distinct rows with their
macros in turn, which evicts one entry a cycle, and requires the FLUSH to take
exactly 26 cycles more than an empty one. The mutant ends it 4 cycles early::

   FLUSH of 24 entries on distinct rows: 22 cycles more than an empty FLUSH
   error: commands: FLUSH of 24 entries on distinct rows took 22 cycles more than an empty one, too few to write them all

The checker build also fails when a bank writes a table macro while its idle
flag is high, which catches the same change in every run that flushes.

Top mutant 90 stops the queue's clock while a pair is stored but not yet read.
The pipeline run now fills every combiner with rows of macro 3 and sends six
more of them back to back. The fifth waits four cycles on the blocked macro,
and the sixth is stored in the queue behind it with nothing after it. The
mutant leaves that pair in the queue::

   error: pipeline: drain beat 1655 slot 2: index 10064 (bank 6, macro 3, row 157, half 0) seen 00000000, expected 0000001e

Top mutant 91 makes one entry ineligible in every cycle after an eviction. A
FLUSH can then evict it only after a cycle without one, so the FLUSH of 24
distinct rows takes 4 cycles longer and fails the same check::

   FLUSH of 24 entries on distinct rows: 30 cycles more than an empty FLUSH
   error: commands: FLUSH of 24 entries on distinct rows took 30 cycles more than an empty one, over one entry a cycle

3 Misses
--------

Top mutants 27 and 32 still survive. Each changes a bank output only in a
cycle that the top ignores. With 27, bank 4 sets its queue macro's BIST fail
bit in the first cycle after a reset or a BIST run ends. The top captures the
bits only at the end of a run, and a run clears them when it starts. With 32,
bank 2 raises ``out_valid`` for one cycle under a reset in mid-drain, while the
drain column is held in the same reset. The checker build binds a monitor to
the ports of every bank, which requires every bank output at its reset value
from the second edge of the bank's reset and BIST fail bits to rise only in a
BIST run. With either change made by hand in a scratch copy of the RTL, the
core_reset run fails on it::

   error: check: bank 0: BIST fail bits 10000 rose outside BIST
   error: check: bank 0: output not at its reset value under reset (credit 0, idle 0, hit 0, out_valid 1, bist_fail 00000)

Sign-off flattens the top before it inserts a mutant, so no bank boundary is
left to bind to, and mutant 27 survives at the top. Mutant 32 is no longer
drawn. It was the replacement for mutant 31, itself the replacement for
mutant 23, which holds an entry's clock gate open and was proved equivalent.
The idle run now catches mutant 23, so neither replacement is drawn, and
mutant 32 would survive if it were. The bank's own draw leaves the bank
boundary in place, so the same changes are caught there.

A checker bound into ``sue_engine`` itself was tried for mutant 27. It
watched the top's nets to the bank pins (``column_rst_n``, ``bank_bist_fail``
and the other bank outputs) with the same two rules, and took a BIST run to
last from the controller's start until ``mbist_done`` rises, as the interface
specification defines it (section 7). A bind that finds no such nets connects
undriven wires and would pass, so the checker also required every column
reset to be high once ``rst_n`` had been high for five edges. The idle and
core_reset runs passed with it on the RTL, as did bist and bist_fault. In a
scratch copy of the RTL with mutant 27 made in bank 4 alone, and bank 4 given
its own module name so that the bank monitor did not bind to it, both runs
failed on the new checker::

   error: check: top: bank 4: BIST fail bits 10000 rose outside a BIST run (34.692 ns)

Sign-off's mutant build cannot carry it. The flattened netlist that sign-off
simulates names only the top's ports, the clock gate and macro instances and
the crossbar's memories. No net of the top keeps its name, so the checker's
nets were undriven, and the run with no mutant failed in
``signoff run signoff/sue_engine.toml --only lock,design,bench,mutants -j 1``::

   ERROR mutants      0 of 1 items passed, 536 s
           error run: with no mutant on, run test=idle of sue_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2102 errors in test idle, after: error: check: top: column resets 0000 low with rst_n high for 5 edges (34.692 ns)

The checker was taken out again. Mutant 27 changes only ungated flops between
bank 4's compare and the BIST controller, so no port, clock gate or macro pin
of the flattened top shows it, and it stays a miss at the top. Sign-off's
release run lists it in its ``mutants/mutants.csv`` as::

   27,all,survived,,"rtl/sue_bank_table.sv:171: bit 0 of a constant inverted in 'if (clear) begin', in the logic of u_bank4.u_table.bist_queue_d"

Its mutated netlist applies the change as ``1'h0 ^ on[27]`` in the clear arm
of bank 4's mux for ``bist_queue_d``, where ``on`` is set by
``+signoff_mutant=27``, so the flop loads 1 in place of 0 under ``clear``.
Sign-off's own equivalence proof of the whole flattened top (dprove, then pdr)
stopped undecided at its CPU limit, and sign-off counts the mutant as a
survivor.

A proof on a cut of the top now shows that no output of ``sue_engine`` differs
with it. ``bash tests/formal/run_mutant27.sh`` copies the RTL into its build
folder, sets the constant on line 176 of ``sue_bank_table.sv`` to ``1'b1``
and builds a cut of each copy with ``tests/formal/sue_cut27.tcl``, which reads
the RTL with sign-off's options.
In the flattened top the forward cone of bank 4's ``bist_queue_d`` holds
exactly eight registers (bank 4's ``bist_fail``, column 0's
``bist_fail_seen``, ``mid_bist_fail``, ``west_bist_fail``, the controller's
``fail`` and ``fail_bits``, ``core_rdata`` and ``reg_rdata``) and reaches only
``mbist_fail`` and ``reg_rdata``. The cut removes banks 0 to 3 and 5 to 7, the
ingress, crossbar, drain and sequencer, and in bank 4 the combiner, queue,
macros, adder and clock gates. No input of a removed instance lies in the
cone. Their outputs and the gated register ``background_d`` become inputs
that the miter (``tests/formal/sue_mutant27_miter.sv``) shares between the
copies, and these take every value that the removed logic could drive. The
cut keeps the reset tree, the BIST controller, the spine relay and return
registers, the column controls, bank 4's boundary registers and BIST compare,
the register file and the register block, 77 registers in each copy, and the
two cuts differ only in that mux.

``tests/formal/mutant27.sby`` proves the miter by k-induction on smtbmc z3
with ``clk`` and ``reg_clk`` both free. Both copies start in one arbitrary
state and see ``rst_n`` low for the first two ``clk`` edges. The invariant
pairs every other register of the copies and ties the difference to the
controller. A difference in the queue compare flag, or in fail bit 24 on its
way back, may stand only in IDLE, CLEAR or the first cycles of element 0 (up
to address 0, 2, 3, 4 and 5 along the path), while the run's own clear is
still on its way to bank 4. The capture in SETTLE never sees it.

The runs of ``bash tests/formal/run_mutant27.sh --demo`` are given in the
following table. The last three must fail, and the script exits with 0 only
when every run gives its verdict.

============  ===================================================  =======  =====
Task          Miter                                                Verdict  Time
============  ===================================================  =======  =====
prove         mutant 27                                            PASS     8 s
exposed       mutant 27, bank 4's fail bits compared as well       FAIL     5 s
no_invariant  mutant 27, invariant left out                        UNKNOWN  6 s
visible       ``bist_queue_d <= ~bist_queue_r`` in place of it     FAIL     139 s
============  ===================================================  =======  =====

The proof and the demo end with these lines::

   [mutant27_prove] summary: engine_0 (smtbmc z3) returned pass for basecase
   [mutant27_prove] summary: engine_0 (smtbmc z3) returned pass for induction
   [mutant27_prove] summary: successful proof by k-induction.
   MUTANT27 PASS: mutant 27 changes no output of the cut (proof PASS)
   [mutant27_exposed] summary:   failed assertion sue_mutant27_miter._witness_.check_2590 at sue_mutant27_miter.sv:269.7-269.30 step 3
   [mutant27_no_invariant] summary: engine_0 (smtbmc z3) returned FAIL for induction
   [mutant27_visible] summary:   failed assertion sue_mutant27_miter._witness_.check_2660 at sue_mutant27_miter.sv:296.7-296.46 step 11

In the exposed run bank 4's fail bits read 10000 in the mutant and 00000 in
the original two edges after the start. The visible mutant breaks the
invariant in a reachable state, with the queue compare flag differing at
address 1 of element 0. The script takes 23 s, and 173 s with the demo.

The proof holds only after a core reset. Without the two edges of ``rst_n``
low, a start with bank 4's ``bist_end_q`` high and the controller in SETTLE
gives different fail bits at step 11, a state that no reset chip reaches. The
visible mutant was not carried to ``mbist_fail`` itself, because a March C-
run takes about 2,590 ``clk`` cycles and bounded model checking came nowhere
near that depth (abc bmc3 reached frame 170 in 29 minutes on a first,
single-clock form of the miter). The cone and the cut rest on Yosys's reading
of the RTL, as sign-off's mutants do, and the synchronizers are modelled as
plain flops. The script is not run by CI or ``make signoff``, and the counts
of section 4 are unchanged, because sign-off still counts mutant 27 as a
survivor.

4 Results
---------

The counts are given in the following table. Sign-off counts the checker build
of the bench for mutants, but not at a release, so the last column gives what
the design's own bench catches alone.

=====  ==========  ==============  ==============  ==========================
Level  Draw        Before          After           After, own bench alone
=====  ==========  ==============  ==============  ==========================
bank   all         28 of 30        30 of 30        28 of 30 (2 and 21 miss)
bank   control     19 of 20        20 of 20        19 of 20 (98 misses)
top    all         27 of 30        29 of 30        27 of 30 (23, 27, 28 miss)
top    control     18 of 20        20 of 20        20 of 20
=====  ==========  ==============  ==============  ==========================

The sign-off run with the top checker stopped at the run with no mutant, so
no mutant was run and it gave no count. The table holds the counts of the runs in
section 1, in which mutant 27 is the top's only survivor of the checker build.

Bank mutant 98 and top mutant 23 hold a combiner entry's clock gate open, as 2
and 21 do. Sign-off proved them equivalent in the first runs and drew others
in their place (bank mutant 110, caught, and top mutants 31 and 32). Both are
now caught by the checker build's idle run.

All runs of the bench pass with no mutant at either level, in 13.4 s together
at the bank's run. At a release, bank mutants 2 and 21 and top mutant 28 fall
back to survivors with 27. Mutants 2, 21 and 32 change a register's value,
so no equivalence proof can stand for them. Mutant 27 changes one as well, and
section 3 proves that no output of the top shows it. Mutant 28 changes only the
activity of a clock gate and could be proved equivalent, which was not done.
The gate-level runs of sign-off were not repeated with the longer pipeline and
commands runs.
