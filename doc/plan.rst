.. ============================================================================
.. plan.rst
.. Specification, floorplan and clocking
.. ============================================================================

=====================================
Cloncurry-SUE scatter-update engine
=====================================

1 Design
========

Cloncurry-SUE is the memory-side scatter-update engine placed beside one
last-level cache slice of the training accelerator. It takes index-value
pairs from the slice, adds each value into the table entry that its index
selects, and returns the table to the slice on request. The die carries 16
slices, each with its own engine.

The table holds 16,384 entries of 32 bits, all FP32 or all INT32. It is spread
over eight update banks of 2,048 entries, each bank holding its entries in four
256x64 macros at two entries a row. The bank is one hardened partition,
``sue_bank``, placed eight times as ``u_bank0`` to ``u_bank7`` around the top
level ``sue_engine``, which holds the shared logic in a horizontal spine. The
bank has no parameter that the top overrides.

The main figures are listed in the following table.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock ``clk``             1,176 ps (850 MHz) at SS, 0.63 V, 100 C
Register clock ``reg_clk``     4,000 ps (250 MHz), asynchronous to ``clk``
Ingress                        512 bits, eight pairs a beat, one beat a cycle
                               with indices spread evenly over the banks and
                               their macros and every pair missing the
                               combiner (interface, section 2)
Drain                          256 bits, four table rows a beat, one beat a
                               cycle while ``drn_ready`` is high
Table updates                  at most one a cycle in each bank, eight a cycle
                               in all under that load, half a cycle in one
                               macro
Macros                         32 fakeram_256x64 and 8 fakeregfile_64x64
Instances at first placement   about 17,500 a bank and 38,500 at the top, about
                               178,000 in all (estimated at 26,000 and 15,000)
Die (estimate)                 484 x 246 um
=============================  ==================================================

The ports and registers, and every outcome seen at them, are specified in the
Cloncurry-SUE interface specification. This document gives the function, the
physical plan and the budgets behind it.


2 Function
==========

2.1 Index mapping
-----------------

An index with any of bits 31:14 set is out of range. It is dropped at the top
and counted, and never reaches a bank. An index in range is mapped as follows.

