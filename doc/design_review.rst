.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ============================================================================

==============================
Cloncurry-SUE design review
==============================

The following table holds each failing case found in the reviews of the plan
(R1 to R16 from the first, S1 and S2 from the second), and those found after
the reviews by runs and tests (F1 and F2), with its fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A pair looks up while an earlier pair evicts the entry that it matches, so its value lands in an entry that now holds another index. Two back-to-back misses on one index take two entries, and a busy entry could be evicted.
     - serious
     - Lookup, hit select and allocation or eviction in one cycle, entries written at its end. Busy entries are never victims.
     - bank pipeline Murphi model, hot (back-to-back equal indices, evict-then-hit, full combiner)
   * - R2
     - Beats that repeat indices 0 to 7 hit entries busy in the combiner adder, and a bank takes one pair in three (about 2.7 pairs a cycle in).
     - serious
     - A pair that matches only busy entries takes a new entry for the same index.
     - pipeline (8,000 pairs per 1,000 cycles)
   * - R3
     - Strides of 64 select macro 0 of a bank every time, which allows 4 updates in 8 cycles.
     - serious
     - macro = idx[5:4] ^ idx[7:6] ^ idx[9:8], row = idx[13:6].
     - pipeline (stride 64 at full rate, mapping enumeration)
   * - R4
     - A drain issued just after the last beat finds the top buffers empty while a pair is still in a bank's input register, and the pair misses the drained table.
     - serious
     - Each bank reports an idle flag. Drain waits for the top and all eight flags before the flush and again before the first read.
     - commands (drain in the cycle after the last beat, with and without clear on drain)
   * - R5
     - A combiner entry's clock gate stays closed through the core reset, so the entry is still valid afterwards and a later flush adds a pre-reset sum.
     - serious
     - Every clock gate is open while its local reset is asserted, and the minimum reset length counts the enable register and the gated flops.
     - core_reset (reset with full combiners, then a drain), four-state Icarus check
   * - R6
     - The slice drops ``drn_ready`` and four to six more rows are read before the stall reaches the banks. A registered gate enable drops or repeats a beat.
     - serious
     - Drain FIFO deeper than the round trip, with credits to the banks. The presented beat holds while ``drn_ready`` is low, from two output registers that take turns (F1).
     - commands (random and long drain back-pressure, with and without clear on drain)
   * - R7
     - At full rate an empty queue is read at the same edge that writes the row, which the macro does not define.
     - serious
     - An empty queue is bypassed into the Q+1 register. The queue model returns unknown data for a same-edge read of the row being written.
     - workload and every full-rate run with the collision check, core_reset and reg_reset (first pair after each reset)
   * - R8
     - BIST started in mid-traffic drops writes between R and W and loses accepted pairs, and afterwards stale queue pointers and partial sums corrupt the zeroed table.
     - serious
     - BIST closes ingress and waits for the idle flags, and at its end resets the queue pointers, combiner and pipeline valid bits. Commands run one at a time.
     - bist (pin start in mid-traffic, then traffic and a drain)
   * - R9
     - A 24 um spine offers about 540 horizontal tracks for 512 ingress wires and about 160 control wires.
     - serious
     - Only the hashed lanes are broadcast (376 wires), and the spine is about 48 um tall.
     - top's global route congestion map
   * - R10
     - Under March C- every table macro draws 3.0 mW against 1.5 mW in use, and a grid that just meets 1.9% at the worst functional bump reads about 4% in the macro stripes under BIST at 1.25 times peak.
     - serious
     - BIST is a second named IR load, and the straps are densest over the macro columns.
     - project's BIST IR-drop script
   * - R11
     - With every enable registered, the 512-flop ingress register and the SRAM clock pins clock at idle, and the estimate reaches 13% to 17% of full load against 15%.
     - serious
     - ``ing_valid`` drives the ingress gates directly, and the SRAM clock pins are gated with their access enables. The clock groups are summed against the limit.
     - idle-power script, idle
   * - R12
     - A data-type change with partial sums resident adds them in the new format.
     - minor
     - The change closes ingress and flushes with the old type first.
     - commands (type change with a full combiner)
   * - R13
     - A gate test enable on ``test_mode`` holds every gate open in capture and leaves gated registers untimed in shift.
     - minor
     - ``scan_en`` alone drives the test enable.
     - shift-mode timing run, scan shift simulation
   * - R14
     - A plain FP32 error bound fails for legal orders, for example {MAX, MAX, -MAX} or sums through a flushed subnormal.
     - minor
     - Exact checks for order-independent sets, and a bound that allows for flushing and overflow.
     - fp32
   * - R15
     - The kit's SRAM models cannot show BIST or read-modify-write on the netlist.
     - minor
     - The project's own macro models.
     - bist on the final netlist
   * - R16
     - SRAM input hold (50 ps, 10% derate, 8 ps uncertainty) needs about 1,000 buffers a bank.
     - minor
     - Counted in the bank's instance budget.
     - first routed run's hold results
   * - S1
     - An INT32 queue of 40 pairs of value 1 in bank 0 meets a change to FP32. The flush empties only the combiner, the queued pairs reach the adder as FP32 subnormals and are flushed to zero.
     - serious
     - TYPE runs drain's full quiesce sequence. It waits for the top buffers, queues, combiner and table pipeline to empty, flushes with the old type, and switches only then.
     - commands (type change with full queues and combiners)
   * - S2
     - Clear had no defined effect on pairs in a queue, combiner or pipeline. A resident 7 returned after clear and drain, and an update in flight could write 107 over a zeroed row.
     - serious
     - CLEAR closes ingress, completes and flushes every earlier pair, waits for the pipeline, zeroes every row and reopens. Every pair accepted before it is erased.
     - commands (clear with resident pairs, clear under traffic)
   * - F1
     - Found after the review, at the first top placement. The planned hold multiplexer on the present ``drn_ready`` put the port, 530 ps into the cycle, on all 256 drain output flops across the four columns, and the path missed setup by 215 ps.
     - serious
     - The beat is presented from one of two registers that take turns, refilled from registered state, so ``drn_ready`` reaches only a copy of the presented index at each column and the two held flags.
     - top placement run, random and commands (random and long drain back-pressure)
   * - F2
     - Found after the review, by the bench's core_reset run. ``ing_ready`` stayed high at the first edge of a core reset, because the port was closed only through the region reset register, which falls one edge after ``rst_n``, so a beat could be transferred with the core in reset.
     - serious
     - ``ing_ready``, ``drn_valid`` and ``drn_last`` are masked with the core reset synchronizer's output, so they close as ``rst_n`` is asserted.
     - core_reset, reg_reset

