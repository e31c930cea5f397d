.. ============================================================================
.. interface.rst
.. Ports, registers and their behaviour
.. ============================================================================

=============================
Cloncurry-SUE interface
=============================

1 Ports
=======

The engine ``sue_engine`` has the ports in the following table. Inputs are
sampled and outputs change at rising edges of the clock given. The pairs enter
on the ingress stream, the table leaves on the drain stream, and software
reaches the engine through the register port.

==================  ====  =====  =========  ======================================================
Port                Dir   Width  Clock      Description
==================  ====  =====  =========  ======================================================
``clk``             in    1                 core clock, 1,176 ps
``rst_n``           in    1      async      core reset, active low
``ing_valid``       in    1      clk        ingress beat valid
``ing_ready``       out   1      clk        ingress ready, from a register
``ing_data``        in    512    clk        eight pairs (section 2)
``drn_valid``       out   1      clk        drain beat valid
``drn_ready``       in    1      clk        drain ready
``drn_data``        out   256    clk        four table rows (section 3)
``drn_last``        out   1      clk        last beat of a drain
``reg_clk``         in    1                 register clock, 4,000 ps, asynchronous to ``clk``
``reg_rst_n``       in    1      async      register-port reset, active low
``reg_req``         in    1      reg_clk    four-phase request
``reg_write``       in    1      reg_clk    1 write, 0 read
``reg_addr``        in    8      reg_clk    word address
``reg_wdata``       in    32     reg_clk    write data
``reg_rdata``       out   32     reg_clk    read data, valid while ``reg_ack`` is high after a read
``reg_ack``         out   1      reg_clk    four-phase acknowledge
``test_mode``       in    1      static     scan test, reset synchronizers bypassed
``scan_en``         in    1      static     scan shift enable, test enable of every clock gate
``scan_in``         in    17     clk        scan chain inputs (chain 16 on ``reg_clk``)
``scan_out``        out   17     clk        scan chain outputs (chain 16 on ``reg_clk``)
``mbist_start``     in    1      async      a rising edge starts BIST
``mbist_done``      out   1      clk        BIST run ended
``mbist_fail``      out   1      clk        with ``mbist_done``, some macro failed
==================  ====  =====  =========  ======================================================

The ingress and drain ports have 530 ps of input delay and 590 ps of output
delay outside the block. The register port has 1,600 ps of input and output
delay on ``reg_clk``.


2 Ingress
=========

A beat is transferred at a rising ``clk`` edge at which ``ing_valid`` and
``ing_ready`` are both high. ``ing_data`` is sampled only at a transfer, and
``ing_valid`` may fall without one. Every lane of a beat carries a pair, laid
out as the following table gives.

=======  ==========================  ==========================
Lane k   Index                       Value
=======  ==========================  ==========================
0 to 7   ``ing_data[64k+31:64k]``    ``ing_data[64k+63:64k+32]``
=======  ==========================  ==========================

An index with any of bits 31:14 set is out of range. Its pair is dropped and
counted in DROPPED. Every pair in range is accepted and counted in ACCEPTED,
and its value is added into table entry ``idx[13:0]``.

``ing_ready`` is low in the following cases.

* From the moment ``rst_n`` falls until at least two cycles after it rises
  (section 8). Unless a command holds ingress closed, it rises within 16
  cycles of ``rst_n`` rising.
* From the cycle after the core performs a command write until the command
  has ended (section 6).
* While the ingress buffer is full.

With indices spread evenly over the banks and over each bank's four table
macros, and every pair missing the combiner, the engine takes one beat a cycle
and makes eight table updates a cycle. Each bank takes at most one pair a
cycle, so a stream that aims more than that at one bank is slowed by
``ing_ready``. Updates that fall in one macro run at half a pair a cycle. A
mix of combiner hits and misses can gather a bank's resident entries in one
macro, which slows that bank to about 0.6 pair a cycle, and such traffic
spread over the banks to about 0.85 beat a cycle.


3 Drain
=======

3.1 Handshake
-------------

The drain stream carries the table during a DRAIN command only. A beat is
transferred at a rising ``clk`` edge at which ``drn_valid`` and ``drn_ready``
are both high. While ``drn_valid`` is high and ``drn_ready`` is low,
``drn_valid``, ``drn_data`` and ``drn_last`` hold. ``drn_ready`` may be low for
any number of cycles, and no beat is lost or repeated. A core reset is the
exception. It closes the stream as ``rst_n`` falls and abandons the drain
(section 8).

3.2 Beat layout and order
-------------------------

A drain has 2,048 beats, numbered b from 0. Beat b belongs to pass
p = b / 1024 and carries row j = b mod 1024 of four banks. Each 64-bit slot
holds one bank row, and each row holds two entries, as the following table
gives.