.. code-block:: text

   bank  = idx[2:0] ^ idx[5:3] ^ idx[8:6] ^ idx[11:9] ^ {1'b0, idx[13:12]}
   local = idx[13:3]
   half  = local[0]
   macro = local[2:1] ^ local[4:3] ^ local[6:5]
   row   = local[10:3]

The 11-bit local index names an entry inside its bank and is what the combiner
holds. Half 0 is bits 31:0 of a row and half 1 is bits 63:32. The mapping is
one to one over the 14 bits. For every power-of-two stride from 1 to 2,048,
eight consecutive indices starting at a multiple of eight strides fall in eight
different banks. The folded macro select spreads strides up to 256 over all
four macros of every bank, where a plain ``idx[5:4]`` would put every multiple
of 64 on macro 0. A stride of 512 reaches two macros of each bank and strides
of 1,024 and 2,048 one, but such a stream touches at most four indices of a
bank, fewer than its combiner holds. Both properties are checked by enumeration
in the pipeline run, which also takes a stride of 64, 32 indices of each bank
in turn, more than its combiner holds, at one beat a cycle. A stream that
misses the combiner runs at one beat a cycle only with each bank's pairs spread
over its four macros, since updates that fall in one macro run at half a pair a
cycle (section 2.5).

2.2 Top pipeline
----------------

The top moves pairs from the ingress port to the banks and table rows from the
banks to the drain port. Its stages are the following.

1. Ingress write entries. Lanes 2k and 2k+1 enter at column k of the spine.
   Each lane is range-checked and hashed on the port path and written into
   the lane's write entry at a transfer, through a clock gate enabled by the
   transfer (sections 4.4 and 4.6). The accepted and dropped pairs are counted
   here. Only the hashed lane is kept and broadcast along the spine: a valid
   bit, the 3-bit bank, the 11-bit local index and the 32-bit value, 47 bits a
   lane and 376 wires for the eight lanes.
2. Ingress buffer. Each lane also has a hold entry, so the buffer holds two
   beats. A transfer that finds a pair still in the lane's write entry moves
   it to the hold entry, and the lane offers its hold entry first, so its
   pairs leave in order. Every lane moves on its own, so the lanes of a beat
   retire independently. ``ing_ready`` is registered. It stays high after a
   transfer only if no pair of the earlier beats is left, and otherwise only
   while pairs remain in the write entries or in the hold entries but not in
   both, so a transfer never finds an occupied hold entry that it needs.
3. Crossbar. Each bank owns eight skid slots at its column, one for each
   lane, two entries deep. Each lane keeps at its own column a copy of the
   counts of its eight slots, updated by the same moves and grants as the
   bank's counts. A lane therefore moves its pair against a registered count
   at its own column, and never waits on a far column or on a grant of the
   same cycle. Each bank takes one pair a cycle from its slots in round-robin
   order into an output register at its column. The top holds 64 credits for
   each bank (``QUEUE_DEPTH``), spends one for each pair sent and gets one back
   for each ``in_credit`` pulse, so a bank queue never overflows and a bank
   never refuses a pair.
4. Banks (section 2.3).
5. Drain return. The lower and upper bank of column k share 64-bit slot k of a
   drain beat through a 2:1 multiplexer. Pass 0 reads banks 0 to 3 and pass 1
   reads banks 4 to 7. A drain FIFO in the spine, deeper than the round trip
   from the port back to the banks' reads (about eight beats), grants the banks
   credits, so a row is read only when its beat has room. The beat on the
   port is presented from one of two output registers that take turns. The
   FIFO refills the register that is not presented, or the presented one
   while it is empty, from registered state alone, and a presented beat holds
   until it is transferred. ``drn_ready`` therefore reaches only a copy of the
   presented index at each column and the two held flags. A data
   multiplexer on the present ``drn_ready``, as first planned, put the port
   on all 256 output flops across the die and missed setup by 215 ps at the
   first top placement (First placement of both levels, section 3).
6. Register block. The ``reg_clk`` domain answers the identification register
   and passes every other access through a four-phase request and acknowledge
   crossing to the core register file.
7. Command sequencer, BIST controller, reset synchronizers and scan muxing, at
   the west end of the spine.

2.3 Bank pipeline
-----------------

The following table gives the bank pipeline, one row for each clock cycle of
an update that misses in the combiner.

=======  =========================================================================
Stage    Work
=======  =========================================================================
Q        Pair written into the queue macro (fakeregfile_64x64, both ports on clk)
Q+1      Queue read into the output register, or an empty queue bypassed into it
C        Combiner lookup, hit select and allocation or eviction, written at the
         end of the cycle
R        Table macro read (one of four fakeram_256x64, single port)
D        Read data through the macro and half select into the operand register
A1, A2   FP32 or INT32 add, two stages
W        64-bit row written back, five cycles after the victim left C
=======  =========================================================================

The write-back limit is six cycles after the victim leaves C, so W has one
cycle in hand. The bypass keeps the queue from reading the row being written
at the same edge, which the macro does not define. No update is forwarded, and
the SRAM read data goes through the half select straight into the adder's
operand register.

Every bank input is registered at the bank's edge and every output comes
straight from a flop. A drain row appears on ``out_row`` exactly
``BANK_READ_LATENCY`` = 4 cycles after ``cmd_read`` is high at the bank's pin.
The bank's idle flag ``cmd_idle`` covers its input register, queue, combiner
adder and table pipeline, and any flush, zero or drain read in progress. It
falls within 4 cycles of a pair or command reaching the pins and stays low
until the work is done. The top ignores the flag for ``IDLE_SETTLE`` = 6 cycles
after it sends the bank a pair or a command.

2.4 Combiner
------------

The combiner has ``COMBINER_ENTRIES`` = 24 entries. Sixteen were planned, and 8
to 24 are accepted, which changes the hit rate but not the peak throughput. In
trial synthesis the bank came to 10,661, 14,069 and 16,060 cells at 8, 16 and
24 entries, all well below its instance estimate, so the count was set to 24,
the end of the range nearest the estimate (Combiner size at trial synthesis).
Each entry holds in flops a valid bit, a busy bit, the local index, a 32-bit
partial sum and a 3-bit countdown of its row's time in flight, 48 flops in all.

Lookup, hit select and allocation or eviction happen in one cycle, and the
entries are written at its end, so the next pair always sees the result. The
rules are the following.

* A pair that matches an entry that is not busy is a hit. The hit select picks
  one such entry by priority, and the value is added into it through the
  combiner's own two-stage adder. The entry is busy until that sum is written.
* A pair whose index matches only busy entries takes a new entry for the same
  index. A hot index therefore runs at full rate on two or three entries.
* A pair that misses takes a free entry. With none free, an eligible victim is
  evicted into the table pipeline and the pair takes its entry. With no
  eligible victim, the pair waits in C.
* Flush evicts every valid entry, one a cycle, under the same eligibility.

Entries that hold one index are added into the table one after another, so
each reaches the table.

2.5 Victim eligibility
----------------------

An entry is an eligible victim only when all of the following hold.

* It is valid and not busy.
* Its row is not between read and write. Each entry's countdown is set when
  its row goes in flight, and a newly allocated entry's row is compared with
  the rows in flight, the one leaving in the same cycle included. This also
  covers the twin entry in the other half of a row in flight.
* Its macro is not the one that the table pipeline writes in the cycle of its
  read.

Each cycle therefore has at most one read and one write, on different macros,
and an update never reads a stale row. Eligibility and the victim choice are
computed from registered state. The victim is the first eligible entry in a
fixed order.

These rules set the rate of a bank whose pairs miss. Updates that fall in one
macro run at four in eight cycles, half a pair a cycle, since a victim's read
may not fall in the cycle of a write to its macro. A mix of hits and misses can
gather a bank's resident entries in one macro, because new pairs churn the
entries early in the order while the others stay. A pair that misses then
finds no eligible victim and waits in C. The rates under these loads are given
in the interface, section 2.

2.6 Command sequences
---------------------

Commands run one at a time. A command written while another runs is refused
and flagged, and ``mbist_start`` waits for a running command to end. Every
command begins with the quiesce step. Ingress closes (``ing_ready`` low from
the next cycle, a beat already accepted kept), and the sequencer waits until
the ingress buffer, every crossbar slot and every column output register are
empty, and every bank's idle flag has been high for the settling time. The
sequences are given in the following table.

=========  ==========================================================================
Command    Sequence
=========  ==========================================================================
FLUSH      Quiesce, flush every bank, wait for idle, reopen
DRAIN      Quiesce, flush, wait for idle, read pass 0 and pass 1 (2,048 beats), wait
           until the last beat has left, reopen
CLEAR      Quiesce, flush, wait for idle, zero every row of every bank, wait for
           idle, reopen
TYPE       Quiesce, flush with the old type, wait for idle, switch the type, reopen
BIST       Quiesce without flush, run March C- on all 40 macros, reset every bank's
           queue pointers, combiner, pipeline valid bits and drain row pointer,
           reopen
=========  ==========================================================================

TYPE is started by a write to the control register that changes the data type.
With clear on drain, macro m row r is written with zero in the cycle after its
read, while the next macro is read. A drain reads row j of a bank from macro
j mod 4, row j / 4, so each read and its clearing write fall on different
macros.

Memory BIST runs March C- with solid backgrounds:
{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)} over
addresses 0 to 255. One controller in the spine issues at most one read or
write a cycle and broadcasts the operation, address and background through a
register stage at each column. Each bank compares its read data locally and
keeps a sticky fail bit for each of its five macros. The queue macro takes part
only at addresses below 64. The controller reports ``BIST_DRAIN`` = 16 cycles
after its last operation, so a run takes about 2,560 operations plus the
quiesce and that wait, about 2,600 cycles (3.1 us). The table reads zero
afterwards.