The review of the second pass's layout found the items in the following
table (P1 to P10). Each gives the run or test that covers it, and whether it
is closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Finding
     - Status
     - Fix or reason for none
     - Covered by
   * - P1
     - The top's detailed router did not converge (2,239 markers after three passes in the first pass, 18,911 after one in the second) and took 30 to 45 minutes a pass.
     - closed
     - Markers sorted by type, layer and place: four in five over the middle two columns. Placement density 0.36, a 56 um spine, global-route adjustments of 0.45 on M2 and 0.35 on M3, and M5 straps at 10.8 um (third pass). With the router let run to the end, run 14 routed to 0 markers in four passes and a short fifth, 1 hour 54 minutes for the route stage on 14 threads. Per-column placement was tried at global route and rejected.
     - third_pass.rst (runs 11 and 12), fourth_pass.rst (run 14), ``scripts/drc_markers.py``
   * - P2
     - The top's pending rows had no routed top of the second pass to be judged on.
     - closed
     - A whole sign-off run on the routed top of run 14 passed every check but clock slew (7 pins over 60 ps at TT, 65.8 ps, on two wide leaf nets). After two attempts (buffers moved to the middle of their loads; drivers resized on the routed top), the tree step now splits every clock net of two or more loads whose estimated slew exceeds 55 ps. Run 16's whole sign-off run gives SIGNOFF PASS, and ``signoff/pending`` holds no row. Release 1.0 (run 18, one clean ``make signoff``) repeats it.
     - fourth_pass.rst, fifth_pass.rst (run 16), release_1_0.rst (run 18), ``signoff/pending``
   * - P3
     - The ingress lane clock-gate enables had about 360 ps after ``ing_valid`` because the gates are clocked about 200 ps before their flops.
     - closed
     - A step after the tree (``flow/sue_engine/cts.tcl``) balances the lanes' write gates: an early gate gets a buffer ahead of its clock pin, a late one takes its clock one level up. The lanes' register means span 22 ps in place of 87 ps at global route, and every enable is met (84.2 ps at least, 78.3 ps in run 12). Sign-off's port skew check passes on run 14.
     - fourth_pass.rst, ``scripts/lane_clocks.tcl``
   * - P4
     - Flat timing with the eight banks had not been run on a routed top of the second pass.
     - closed
     - Run on the routed tops of runs 14, 16 and 18: every mode and corner meets setup and hold with the eight banks flat (runs 16 and 18: setup +61.2 ps, hold +0.2 ps).
     - fourth_pass.rst, fifth_pass.rst, release_1_0.rst, ``scripts/flat_timing.tcl``
   * - P5
     - The project's own checks (scan shift, four-state, physical metrics, IR and idle power) had not been run on a routed top of the second pass.
     - closed
     - On run 14 one by one, and on runs 16 and 18 as one ``scripts/signoff.sh`` phase: scan shift through all 17 chains, the four-state check, physical metrics, the netlist BIST, IR at peak and under BIST (both levels 1.51% VDD, 1.89% at 1.25 times peak) and idle power (8.88%) pass.
     - fourth_pass.rst, fifth_pass.rst, release_1_0.rst, power_check.rst, bist_gate.rst
   * - P6
     - The specification's clock-group table assumed more gating than the RTL has.
     - closed
     - The table gives the built design's groups and measured figures. The power check on run 14 passes it, every row within its tolerance.
     - power_check.rst, fourth_pass.rst
   * - P7
     - The ECO stage had not been seen to end clean.
     - closed
     - The top's timing ECO had nothing to repair on runs 14 and 16, so a forced round ran on the routed bank of runs 13 and 15 (margins set above its slack): one cell swapped and one hold buffer on extracted parasitics, only the 4 nets on them rerouted by incremental global and detailed routing, 265 router markers before and the same 265 after (none new), 40 minutes on 10 threads. A clock ECO step on the routed top (fourth pass) had left five shorts after one router pass and was taken out.
     - fourth_pass.rst, fifth_pass.rst (section 9)
   * - P8
     - Surviving mutants were argued, not tested.
     - closed
     - Directed cases and a second bench with bound checkers; bank 30 of 30, top 29 of 30 caught. A checker bound into the top catches mutant 27 on the RTL, but sign-off's flattened mutant netlist keeps none of its nets; an induction proof on a cut shows that it changes no output of the top (U6).
     - mutant_survivors.rst
   * - P9
     - CI did not check the top early, synthesis reran on dates, and the floorplan check was not seen to fail on a supply or macro fault.
     - closed
     - Top early sign-off on the synthesized netlist, synthesis by content, two more bad inputs.
     - ``.ci/run``
   * - P10
     - The bank's placement crowds its logic against the pin edge.
     - open
     - Taken up as U5 below.
     - second_pass.rst, sixth_pass.rst