====================================  ==============================================
Field                                 Content
====================================  ==============================================
``drn_data[64k+63:64k]``              slot k: row j of bank 4p + k
Row j of a bank                       macro m = j mod 4, macro row r = j / 4
``drn_data[64k+31:64k]``              half 0 of that row
``drn_data[64k+63:64k+32]``           half 1 of that row
``drn_last``                          high on beat 2047 only
====================================  ==============================================

The entry in half h of slot k of beat b is table index ``idx``, decoded as
follows.

.. code-block:: text

   p = b / 1024      j = b % 1024      bank = 4p + k
   m = j % 4         r = j / 4
   idx[13:6] = r
   idx[5:4]  = m ^ r[1:0] ^ r[3:2]
   idx[3]    = h
   idx[2:0]  = bank ^ idx[5:3] ^ idx[8:6] ^ idx[11:9] ^ {1'b0, idx[13:12]}

For example, beat 0 slot 0 half 0 is index 0, and beat 1 slot 0 half 1 is
index 27. Every index appears exactly once in a drain.

With CLEAR_ON_DRAIN set, each row is zeroed after its read, and the table
reads zero when the drain ends.


4 Register port
===============

4.1 Protocol
------------

The register port is a four-phase request and acknowledge port on ``reg_clk``.
An access goes through the following steps.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. They stay stable while ``reg_req`` is high.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The engine drops ``reg_ack``. The master raises ``reg_req`` again only after
   ``reg_ack`` is low.

The identification register is answered in the ``reg_clk`` domain. Every other
address, including the unused ones, is a core register reached through a
request and acknowledge crossing into the ``clk`` domain, and takes about five
``reg_clk`` cycles. The latency is not fixed, and a master waits for
``reg_ack``. A core access not acknowledged within 64 ``reg_clk`` cycles while
neither reset is asserted is a fault.

A write is performed at one core clock edge. Its effects and any refusal
(section 5) follow from that edge.

4.2 Crossing and resets
-----------------------

Each reset acts on the crossing as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_n`` low, ID register access
     - Answered as usual.
   * - ``rst_n`` low, core access
     - Waits. It is performed after the core reset ends and then acknowledged, so a write is in effect when ``reg_ack`` rises.
   * - ``rst_n`` falls during a core access whose acknowledge is not yet crossing
     - Performed after the core reset ends and then acknowledged. A write that was performed before the reset is performed again.
   * - ``rst_n`` falls while the acknowledge is crossing
     - The access may be acknowledged up to 3 ``reg_clk`` edges after ``rst_n`` falls, with the core in reset. A read returns the value from before the reset, and the reset undoes the effect of the access, but a command is abandoned as section 8 gives.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low from the next ``reg_clk`` edge, and requests are ignored.
   * - ``reg_rst_n`` falls during a core access
     - The access is abandoned. It is performed once if its request had reached the core and not at all otherwise, and a write already performed stays performed.
   * - First core access after ``reg_rst_n``
     - Waits until the acknowledge of an abandoned access has fallen.

No core access is acknowledged while the core is in reset, except an access
that the core performed before ``rst_n`` fell and whose acknowledge was then
already crossing.


5 Registers
===========

The registers are listed in the following table. ``reg_addr`` is a word
address. Addresses not listed read zero, ignore writes, and are acknowledged.

=======  ================  ==============  ===========  =======================================
Addr     Name              Access          Reset        Content
=======  ================  ==============  ===========  =======================================
0x00     ID                RO              0x53554501   constant, answered on ``reg_clk``
0x01     CONTROL           RW              0x00000001   data type and clear on drain
0x02     COMMAND           RW              0x00000000   command code
0x03     STATUS            RO, bit 1 W1C   0x00000004   state and flags
0x04     DROPPED           RO, write       0x00000000   out-of-range pairs
                           clears
0x05     ACCEPTED          RO, write       0x00000000   in-range pairs accepted
                           clears
0x06     HITS              RO, write       0x00000000   combiner hits over all banks
                           clears
0x07     BIST_FAIL_LO      RO              0x00000000   BIST fail bits 31:0
0x08     BIST_FAIL_HI      RO              0x00000000   BIST fail bits 39:32 in bits 7:0
=======  ================  ==============  ===========  =======================================

The fields of CONTROL, COMMAND and STATUS are given in the following table.
Bits not listed read zero and ignore writes.

===========  =====  ================  ================================================================
Register     Bits   Field             Meaning
===========  =====  ================  ================================================================
CONTROL      0      FP32              1 FP32, 0 INT32, and a write that changes it starts TYPE
CONTROL      1      CLEAR_ON_DRAIN    zero each row after its drain read, effective at once
COMMAND      31:0   code              write 1 FLUSH, 2 DRAIN, 3 CLEAR, 4 BIST, and read the code of the
                                      running command (5 for TYPE), 0 when none runs
STATUS       0      BUSY              a command runs, from its accepting write or start until two
                                      cycles before ``ing_ready`` rises
STATUS       1      REFUSED           a write was refused, sticky, write 1 to clear
STATUS       2      INGRESS_OPEN      ingress is not closed by a reset or command, set two cycles
                                      before ``ing_ready`` rises
STATUS       3      BIST_DONE         a BIST run has ended, cleared when one starts
STATUS       4      BIST_FAIL         with BIST_DONE, some macro failed, cleared when BIST starts
===========  =====  ================  ================================================================

A core reset sets INGRESS_OPEN, and ``ing_ready`` rises two cycles after the
core leaves reset unless a command has closed ingress. DROPPED, ACCEPTED and
HITS are 32-bit counts that wrap at 2^32. A hit is a pair added into a resident
entry that is not busy. Its count depends on timing and is checked only as at
most ACCEPTED. BIST fail bit 5k+m belongs to bank k, macro m, where m from 0
to 3 is a table macro and m = 4 the queue macro.

A write is refused in the following cases. A refused write sets REFUSED and
has no other effect.

* A COMMAND write while BUSY.
* A COMMAND write of any value other than 1 to 4.
* Any CONTROL write while BUSY.


6 Commands
==========

Commands run one at a time. A command starts at the core edge that performs
its write, or when a synchronized ``mbist_start`` edge is taken. Ingress closes
from the next cycle, and the command acts on exactly the pairs of the beats
transferred at or before that edge. These include every beat transferred
before ``reg_req`` of the write rises, and no beat transferred after its
``reg_ack`` rises. No beat is transferred from the next cycle until BUSY
falls. The results are given in the following table.

=========  ============================  ==============================================================
Command    Started by                    Result
=========  ============================  ==============================================================
FLUSH      COMMAND = 1                   every earlier pair is in the table
DRAIN      COMMAND = 2                   the table, with every earlier pair, is returned (section 3),
                                         and with CLEAR_ON_DRAIN it then reads zero
CLEAR      COMMAND = 3                   every earlier pair is erased and the table reads zero
TYPE       CONTROL write changing bit 0  every earlier pair is added with the old type, then the
                                         new type applies
BIST       COMMAND = 4 or                March C- on all 40 macros; BIST_DONE, BIST_FAIL, the fail
           ``mbist_start``               bits, ``mbist_done`` and ``mbist_fail`` report it. Every
                                         earlier pair is lost and the table reads zero
=========  ============================  ==============================================================

The table starts with whatever the macros hold. It reads zero after CLEAR, a
drain with CLEAR_ON_DRAIN, or BIST. A BIST run takes about 2,600 cycles, and a
drain at least 2,048, at one beat a cycle while ``drn_ready`` is high.


7 Test pins
===========

``test_mode`` is high only in scan test, where each reset synchronizer passes
its raw pin. ``scan_en`` is high in shift and opens every clock gate. There are
17 chains: chain k below 16 runs through chain k mod 2 of bank k / 2 and then
a segment of top flops, and chain 16 holds the ``reg_clk`` domain.

A BIST run is started by a rising edge of ``mbist_start``, passed through a
synchronizer on ``clk``. The pin must stay high and low for at least 3 ``clk``
cycles each. A pin held high through a core reset starts no run. A pin that
rises while ``rst_n`` is low, or before the second ``clk`` edge after ``rst_n``
rises, starts no run. ``mbist_done`` rises when a run ends and stays high until
the next start or a core reset, and ``mbist_fail`` is high with it when any
macro failed. A run started from
the command register drives the pins in the same way.


8 Reset behaviour
=================

``rst_n`` must be low for at least 16 ``clk`` cycles and at least 4 ``reg_clk``
cycles, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles (14 ``clk``
cycles), with both clocks running. The resets may be asserted alone or
together, at any time.

No ingress beat and no drain beat is transferred at any ``clk`` edge at which
``rst_n`` is low. A beat is transferred at the edge where ``rst_n`` falls only
if ``rst_n`` falls after that edge. ``ing_ready``, ``drn_valid`` and
``drn_last`` are masked by the core reset synchronizer, which clears
asynchronously, so they fall as ``rst_n`` falls rather than at a clock edge.

The outputs during and after each reset are given in the following table.

================  ===============================================================================
Reset             Outputs and state
================  ===============================================================================
``rst_n``         ``ing_ready``, ``drn_valid`` and ``drn_last`` low from the moment ``rst_n``
                  falls, ``mbist_done`` and ``mbist_fail`` low by the third ``clk`` edge at
                  which ``rst_n`` is low, and core accesses wait (section 4.2). Every core
                  register takes its reset value, and a running command or BIST is abandoned. The
                  table keeps its contents, but pairs still in the top, a bank queue or a
                  combiner are lost, as is an update between its read and its write.
``reg_rst_n``     ``reg_ack`` low and requests ignored, the core and the table unaffected
================  ===============================================================================

A pair reaches the table only when its combiner entry is evicted by a later
pair or flushed by a command. After a core reset each table entry therefore
holds its value at the last flush plus some of the pairs accepted for it since.
The table is defined again after CLEAR, a drain with CLEAR_ON_DRAIN, or BIST.
A bank whose combiner has not been full since the last flush has written none
of the later pairs to the table, so a core reset loses all of them. That holds,
for example, after at most 24 pairs (the number of combiner entries) for
different indices in one bank.


9 Arithmetic
============

INT32 addition is two's complement and wraps. FP32 addition follows the rules
in the following table, and rounds to nearest even otherwise.

================================================  ===========================================
Operands or result                                Outcome
================================================  ===========================================
Subnormal input                                   taken as zero of its sign
Result of magnitude below 2^-126                  zero of the result's sign
Exact cancellation                                +0
+0 plus -0                                        +0
-0 plus -0                                        -0
Any NaN input                                     0x7FC00000
+inf plus -inf                                    0x7FC00000
Overflow                                          infinity of the result's sign
================================================  ===========================================

The order of the additions into one entry is free. An entry's result is
therefore checked exactly only where every order gives the same result. That
holds for INT32, and for an FP32 entry in each of the following cases.

* Every addend is finite and zero or normal, all are multiples of 2^e for one
  e >= -126, and the sum of their magnitudes is below 2^(e+24). The result is
  the exact sum, and it is -0 only when every addend is -0.
* An addend is NaN, or the addends include +inf and -inf. The result is
  0x7FC00000.
* The addends include infinities of one sign only, and the sum of the
  magnitudes of the finite addends is below 2^127. The result is that
  infinity.

Otherwise, for an entry with n additions, let a_i be its addends with
subnormals flushed to zero, S = sum(a_i) and A = sum(abs(a_i)). Where A is
below 2^127 and no addend is NaN or infinite, the result r must meet the
following bound, where u = 2^-24.

.. code-block:: text

   abs(r - S)  <=  n u A / (1 - n u)  +  n 2^-125

An entry whose A reaches 2^127 can overflow in some orders and not in others,
and its result is not checked. The entry's earlier table value counts as one
of the addends.


10 Requests that meet
=====================

Where requests meet on one address or resource, the outcome is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes of one beat for one bank
     - Both are taken. Their order is free.
   * - Two pairs for one index, in one beat or not
     - Both are added. The order is free.
   * - A pair whose index is resident only in busy entries
     - It takes a new entry for the same index.
   * - An entry whose row's twin half is between read and write
     - It is not an eligible victim, and a pair that needs it waits until that row is written.
   * - Additions into one FP32 entry
     - The order is free. Results are exact only for order-independent sets, and otherwise within the bound of section 9.
   * - FP32 special values (subnormal, NaN, infinity, signed zero)
     - As section 9 gives. A NaN addend, or infinities of both signs, give 0x7FC00000 in every order.
   * - Command while traffic flows
     - Ingress closes, and the command acts on exactly the pairs accepted before it (section 6).
   * - Command while another runs
     - Refused, and REFUSED is set.
   * - CONTROL write while BUSY, a data-type change included
     - Refused, and REFUSED is set. The data type never changes under a running command.
   * - Data-type change with pairs queued or resident
     - TYPE runs, and those pairs are added with the old type.
   * - CONTROL write that changes both bits while idle
     - CLEAR_ON_DRAIN takes effect at once, and TYPE starts.
   * - CLEAR with pairs queued, resident or in flight
     - Every pair accepted before it is erased.
   * - Out-of-range index
     - The pair is dropped and counted in DROPPED.
   * - Counter clearing write and an increment in the same cycle
     - The counter restarts from zero, and increments of that cycle are counted.
   * - REFUSED cleared by a write in the cycle of a refusal
     - REFUSED stays set.
   * - Core register access while the core is in reset
     - It waits, and completes after the reset (section 4.2).
   * - ``mbist_start`` while a command runs
     - The start is pending. BIST starts when the command ends.
   * - ``mbist_start`` while a start is pending
     - Merged with it, so one run follows.
   * - COMMAND write and an ``mbist_start`` edge in the same cycle
     - The write is taken, and the pin start is pending.
   * - Drain with ``drn_ready`` held low
     - The drain waits. No row is read ahead of room in the drain FIFO.