3 Floorplan
===========

3.1 Bank
--------

The bank is sized for 52% utilization with its macros counted. The macro area
is the following.

.. code-block:: text

   4 x 16.72 x 42.0 um  =  2,809 um2    table macros
   1 x  8.36 x 28.0 um  =    234 um2    queue macro
                           3,043 um2

The cells are estimated at 26,000 instances of about 0.09 um2, or 2,340 um2,
of which about 1,000 instances are hold buffers on the macro inputs (section
4.3). The bank then needs (2,340 + 3,043) / 0.52 = 10,352 um2, and is drawn as
112 x 93 um (10,416 um2, 51.7%).

At its first placement, with 24 combiner entries, the bank has about 17,500
instances, fewer than the estimate even at the largest accepted combiner. Its
cells average about 0.13 um2, so their area of about 2,360 um2 is close to the
estimate, and the bank places at 53% in the same outline. The placed count
holds no hold buffers yet, because hold has not been repaired.

The four table macros stand in two columns of two at the left and right edges,
with their pins facing inward (left column MY). Two macros take 84.0 um of the
93 um height, which leaves 9 um along the pin edge for the boundary flops and
pin routing. The two columns take 33.4 um of the width, which leaves 78.6 um of
logic between them. The queue macro stands near the centre of the pin edge.
Logic fills the middle, and the drain rows run up the middle to the pin edge.
Every macro keeps a 2 um placement halo on the sides that face logic. The
bank routes on M1 to M6.

All 143 signal pins of the bank are on the edge that faces the spine.

3.2 Die
-------

The banks stand in two rows of four on either side of the spine. The lower row
is placed R0 and the upper row MX, so both pin edges face the spine, and bank
k+4 sits above bank k. The die follows from the bank size, 8 um channels
between neighbours in a row (the limit is 10 um), the spine and 6 um at the
die edges.

.. code-block:: text

   width   4 x 110.1 + 3 x 8.3 + 2 x 6   =  477.4 um
   height  2 x 93.4  + 56.2    + 2 x 6   =  256.0 um     aspect 1.87
   area    122,185 um2, against the outline goal of 122,300 um2

The top routes on M1 to M7. M8 and M9 carry power only.

3.3 Spine
---------

The spine is 56 um tall and holds all top logic. Its height is set by
routing, not by cells. The top was estimated at 15,000 instances and about
1,350 um2 of cells, and has about 38,500 instances and 6,440 um2 at its first
placement. The estimate undercounted the buffering: the crossbar's 64 two-entry
slots alone are about 5,500 flops, and the drain FIFO and the ingress buffer
add about 3,000 more. The cells take about 25% of the spine's 26,100 um2. Only
the spine routes horizontally at the top, and every hashed lane must reach all
four columns, so all 376 broadcast wires cross the middle of the spine, with
about 160 control wires beside them.

The horizontal track budget of the spine is derived in the following table.

=========================  ==========  ==========  ======
Tracks in 56 um            M4 (48 nm)  M6 (64 nm)  Total
=========================  ==========  ==========  ======
Raw                             1,170         875   2,045
Usable (about 62%)                725         540   1,265
Needed                                                536
=========================  ==========  ==========  ======

The usable share allows for the rails' via stacks, the straps and the usual
routing derate. The 536 long wires are not the only load. Each column's
local wiring uses the same layers, and the middle two columns also carry
the nets that cross the spine. A 48 um spine (1,080 usable tracks) passed
global route without overflow, but it used about 70% of M4 and M6 over the
middle columns against about 42% at the ends, and the detailed router did
not converge there. At 56 um the die still meets its outline goal.

3.4 Pins
--------

The top's pins are placed by interface as the following table gives.

==================  =====  =============  ===============================================
Interface           Pins   Edge           Placement
==================  =====  =============  ===============================================
Ingress             514    south          lanes 2k, 2k+1 under column k, on M7
Drain               259    south          slot k under column k, on M7
clk, rst_n          2      south          centre
Register port       77     west           at the register block, on M4       
Test                39     west           at the BIST controller, on M4      
==================  =====  =============  ===============================================

The ingress lanes and drain slots cross the lower bank on M7 to the spine.
About 196 wires cross each 112 um bank, 11% of its 1,750 M7 tracks. The drain
therefore needs no long horizontal wire, and only the hashed ingress broadcast
runs along the spine. The 116 west pins need about 22 um of the spine's 56 um
edge at four tracks a pin.


4 Clocking and timing
=====================

4.1 Clocks and modes
--------------------

The design has two clocks and three modes, as the following table gives.
Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode, with 5%
OCV on cells and nets. Setup is timed at SS, 0.63 V, 100 C and hold at SS and
FF.

=========  =================  ==================  ===========================================
Mode       ``clk``            ``reg_clk``         Use
=========  =================  ==================  ===========================================
func       1,176 ps           4,000 ps            normal operation
shift      10,000 ps          10,000 ps           scan shift, ``scan_en`` high
mbist      1,176 ps           4,000 ps            as func, with the BIST engine running
=========  =================  ==================  ===========================================

The clocks are asynchronous. They meet only in the register crossing, the
``mbist_start`` synchronizer and the reset synchronizers, all through the
``sue_sync`` and ``sue_reset_sync`` wrappers. The request fields and the read
data of the crossing are held stable from before their synchronized request or
acknowledge until after it. The paths between the domains are therefore
bounded by a maximum delay of one core period rather than timed, so the fields
have settled before the synchronized request is seen.

4.2 Core path budget
--------------------

A core path has 1,176 - 35 = 1,141 ps, or 1,087 ps after the 5% late derate.
Clock to output of an ASAP7 flop (about 60 ps at SS) and its setup (about
10 ps) leave about 1,015 ps, which is 14 to 16 gates of ASAP7 logic. The
longest stage is the combiner lookup in C, a compare against every entry, the
hit select and the entry update.

4.3 SRAM timing
---------------

The macros have a typical timing view only, so their figures carry a 10%
derate and every slack that rests on them is an estimate. The figures are
given in the following table.