The review of release 1.0 found the items in the following table (U1 to
U7), and the review of the plan for release 1.1 the items T1 to T5. Each
gives the run or test that covers it, and whether it is closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Finding
     - Status
     - Fix or reason for none
     - Covered by
   * - U1
     - Release 1.0 has no spare cells, so any fix after the base layers are frozen would be a full respin.
     - open
     - Spare clusters at both levels after global placement (324 cells in a bank, 920 at the top), a generated table of every spare, and the chain counts taking spare flops apart. A spare inverter pair patched into a data net in metal alone passes sign-off's frozen check (base layers and logic) on run 21's bank, and 22 further checks on a development bank of the sixth pass; the frozen check failed on a moved spare and on a changed function.
     - sixth_pass.rst (section 2), seventh_pass.rst (section 6), integration notes (section 6.3), ``scripts/spare_table.tcl``, ``scripts/spare_eco.tcl``, ``.ci/run``
   * - U2
     - The top's tree step named each split clock buffer and its net alike, and the ECO stage read 1,001 annotation warnings and went on.
     - closed in the flow
     - Nets named ``clksplit_net_N``, the renaming step removed, and every stage that reads parasitics stops on a warning or an unannotated loaded net (seen to fail on a SPEF with one net renamed).
     - sixth_pass.rst (section 3), ``flow/lib/common.tcl``
   * - U3
     - Sign-off reads clock slew at the flops only; a drain clock gate stood at 59.8 ps at TT, read by no check.
     - open
     - A clock-path limit of 57 ps at SS in the constraints, derived from release 1.0's ratios, and a tree step that builds to it; the ECO stage splits or upsizes what routing puts over 90% of it, and the top's clock port gets root buffers. An own check reads every clock pin at each corner and mode and fails ``make signoff``; it fails on release 1.0 and on run 20 (the clock port's net, 78.4 ps at SS), and passes on runs 21 and 23's banks. A split of such a net in the route stage, inside an incremental global route, was tried and reverted (eighth pass, section 3). On run 25's top it fails at one pin: the clock port's net, 100.9 um of M7 from the south-edge pin to the first root buffer (a BUFx24, 58.0 ps at SS against 57 ps), since the top has no rows between the pin and the spine; the tree step now takes a BUFx12 there (52.9 ps on run 25's parasitics), not yet built. The global router routes clock leaves as signal nets, on M2 and M3; the bank now routes resistance-aware, which takes them up: a trial on run 23's tree database, routed and extracted, left no clock net over 90% of the limit and its ECO stage nothing to do, and run 26, the bank of that flow, passes the clock slew check (flops 29.4 ps at TT, 34.3 ps at SS) with no ECO repair. Run 28's top passes it at every pin: the clock port's net 54.5 ps at SS with the BUFx12, the worst a bank clock pin at 56.4 ps at SS (54.6 ps at TT) behind a BUFx24, which the ECO stage can do no more for and which since commit f24bb34 starts no routing round. The cluster size and diameter are checked against the limit by a fit of the routed leaves (both levels inside the bound), not derived from it. Open until the release build.
     - sixth_pass.rst (section 4), seventh_pass.rst (sections 3, 4 and 7), eighth_pass.rst (sections 3 and 4), ninth_pass.rst (sections 3, 4 and 6), tenth_pass.rst (sections 2, 5 and 7), ``scripts/clock_slew.tcl``, ``scripts/leaf_slew_fit.py``
   * - U4
     - The top's hold at FF was +0.2 ps, on a crossbar scan hop between leaves clocked 74 ps apart.
     - open
     - Census of release 1.0 (8 top endpoints under 5 ps at FF, none in the bank), margins set from it, the ECO stage as a backstop at 5 ps (top) and 8 ps (bank), and the upper clock nets split at the cause of the 74 ps. Flat timing names the worst hold inside each level. The route stage reads hold again after each global route and repairs it while it is under the margin less 3 ps (run 23's bank +11.9 to +15.1 ps, run 24's top +7.6 to +12.2 ps at global route); the bank's final hold is +7.4 ps at FF, under the 8 ps backstop. Run 24's top read +5.0 ps at FF once extracted, 7.2 ps under its last global route as in run 22; a higher floor for the top did not lift the figure after the next route (trial, eighth pass section 5), so the top still reaches the ECO stage's hold round. A top margin of 20 ps put 11,341 endpoints under it at the tree (10,913 buffers, +7.2% area) and was dropped. The ECO stage now first gives cells on a missing path the slower threshold flavour of the same layout, with no routing: run 25's top took one swap (+5.0 to +5.7 ps) and signs off at +7.5 ps at FF (ingress to crossbar; release 1.0's worst was the crossbar scan hop at +0.2 ps); flat timing reads +7.4 ps inside a bank, +7.5 ps inside the top and +9.9 ps across a bank's edge. Run 28's top signs off at +7.0 ps at FF (ingress write register into a crossbar slot) with no ECO repair, and flat timing on runs 26 and 28 reads +11.6 ps inside a bank, +7.0 ps inside the top and +8.4 ps across a bank's edge. Open until the release build repeats it.
     - sixth_pass.rst (section 5), seventh_pass.rst (sections 2 and 7: run 20's top +5.4 ps, run 21's bank +7.3 ps at FF), eighth_pass.rst (sections 2, 4 and 5), ninth_pass.rst (sections 2 and 4), tenth_pass.rst (section 5), ``scripts/hold_census.tcl``, ``scripts/flat_timing.tcl``
   * - U5
     - The bank's placement leaves the lower third of the core empty (P10).
     - open
     - Density 0.55 after trials at 0.40 to 0.62: the table and adder logic fills the lower third beside the east macros; spreading further cost the combiner's compare 100 ps. The area beside the west lower macro stays empty.
     - sixth_pass.rst (section 6)
   * - U6
     - Top mutant 27 survives, argued but not proved.
     - closed
     - Induction proof on a cut of the top with the mutant and without (SymbiYosys, smtbmc z3): no output differs. Sign-off still counts it as a survivor, since its own proof was undecided.
     - mutant_survivors.rst (section 3), ``tests/formal/run_mutant27.sh``, ``.ci/run``
   * - U7
     - ``runs/signoff.csv`` holds the fourth pass's figures, which the release 1.1 build would fall outside.
     - open
     - The bank's figures are recorded from run 26, the bank of commit 635229e built from an empty folder, and the top's from run 28, run 27's routed top (commit 635229e on run 26's views) through the ECO stage and steps of commit 0d4e484 (each ``signoff run --record``, SIGNOFF PASS; runs 23 and 25 before them). Every own check passes on run 28. The release build of the recording commit is to show them again.
     - eighth_pass.rst (section 4), ninth_pass.rst (sections 1, 4 and 6), tenth_pass.rst (sections 1, 4 and 5)
   * - T1
     - Spare flops would join the chains or fail the chain counts, and a spare flop with a tied clock is an unclocked register.
     - closed
     - Name prefix that stitching skips; both chain counts take spare flops apart, each seen to fail once; spare flops clocked from the tree, D, SI and SE tied.
     - sixth_pass.rst (section 2), ``.ci/run``
   * - T2
     - A clock-path limit binds at every corner, and the tree builder and resizer ignore it.
     - closed in the flow
     - Stated at the slow corner (57 ps); the tree step reads it and derives its target (70%); the own check reads every clock pin.
     - sixth_pass.rst (section 4)
   * - T3
     - An ECO hold margin alone would start a costly round on the top, and flat timing reads a partition's hold worse than alone.
     - closed in the flow
     - Census first, margins ahead of routing, the ECO margin as a backstop with 8 router passes, flat timing naming the worst hold inside each level.
     - sixth_pass.rst (section 5)
   * - T4
     - The record check holds each run within 2% of ``runs/signoff.csv``.
     - open
     - As U7.
     - none yet
   * - T5
     - A proof for mutant 27 must work on a cut, by induction.
     - closed
     - As U6.
     - mutant_survivors.rst