=====================  ========  =========  ===========================================
Figure                 View      Derated    Budget
=====================  ========  =========  ===========================================
Clock to output        218 ps    240 ps     R to D: (1,141 - 240 - 10) / 1.05 = 849 ps
                                            for macro and half select and wire
Setup                  50 ps     55 ps      into the macro: (1,141 - 55) / 1.05 =
                                            1,034 ps from the launching clock
Hold                   50 ps     55 ps      63 ps with the 8 ps uncertainty
=====================  ========  =========  ===========================================

Each macro clock passes the wrapper's clock gate, so it arrives later than the
launching flops' clock. That helps setup and costs hold. The hold margin on
the 374 input pins of a bank's macros needs about 1,000 buffers (estimate),
which the bank's estimate of 26,000 instances included. The placed count of
about 17,500 does not hold them yet.

4.4 Port budgets
----------------

The ingress and drain registers of the slice sit well south of the block, so
the port budgets are tight. They are derived in the following table, with the
clock at the port register taken as ideal. The tree's insertion delay to the
port registers adds to the input budgets and is taken from the output budgets,
so those registers get short branches.

================  =========  ======================================================
Port              Outside    Inside
================  =========  ======================================================
Ingress           530 ps     1,176 - 530 - 35 = 611 ps, less the 5% derate (about
                             29 ps) and setup (about 7 ps): about 575 ps from the
                             pin to the first register
Drain             590 ps     1,176 - 590 - 35 = 551 ps, less the 5% derate: about
                             525 ps from the last register's clock pin to the pin
Register port     1,600 ps   4,000 - 1,600 - 35 = 2,365 ps, about 2,250 ps after
                             derate, in and out on ``reg_clk``
================  =========  ======================================================

The ingress clock gates take their enable from the transfer, ``ing_valid`` with
the registered ``ing_ready``. That enable arrives at about 670 ps and is
required at about 1,060 ps. Each lane has two gates, one on its write entry and
one on its hold entry, each driving 46 flops. No gate drives more than about 64
flops on a port path, so that the port registers stay within the skew window.
``drn_ready`` has the same 530 ps outside as the ingress inputs, and reaches
only the drain's copies of the presented index and its two held flags (section
2.2). The minimum input delay is 0 ps, so each input path must be longer than
the insertion delay at its register plus hold and 8 ps, and hold buffers on the
port paths are expected.

4.5 Bank port budgets
---------------------

Every path across the bank boundary runs from a flop in the top at the bank's
column to the bank's boundary flop, or from a bank output flop to a register
at the column. After the 35 ps setup uncertainty a cycle leaves 1,141 ps,
which the bank's constraints split about in half, as the following table
gives. Every bank port but ``clk`` and ``scan_en`` has an input or output
delay of 560 ps outside the bank.

================  =======  ==============================================================
Side              Budget   Use
================  =======  ==============================================================
Outside the bank  560 ps   top flop clock to output, about 60 ps, and buffered wire of up
                           to 100 um, about 50 ps
Inside the bank   581 ps   wire to the boundary flop, about 40 ps, and the boundary flop's
                           setup, about 25 ps
================  =======  ==============================================================

Each side keeps over 400 ps for clock skew between the levels. The minimum
delays are zero, so the bank alone covers hold at its edge. Hold across the
boundary, and the sum of both sides, are checked by the project's flat timing
run.

4.6 Clock gating
----------------

Clock gates are ASAP7 ICG cells behind the ``sue_clock_gate`` wrapper. Their
test enable is ``scan_en`` alone, so capture still exercises the enables.
Enables come from registers of the cycle before wherever they can, because a
gate sees an early clock. The ingress gates are the exception (section 4.4).
Every gate is open while its local reset is asserted, so gated state is reset
too. The macro clock pins are gated with their access enables inside the
wrappers.

Idle power is the standard-cell power at the typical corner with the clocks
running and no traffic, over 2,000 cycles of the testbench's idle run after
start-up. Full load is the same power over 1,500 cycles of the workload run
(section 9), and the macros are left out of both. The idle limit is 15% of
the full-load figure, for the bank and for the engine with its eight banks.
The top's own cells never run without the banks, so their share is given but
not judged. The figures in the following table come from the power check
(``make power``) on the bank of run 26 and the routed top of run 28 (ninth
and tenth passes), in the table of runs.

=======  =======  ========  ======  =====================================
Level    Idle mW  Full mW   Idle %  Basis
=======  =======  ========  ======  =====================================
Bank        0.53      7.68     6.8  one bank
Top         4.91     19.20    25.6  the top's own cells, not judged
Engine      9.11     80.67    11.3  the top plus eight times the bank
=======  =======  ========  ======  =====================================

The clock groups of the built design are listed in the following table, with
the enable of each gate and the state of its clock at idle. The bank rows
give the sum over the eight banks. A group's clock is high at idle where at
least half of its flops are clocked, and low where a twentieth or fewer are.
Each gated group keeps its valid bits, counts and pointers on the free clock,
so a few of its flops are clocked at idle. The crossbar's slot counts and
pointers, the event counters, the BIST controller and results, and the banks'
BIST compare and fail bits have no gate. They draw about 2.6 mW at idle, and
the engine stays within its limit with them running, so no gate is added.
The spare flops (92 at the top, 36 in each bank) take their clock from the
nearest leaf of the tree with their inputs tied, so that a metal-only fix
finds them clocked; they draw 1.22 mW at idle.

====================================  =====  ======  ==============  ====  =======
Group                                 Level  Flops   Enable          Idle  Idle mW
====================================  =====  ======  ==============  ====  =======
Ingress write entries                 top       376  transfer        low      0.03
Ingress hold entries                  top       376  transfer        low      0.02
Crossbar slot entries                 top     5,504  slot write      low      0.00
Crossbar slot counts and pointers     top       448  none            high     1.10
Column output registers               top       344  pair sent       low      0.00
Drain FIFO and output registers       top     2,898  drain active    low      0.23
Counters and BIST results             top       304  none            high     0.68
BIST controller and column stages     top       112  none            high     0.28
Sequencer, register file, credits     top       223  none            high     0.53
Register port and crossing            reg        83  none (250 MHz)  high     0.05
Spare flops at the top                top        92  none            high     0.30
Pair input register                   bank      344  ``in_valid``    low      0.00
Queue pointers and output register    bank      696  queue access    low      0.00
Combiner entries                      bank    8,256  entry write     low      0.00
Combiner adder                        bank    2,880  stage valid     low      0.00
Table pipeline R to W                 bank    3,536  stage valid     low      0.00
Drain row register and pointer        bank      664  drain read      low      0.00
BIST compare and fail bits            bank      192  none            high     0.49
Spare flops in the banks              bank      288  none            high     0.92
Boundary control, idle, credit        bank      232  none            high     0.68
Macro clock pins (40)                 bank           access enable   low      0.00
Gate clock pins, trunk (578 gates)    both           running         high     3.36
Leakage                               both                           high     0.44
Logic outside the clock groups        both                                    0.00
Total                                        27,848                           9.11
====================================  =====  ======  ==============  ====  =======

The table is written by the power check from the runs named above, so its
top rows, trunk, leakage and total, and the top and engine rows of the table
before it, must be measured again on the released top. The power check fails
where a row of this table differs from its measurement in its flop count, in
the state of its clock at idle, or in its idle power by more than 0.01 mW
plus 5%, and where a figure of the table before it differs by more than its
rounding plus 5%.


5 Power grid
============

The banks use M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6. The macros' M4 supply pins are strapped from M5. The top adds M7 straps,
and M8 and M9 for supply only. VDD and VSS bumps alternate on a 50 um pitch on
M9 and are the only sources. The M7 straps over the banks are spaced so that
the vertical ingress and drain buses keep their tracks, and are densest over
the macro columns, which carry the highest power density. One pair stands on
each bank's centre line, where the drop analysis draws a hardened block's
current from its supply pins.

The straps are given in the following table.

=====  =================  ========  ==========  ======================================
Layer  Direction          Width um  Pitch um    Use
=====  =================  ========  ==========  ======================================
M7     vertical           0.544     10.8        spine and channels, one pair a pitch
M7     vertical           0.544     2.7         over each bank's macro columns, 7 pairs
M7     vertical           0.544     17.2        over each bank's middle, 5 pairs
M8     horizontal         2.0       6.0         whole die, one pair a pitch
M9     vertical           2.0       6.0         whole die, one pair a pitch, under bumps
=====  =================  ========  ==========  ======================================

M8 and M9 straps are at the layers' maximum width of 2.0 um, with the 1.0 um
spacing that wide metal needs. A bump's 16 um pad lands on two or three M9
straps of its net and feeds each along the whole overlap.

The IR limit is 3% on each rail at 1.25 times peak power, which is 2.4% at
peak. It is shared as 0.5% inside a bank and 1.9% in the top grid, because the
drops of the two levels add. The loads are estimates and are given in the
following table.

==========================  ===============================================================
Load                        Estimate
==========================  ===============================================================
Functional peak             45 to 67 mW of cells, plus 48 mW for the table macros (each at
                            half rate, 1.5 mW) and 16 mW for the queue macros: about 110 to
                            131 mW, or 0.92 to 1.10 W/mm2 over 0.119 mm2
Sign-off peak               every macro charged its full-rate figure (3.0 mW a 256x64, 2.0
                            mW a 64x64): 157 to 179 mW
Concurrent BIST             every macro at full rate, cells mostly idle: the macro columns
                            of neighbouring banks form stripes of about 3.5 W/mm2
Per VDD bump                about 25 VDD bumps over the die: about 5.5 mW each at 1.25
                            times the functional peak
==========================  ===============================================================

The sign-off drop uses the peak workload. The concurrent BIST run is a second
named load, and the project's own script computes its drop on the same grid.
The grid is sized to the worse of the two loads in each region. IR maps are
delivered for both loads and are marked as estimates, because the macro powers
are given figures rather than characterized ones.

The power check (``make power``) draws the maps of both loads on VDD and VSS
for the bank, for the top, and for both levels together. The last adds the
bank's own worst drop to the top's drop at the node of each bank copy, and
the sum is held to 2.4% at peak. Each map marks its worst drop and names its
place, the testbench run and window of its load, and its activity file.


6 Threshold voltages
====================

LVT is the default and is unrestricted. The flops and the clock tree stay LVT.
SLVT is used only where LVT cannot meet setup, and is at most 35% of the cells
at each level, bank and top counted apart, for the die's leakage budget. The
likely SLVT paths are the combiner lookup, the read path from the table macros
into the operand register, the adders and the ingress port paths.


7 Scan and test
===============

The design has full scan, with the ASAP7 scan flops. They are swapped in and
stitched by location by the project's own scripts, because ``scan_replace``
fails on this kit. The chains are the following.

* Each bank has two chains, on its ``scan_in[1:0]`` and ``scan_out[1:0]``.
* Top chain k, for k below 16, passes chain k mod 2 of bank k / 2 and then a
  segment of top flops, so that the banks' ``scan_in`` pins keep their RTL
  connection to the ports.
* Within a chain, the flops of one clock net are stitched together, nearest
  first, so that a chain crosses between gated and free clock branches only
  a few times.
* Chain 16 holds the ``reg_clk`` domain.
* No chain ends on a synchronizer's first stage.

With about 10,700 top flops and 2,100 flops a bank at 24 combiner entries
(synthesis), chains 0 to 15 are about 1,710 flops long, 17.1 us a load at the
10,000 ps shift clock. Chain 16 holds about 80 flops. In the RTL every
``scan_out`` is tied low.

``test_mode`` makes each reset synchronizer pass its raw pin, so that capture
can control the resets. ``scan_en`` opens every clock gate in shift, the macro
gates included, so the macros see scan data during shift and their contents
are not kept. The macros are tested by BIST, which runs in the mbist mode and
is started from the command register or from ``mbist_start``.


8 Resets
========

Every register has a synchronous reset or none. Each raw reset passes a
``sue_reset_sync`` synchronizer (asynchronous assertion, synchronous release,
two flops). The core reset is then registered once for each region of the spine
(the west end, the middle and each column), and each column's register drives
the ``rst_n`` pins of its two banks, which register it again at the boundary.
Every clock gate in front of flops takes its reset term straight from its
region register or from the bank's boundary register. The synchronizer's output
itself masks ``ing_ready``, ``drn_valid`` and ``drn_last``, so the ingress and
drain ports close as ``rst_n`` is asserted. The reset of one domain alone acts
as the following table gives.

=============  ====================================================================
Reset          Effect
=============  ====================================================================
``rst_n``      Resets every core register (the control register to FP32, the
               counters, status and BIST results), the ingress buffer, crossbar,
               drain FIFO, command sequencer and BIST controller, and each bank's
               queue pointers, combiner and pipeline. The table keeps its
               contents, except that an update between its read and its write is
               lost. ``ing_ready``, ``drn_valid`` and ``drn_last`` fall as ``rst_n``
               falls. A core register access waits and completes after the
               reset, and only an access whose acknowledge was already crossing
               can complete during it.
``reg_rst_n``  Resets only the ``reg_clk`` domain, the request side of the
               crossing. An access in flight is abandoned, and a core write that
               the core has already performed stays performed. The next request
               waits until the acknowledge of any abandoned access has fallen.
=============  ====================================================================

The minimum length of ``rst_n`` is 16 ``clk`` cycles and 4 ``reg_clk`` cycles.
The synchronizer's output falls at once, and the reset reaches every core flop
by the third ``clk`` edge at which ``rst_n`` is low, as the following table
gives. A gate opens for the same edge at which the flops behind it take the
reset, so it adds no cycle.

=========================================================  ========
Step                                                       clk edge
=========================================================  ========
Synchronizer output cleared, ingress and drain closed      none
Region registers (west end, middle, each column)           1
Top flops reset (gated ones too) and bank boundary flop    2
Bank flops reset (gated ones too)                          3
=========================================================  ========

On release the synchronizer adds two edges, so every core flop stays in reset
for two edges more than ``rst_n`` is low, and the last bank flop leaves reset
at the fifth edge after ``rst_n`` rises.

The register crossing sets the longer bound. An acknowledge already crossing
when ``rst_n`` falls needs up to 2 ``reg_clk`` and 2 ``clk`` cycles to reach
``reg_ack``, and the request, which falls as ``reg_ack`` rises, must have
fallen before the core leaves reset, so ``rst_n`` must be low for more than
2 ``reg_clk`` and 3 ``clk`` cycles. The core reset clears the acknowledge at
the second ``clk`` edge at which ``rst_n`` is low, the register side raises
``reg_ack`` two ``reg_clk`` edges after its last sample of it, and the core's
request synchronizer takes one ``clk`` cycle more where its first stage misses
the fall. With a shorter reset, ``reg_ack`` can rise after the reset has ended
for an access that the reset undid, or the core performs the access a second
time. 16 ``clk`` cycles cover that while ``reg_clk`` is at most four times
slower than ``clk``, and 4 ``reg_clk`` cycles at any slower ``reg_clk``, so the
minimum covers it at every ratio above three with at least 5 ``clk`` cycles to
spare. The crossing model, at 3 or 4 ``clk`` edges for each ``reg_clk`` edge,
passes at 12 ``clk`` edges and fails at 8 (section 10.1). At the rated clocks
the minimum is 16 ``clk`` cycles, 18,816 ps, which is more than 4 ``reg_clk``
cycles.

The minimum length of ``reg_rst_n`` is 4 ``reg_clk`` cycles. Its synchronizer
also clears at once, so the domain's registers, the crossing's request among
them, are reset at the first ``reg_clk`` edge at which ``reg_rst_n`` is low,
and stay in reset for two edges after it rises. The length is set by the
crossing's handshake. The crossing model passes at 3 ``reg_clk`` edges and
fails at 2 (section 10.1). 4 ``reg_clk`` cycles are 16,000 ps, or about 14
``clk`` cycles. When both resets are asserted, each must meet its own minimum.


9 Verification
==============

The specification and a SystemVerilog reference model come before the RTL.
The model adds FP32 bit-exactly with integer operations, because Verilator
treats ``shortreal`` as double. It holds the table as a plain array without a
combiner, applies the rules of the interface specification, and decides for
each entry whether its result is checked exactly or within the FP32 bound.

A self-checking top-level testbench, written from the specification by
someone other than the RTL author, compares the drained table, the registers
and the port behaviour with the model. Its runs are given in the following
table.

==============  ==================================================================
Run             Content
==============  ==================================================================
workload        one pair for each bank in every beat, uniformly random indices
                that always miss, FP32, printing ``FIGURE pairs_per_kcycle`` and
                ``FIGURE updates_per_kcycle``, each at least 8,000
pipeline        hot indices and back-to-back equal indices at full rate (8,000
                pairs per 1,000 cycles), evict-then-hit and full-combiner
                sequences, stride 64 at full rate, enumeration of the mapping,
                the countdown of each combiner entry from 1 to 23, and a last
                pair queued behind a head that waits on a blocked macro
random          random traffic with collisions, random back-pressure on both
                streams, out-of-range indices
fp32            FP32 special values, order-independent sets checked exactly and
                others within the bound, INT32 wrap
commands        every command with traffic running, drain in the cycle after
                the last accepted beat, clear on drain, long drain back-pressure,
                TYPE with full queues and combiners, CLEAR with resident pairs,
                refused commands, and a FLUSH of 24 entries on distinct rows,
                which must take exactly 26 cycles more than an empty one
core_reset      ``rst_n`` alone at its minimum length in mid-traffic, with full
                combiners, then a drain, and an access in the first cycle after it
reg_reset       ``reg_rst_n`` alone at its minimum length in each cycle of a
                crossing transfer, and an access in the first cycle after it
registers       every register and field, refusals, counters, both resets
                together from a random start state
idle            clock running without traffic, for the idle-power activity
bist            BIST from the pin in mid-traffic and from the command register,
                injected faults in each macro, then traffic and a drain
==============  ==================================================================

A second build of the bench binds checkers into every clock gate, every
table macro and the ports of every bank, and runs idle and core_reset. No
clock gate may pass an edge in the idle window, no bank may write a table
macro while its idle flag is high, every bank output must hold its reset
value from the second edge at which the bank's ``rst_n`` is low, and BIST
fail bits may rise only during a BIST run. Sign-off counts this build for
mutants, but not at a release.

The bench arms the queue model's collision check once the first reset has
acted. The BIST run is repeated on the final netlist with the project's own
macro models, because the kit's models cannot show BIST or read-modify-write.
Sign-off runs the bench on RTL and netlists with coverage and mutants, and
covers equivalence, crossings, timing, layout, IR drop and physical checks. The
project's own scripts cover the scan shift simulation through every chain, a
four-state Icarus run in which no control output is unknown after reset, flat
timing across the hierarchy, the idle-power figure and the BIST IR drop.

Two Murphi models are checked with rumur before the bank RTL, at the smallest
sizes at which requests collide. One is the register-port request and
acknowledge crossing with independent resets. The other is the bank's
combiner and table pipeline, cycle by cycle, with only the stalls and bypasses
that this specification states. Both check data and order. Liveness is checked
only in weaker forms, as reachability for the crossing and as a bounded-stall
assertion for the bank. Section 10 gives the findings.

Each counterexample of the models, and each bound they set, is a directed case
in a bench run, as the following table gives.

==========  ==============  ==========================================================
Run         Covers          Case and check
==========  ==============  ==========================================================
pipeline    B1, B2          Both halves of one row resident, then a miss that evicts
                            one of them and a second miss that would pick the other.
                            Both halves are checked after a drain.
pipeline    B3              Index X evicted, and X sent again in the next cycle with
                            a full combiner, so that it is evicted at once.
pipeline    B4              Two indices of one bank on one macro and different rows,
                            evicted 4 cycles apart.
pipeline    stall bound     A pair waiting on a full combiner whose entries are busy
                            or in flight. An assertion in the bank checks that it is
                            taken within 4 cycles.
commands    B5              A pair that hits a resident entry, and a flush reaching
                            the bank in the next cycle. The hit's value is in the
                            drained table.
commands    flush time      FLUSH with every entry of a bank holding one hot index.
                            It takes about 5 cycles an entry (125 cycles for 24), and
                            the bank's idle flag stays low until the last write.
core_reset  C1              CONTROL, holding a value other than its reset value, read
                            with ``rst_n`` asserted at each offset from 0 to 12
                            ``clk`` cycles after the request is synchronized. A read
                            acknowledged during the reset returns the earlier value,
                            one acknowledged after it returns the reset value, and no
                            other value appears.
core_reset  performed once  A W1C write to STATUS and a counter-clearing write, each
                            in flight over a core reset. The effect of each shows
                            once after the reset.
reg_reset   C2              A CONTROL write that changes CLEAR_ON_DRAIN only, with
                            ``reg_rst_n`` asserted in each ``reg_clk`` cycle of the
                            transfer. CONTROL then holds the old or the new value,
                            and no other register changes.
registers   C3              Both resets at their minimum lengths, together and
                            staggered, asserted in each cycle of a transfer. The next
                            access, raised in the first ``reg_clk`` cycle after
                            release, completes exactly once.
==========  ==============  ==========================================================


10 Model findings
=================

Both models are run by ``make model`` with rumur at two threads, and both pass.
Their sizes and results are given in the following table.

=============  =========================================  =========  ===========  =====  ========
Model          Size                                       States     Rules fired  Time   Result
=============  =========================================  =========  ===========  =====  ========
reg_crossing   3 access tags, 3 or 4 ``clk`` edges for      266,959      624,430  3 s    no error
               each ``reg_clk`` edge
bank_pipeline  3 combiner entries, 4 indices on 2         4,385,036   21,058,219  153 s  no error
               macros and 3 rows, one marked pair
=============  =========================================  =========  ===========  =====  ========

Each counterexample below comes from a variant of the passing model with one
constant or one line changed, and is removed by the rule given with it.

10.1 Register crossing
----------------------

The crossing model holds the register side's IDLE, REQ, DONE and ID states,
the core side and both ``sue_sync`` synchronizers, whose first stage may miss a
change once. It starts at power-up, with both resets asserted and the
synchronizer flops arbitrary. Between two ``reg_clk`` edges there are 3 or 4
``clk`` edges in any order (4,000 / 1,176 = 3.4). Either reset can be asserted
between any two edges and is applied for at least 16 ``clk`` or 4 ``reg_clk``
edges, which is pessimistic because the synchronizer's two release edges are
not counted. The master abandons its access when ``reg_rst_n`` is asserted and
may raise a new one while the reset is still low. Every core access both has an
effect and returns its own tag as read data. Separate read and write accesses,
register contents beyond the tag, other clock ratios and ``test_mode`` are left
out.

The register side leaves IDLE for REQ only with the synchronized acknowledge
low, after a ``reg_rst_n`` too. The core performs an access only when its
synchronized request is high and its acknowledge low, and drops the acknowledge
only when the synchronized request is low. An acknowledge edge that a state
does not expect is an error, which is a fall in REQ, a rise in DONE, or any
edge in IDLE or ID except after a ``reg_rst_n``. None occurs. Without the rule
on leaving IDLE the model fails at once.

Performing an access once had to be defined over resets. Between two core
resets an access is performed at most once. A core reset undoes an access
performed before it, and the access is performed again after the reset if
``reg_req`` is still held. An access abandoned by ``reg_rst_n`` is performed
once or not at all, never twice. An acknowledge is legal only for a performed
access that is not performed again after it, and only if the last performance
follows the start of the last core reset or the core is still in reset. The
last case cannot be avoided. An access performed in the last ``clk`` cycles
before ``rst_n`` falls reaches ``reg_ack`` up to 3 ``reg_clk`` edges later,
with the core in reset, and its effect is undone by that reset. The master
cannot tell this from an acknowledge just before the reset.

The counterexamples are given in the following table.

====  ===============================  ===========================================  ============================================
Case  Variant                          Failure                                      Rule
====  ===============================  ===========================================  ============================================
C1    Read-data register of the        An access performed just before ``rst_n``    The ``clk``-domain register that holds the
      crossing reset by ``rst_n``      falls is acknowledged during the reset with  crossing's read data has no reset and loads
                                       the register's reset value as read data.     only when an access is performed.
C2    Held request fields reset by     The request has reached the core when        The held ``reg_write``, ``reg_addr`` and
      ``reg_rst_n``                    ``reg_rst_n`` falls, and the core performs   ``reg_wdata`` have no reset and load only
                                       an access with the cleared fields.           when IDLE goes to REQ.
C3    ``reg_clk`` allowed to run       A 4-cycle ``reg_rst_n`` ends before the      The minimum reset lengths hold only because
      faster than ``clk``              core has dropped the abandoned access's      ``clk`` is more than three times faster
                                       acknowledge, and the next access takes that  than ``reg_clk``.
                                       acknowledge as its own.
====  ===============================  ===========================================  ============================================

The margins of the minimum reset lengths were found by shortening them, as the
following table gives. With a core reset of 2 ``clk`` edges the power-up
contents of the core's request synchronizer are taken as a request.

=============  ===================  ===================  ===================
Reset          Fails at             Passes at            Specified
=============  ===================  ===================  ===================
``rst_n``      8 ``clk`` edges      12 ``clk`` edges     16 ``clk`` and 4
                                                         ``reg_clk`` cycles
``reg_rst_n``  2 ``reg_clk`` edges  3 ``reg_clk`` edges  4 ``reg_clk`` cycles
=============  ===================  ===================  ===================

At the model's ratios 16 ``clk`` cycles are at least 4 ``reg_clk`` cycles, so
the ``reg_clk`` term of the ``rst_n`` minimum, which binds only with
``reg_clk`` more than four times slower than ``clk``, is not covered by the
model (section 8).

Synchronizer stages held clear during reset also pass, so the ``sue_sync``
stages need no reset. Liveness is checked as reachability. From every state a
state can be reached in which the resets have stopped and two more core
accesses have completed, which does not show that every run gets there.

10.2 Bank pipeline
------------------

The bank model takes one rule for each clock cycle, computed from registered
state, through the Q+1 register, C, R, D, A1, A2 and W. It has 3 combiner
entries, each with its valid bit, local index, partial sum, busy count of the
two-stage combiner adder and row countdown. Of its 4 indices, 0 and 1 are the
two halves of macro 0 row 0, 2 is macro 0 row 1 and 3 is macro 1 row 0. W
writes back the whole row from the R read. The victim is any eligible entry,
so every choice policy of the RTL is covered. A flush is taken only with the
input register empty, and no pair arrives until it ends. Values are reduced to
one marked pair anywhere in the input, because no control decision depends on
a value. The queue and its bypass, drain reads, clear on drain, zeroing, BIST,
a core reset in mid-pipeline, more than one marked value and throughput are
left out. The full rate of a hot index is therefore not checked by the model.

The model checks the following in every cycle.

* An accepted marked pair is counted exactly once over the input register,
  entries, combiner adder, pipeline stages and table.
* R never reads a row that is in D, A1, A2 or W.
* R and W are on different macros.
* At the end of a flush the marked pair is in the table.
* C holds work (a waiting pair, or a flush with valid entries) for at most 4
  cycles in a row.

Each eligibility rule of section 2.5 was removed in turn, which gives the
counterexamples in the following table. The rules in the last column are the
ones the RTL must keep.

====  ===============================  ===========================================  ============================================
Case  Variant                          Failure                                      Rule
====  ===============================  ===========================================  ============================================
B1    Countdown ignored                Both halves of row 0 are evicted one cycle   A victim must have a countdown of 0.
                                       apart, and R reads the row while the first
                                       write is pending.
B2    Only the new entry's countdown   The entry holding the other half of an       When a victim leaves C, every entry on the
      set when a row leaves C          evicted row keeps a countdown of 0 and is    same macro and row has its countdown set
                                       evicted the next cycle, so the row is read   to 4, the entry taken in the same cycle
                                       again before its first write. One write      included.
                                       then restores the other half from a stale
                                       read, and a pair is lost.
B3    Allocated pair not compared      A pair for the index evicted in the cycle    On allocation the pair's macro and row are
      with rows in flight              before gets a countdown of 0 and is evicted  compared with R, D and A1, and the
                                       at once, so R reads the row with the         countdown is set to 3, 2 or 1, the largest
                                       earlier update in A1.                        that matches.
B4    No macro rule                    Two indices on macro 0 in different rows     A victim's macro must differ from the macro
                                       are evicted 4 cycles apart, and R and W use  of the A2 stage.
                                       macro 0 in one cycle.
B5    Busy entry allowed as victim     A hit, then a flush in the next cycle, and   A busy entry is never a victim.
                                       the entry is evicted before the adder's sum
                                       is written. The hit's value is lost.
====  ===============================  ===========================================  ============================================

With the leaving row's countdown at 3 instead of 4 the model still passes
(6,274,434 states in 238 s), because the macro rule excludes the one cycle
that the shorter countdown would allow. The countdown stays at 4.

A rumur liveness property on the bank did not finish within five minutes, so
the stall bound above is asserted instead. It fails with a bound of 3 cycles.
With both halves of one row resident, a flush evicts one and the other waits 4
cycles, so 4 cycles is the exact worst case. The bound limits every wait, so a
flush of E entries ends within about 5E + 5 cycles, plus the adder's busy
time, or about 125 cycles at 24 entries.
