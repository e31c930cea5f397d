.. ============================================================================
.. integration.rst
.. Integration notes for the engine and its bank
.. ============================================================================

===================================
Cloncurry-SUE integration notes
===================================

1 Design
========

Each of the 16 slices of the die places one ``sue_engine`` as a hardened
block beside its last-level cache slice. The engine is itself hierarchical.
Its shared logic fills a horizontal spine, and eight copies of the hardened
partition ``sue_bank`` stand in two rows of four around it, the lower row
placed R0 and the upper row MX, so that every bank's pin edge faces the
spine. The slice places the engine's views. The bank's views are handed
over as well, because the engine's netlist instantiates the bank, and flat
timing reads each bank copy with the bank's netlist and parasitics.

The ports, registers and every outcome seen at them are specified in the
Cloncurry-SUE interface. These notes cover what the slice needs beyond them.

Both levels are signed off in release 1.0 (commit 22ef41d, bank run 17 and
top run 18; the run record *Release 1.0*), built by one ``make signoff``
on a clean clone. Its final netlists, databases and parasitics are the
same files as those of the fifth pass (bank run 15, top run 16) but for
the date in each SPEF header, so figures that name runs 15 and 16 hold for
the release as well. The sizes and checksums of the views are those of the
release build's hand-off record.


2 Clocks and resets
===================

2.1 Clocks
----------

The engine has two clocks, listed in the following table. They are
asynchronous, and meet only in the register port's crossing, the
``mbist_start`` synchronizer and the reset synchronizers.

===========  ========  ============  ==========  ========================================
Clock        Level     func, mbist   shift       Domain
===========  ========  ============  ==========  ========================================
``clk``      both      1,176 ps      10,000 ps   all core logic, the banks and the SRAMs
``reg_clk``  top       4,000 ps      10,000 ps   register-port side of the crossing,
                                                 scan chain 16
===========  ========  ============  ==========  ========================================

Each timing model carries the level's own clock tree in its arcs, and gives
the tree's insertion delay as its clock-tree path. The slice's tree must
therefore reach the engine's ``clk`` pin early by that delay, as the top's
tree does for each bank. The bank's register latency on run 15 is 203.2
to 239.1 ps at SS (mean 222.4 ps) and 118.9 to 140.7 ps at FF. The engine's
``clk`` latency on run 16 is 462.7 to 560.2 ps at SS (mean 516.7 ps) and
278.7 to 341.7 ps at FF, over its 10,585 registers; its ``reg_clk``
latency is 68.8 to 72.9 ps at SS.

2.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain. Each must be held for its
minimum length with both clocks running, and they may be asserted alone or
together at any time, as the following table gives.

=============  ======================  ==================================================
Reset          Minimum length          Reset of this domain alone
=============  ======================  ==================================================
``rst_n``      16 ``clk`` cycles and   Every core register, the banks' queues, combiners
               4 ``reg_clk`` cycles    and pipelines are reset. ``ing_ready``,
               (18,816 ps at the       ``drn_valid`` and ``drn_last`` fall as ``rst_n``
               rated clocks)           falls. The table keeps its contents, except an
                                       update between its read and its write. A core
                                       register access waits and completes after the
                                       reset.
``reg_rst_n``  4 ``reg_clk`` cycles    Only the register-port side of the crossing is
               (16,000 ps, about 14    reset. An access in flight is abandoned, and a core
               ``clk`` cycles)         write already performed stays performed. The core
                                       and the table are not affected.
=============  ======================  ==================================================

These lengths hold only while ``clk`` runs more than three times as fast as
``reg_clk``. The full rules, including the acknowledge that may still arrive
during a core reset, are in the Cloncurry-SUE interface, sections 4.2 and 8.
In scan test ``test_mode`` makes each synchronizer pass its raw pin.

Inside the engine, each column of the spine registers the core reset and
drives the ``rst_n`` pins of its two banks, which register it once more. A
bank has no ``reg_clk`` and no reset of its own beyond ``rst_n``.


3 Port budgets
==============

Every port budget is a delay outside the block, counted from the clock edge
as it arrives at the block's own registers, not at its clock pin. The
constraints take as reference the register clock pin whose latency is
nearest the mean latency of the clock's registers over the loaded corners,
and the hand-off constraints name that pin in each ``-reference_pin``. The
slice's registers must therefore be clocked in step with the engine's
registers, not with its ``clk`` pin. The budgets of the engine are given in
the following table. Every minimum delay is 0 ps.

=============================================  ===========  ==========  ===================================
Ports                                          Clock        Budget      Kind
=============================================  ===========  ==========  ===================================
``ing_valid``, ``ing_data``, ``drn_ready``     ``clk``      530 ps      input delay
``ing_ready``, ``drn_valid``, ``drn_data``,    ``clk``      590 ps      output delay
``drn_last``
``reg_req``, ``reg_write``, ``reg_addr``,      ``reg_clk``  1,600 ps    input delay
``reg_wdata``
``reg_ack``, ``reg_rdata``                     ``reg_clk``  1,600 ps    output delay
``scan_in``, ``scan_out`` in shift             own chain    3,000 ps    input and output delay
``rst_n``, ``reg_rst_n``, ``mbist_start``      async        1,176 ps    maximum delay inside, no hold check
``scan_in`` in func and mbist                  ``clk``      1,176 ps    maximum delay inside, no hold check
``mbist_done``, ``mbist_fail``, and            ``clk``      1,176 ps    maximum delay inside
``scan_out`` in func and mbist
``scan_en``, ``test_mode``                     static                   held by case analysis in each mode
=============================================  ===========  ==========  ===================================

The derivation of these budgets is in the Cloncurry-SUE scatter-update
engine, section 4.4. Every bank port but ``clk`` and ``scan_en`` has 560 ps
outside the bank, in and out, counted in the same way from the bank's own
registers (section 4.5 of the same document).


4 Pin order
===========

Every signal pin of both levels is listed, with its direction, edge, layer,
position and order along its edge, in the generated tables *sue_bank pins*
and *sue_engine pins*, which ``make pins BLOCK=<level>`` writes from the
level's final database with ``scripts/pin_table.tcl``. The tables were
read from the final databases of runs 10 and 14; those of runs 15 and 16,
written by ``make handoff``, have the same checksums. Pins are placed at
the floorplan. The placement rules are summarized in the following table.

=======  =====  =====  ========================================================
Level    Edge   Layer  Pins, in order along the edge
=======  =====  =====  ========================================================
bank     north  M5     All 143 signal pins at 0.288 um pitch with 1 um between
                       groups, west to east:
                       ``out_valid`` and ``out_row``, then ``in_valid``,
                       ``in_local``, ``in_value`` and ``in_credit`` up to the
                       queue macro, and beyond it ``clk``, ``rst_n``, ``cfg_*``,
                       ``cmd_*``, ``bist_*`` and the scan pins. The macro
                       columns at both ends stay clear.
engine   south  M7     Under bank column k, ``ing_data[128k+127:128k]`` (lanes
                       2k and 2k+1) and ``drn_data[64k+63:64k]`` (slot k), on
                       free tracks between the bank grid's middle straps.
                       ``clk``, ``rst_n`` and the stream handshakes at the
                       centre of the edge.
engine   west   M4     At 0.288 um pitch from 2 um above the spine's south
                       side: ``reg_*``, ``test_mode``, ``scan_en``,
                       ``scan_in``, ``scan_out`` and ``mbist_*``.
=======  =====  =====  ========================================================

The bank's north edge faces the spine. In the upper row, placed MX, the
same order runs west to east along the bank's south side as placed.


5 Power and layers
==================

5.1 Supply at the bumps
-----------------------

The engine is fed only from the die's bumps. VDD and VSS bumps alternate on
a 50 um square pitch over the engine, and each 16 um pad lands on two or
three M9 straps of its net. The array has as many bumps in each direction
as whole pitches fit in the outline and is centred on it. A bump is VDD
where its row and column numbers, counted from the south-west bump, add to
an even number. The slice's bump map must match this array. The floorplan
stage writes each bump's feed points on its straps to
``build/sue_engine/bumps.txt``; the list of the signed-off build is the one
to use.

The engine's supply pins are its M9 straps, vertical, 2.0 um wide on a
6.0 um pitch with one VDD and VSS pair a pitch. M8 straps of the same size
run horizontally. M7 straps run up the spine and channels at 10.8 um, and
over each bank at 2.7 um over its macro columns and in five pairs over its
middle, which leave the buses' tracks free. A bank's supply pins are its M6
straps on a 5.4 um pitch (17 VDD and 20 VSS shapes in run 10), which the
top's M7 straps reach through vias.

The static IR limit is 3% of each rail at 1.25 times peak power. It is
shared as 0.5% inside a bank and 1.9% in the top grid (the Cloncurry-SUE
scatter-update engine, section 5). The engine's drop is computed with the
bumps as ideal sources, so any drop in the die's bump and package network
comes on top of it.

5.2 Layers
----------

The use of each metal layer is given in the following table. Clock nets route
from M4 up at both levels. ASAP7 has nine metal layers, and the engine
leaves none of them free over its outline.

=======  =============================================  =============================================
Layer    Bank                                           Engine, outside the banks
=======  =============================================  =============================================
M1       rails                                          rails
M2       rails, signals                                 rails, signals
M3       signals                                        signals
M4       signals, SRAM supply pins                      signals, west pins
M5       signals, straps, pins                          signals, straps
M6       signals, straps (supply pins)                  signals, straps
M7       free, used by the top                          signals, south pins, straps
M8       free, used by the top                          supply straps only
M9       free, used by the top                          supply straps only (supply pins)
=======  =============================================  =============================================

5.3 Abstract obstructions
-------------------------

Each abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs every occupied layer as one rectangle over the block, the
implant layers included. The pins lie inside that rectangle on their own
layer and are reached at the outline. The bank's abstract of run 10 is
110.052 x 93.420 um, and obstructs M1 to M6 and the six threshold implant
layers from (0.432, 0.517) to (109.620, 93.420). M7 to M9 are open over it.
The engine's abstract of run 16 is 477.360 x 255.960 um, and obstructs M1
to M9 and the six threshold implant layers from (0, 0) to (471.204,
249.489).


6 Test
======

6.1 Scan chains
---------------

The design has full scan on the ASAP7 SDFH flops, whose only output is QN,
so every stage of a chain inverts. ``scan_en`` high shifts and opens every
clock gate, the macros' gates included, so the SRAMs take scan data in shift
and their contents are lost. The chains are given in the following table.

=====================  ===========  ===============================================  =============
Chain                  Clock        Path                                             Length
=====================  ===========  ===============================================  =============
bank c, 0 and 1        ``clk``      ``scan_in[c]`` to ``scan_out[c]``, one for each  1,050 each
                                    half of the bank along its pin edge              (run 10)
engine k, 0 to 15      ``clk``      ``scan_in[k]``, chain k mod 2 of bank k/2, then  1,711 or 1,712
                                    a segment of top flops, to ``scan_out[k]``       (run 16)
engine 16              ``reg_clk``  the ``reg_clk`` domain alone                     80 (run 16)
=====================  ===========  ===============================================  =============

Within a chain, the flops of one clock net are stitched together, nearest
first. The flow writes each chain's flops in order to
``build/<level>/scan_chains.txt``. The spare flops (section 6.3) are on no
chain and are not in that list. Their scan inputs are tied low, so the
lengths in the table count functional flops only.

6.2 Memory BIST
---------------

BIST runs March C- on all 40 SRAMs at once in the mbist mode, and takes
about 2,600 cycles. It is started in either of two ways.

* A write of 4 to COMMAND through the register port.
* A rising edge of ``mbist_start``, which must stay high and low for at
  least 3 ``clk`` cycles each. A pin held high through a core reset starts
  no run. A pin that rises while ``rst_n`` is low, or before the second
  ``clk`` edge after ``rst_n`` rises, starts no run.

``mbist_done`` rises at the end of a run and stays high until the next start
or a core reset, with ``mbist_fail`` high beside it if any macro failed. The
same result reads as BIST_DONE and BIST_FAIL in STATUS, and each macro's
fail bit in BIST_FAIL_LO and BIST_FAIL_HI, where bit 5k+m belongs to macro m
of bank k. Every pair in the engine is lost and the table reads zero after
a run. The registers and commands are specified in the Cloncurry-SUE
interface, sections 5 to 7.


6.3 Spare cells
---------------

Both levels hold spare cells for fixes made in metal alone. They stand in
clusters on a regular grid over the whole logic area: 18 clusters of 18
cells in a bank (four columns by five rows at about 18 um, the two points
on the queue macro left out) and 46 clusters of 20 cells along the spine
(23 columns by two rows at about 20 by 27 um, both ends included), about 2%
of each level's placed cells. Each cluster holds the cells in the
following table.

=======================  ======  ======  =================================================
Cell                     Bank    Top     Use
=======================  ======  ======  =================================================
``TIELOx1``              1       1       holds every input of the cluster low
``TIEHIx1``              1       1       a constant 1 for a fix
``INVx2``                3       4       inverter
``BUFx2``                2       2       buffer, or a delay on a hold fix
``NAND2x1``, ``NOR2x1``  2 each  3, 2    two-input gates
``AO21x1``, ``OA21x2``   1 each  1 each  AND-OR and OR-AND gates
``AO22x1``               2       2       with an inverter, a two-input multiplexer
``XOR2x1``               1       1       parity and compare
``SDFHx1``               2       2       scan flip-flop
=======================  ======  ======  =================================================

The kit has no two-input multiplexer cell, so the AO22 with one of the
cluster's inverters stands in for one. The cells are named
``spare_<cluster>_<index>``, index 0 being the cluster's tie-low cell, whose
net ``spare_<cluster>_tie`` holds every input of the cluster, the flops'
D, SI and SE pins included. Outputs are left open. The gates and tie nets
are marked dont_touch, so that no repair or optimisation resizes, moves or
removes them. The spare flops take their clock from the nearest leaf of the
clock tree, since a flop with a tied clock would be an unclocked register,
and are on no scan chain (section 6.1). The table of spare cells of each
level lists every spare with its cell, cluster and place, and is generated
from the final database by ``make spares``.

A metal-only fix uses the spares as follows.

1. Choose the cluster nearest the logic to be changed, and the cells that
   the change needs.
2. On a copy of the final database, disconnect each chosen cell's inputs
   from the tie net and connect them, and the outputs, to the nets of the
   change. A spare flop keeps its clock, and its D pin is moved to the new
   logic.
3. Route the touched nets again incrementally (global route with
   ``-start_incremental`` and ``-end_incremental``, after removing each
   touched net's wiring, then detailed route), with no cell moved or added.
4. Run sign-off with a ``[frozen]`` section that names the final database
   of the release as its start and keeps ``base_layers``, which proves
   that the cells, their places and the fill are unchanged.

``scripts/spare_eco.tcl`` carries out steps 2 and 3 for one example, a
pair of spare inverters put into a data net of a routed bank, and
``signoff/sue_bank_spare_eco.toml`` is the sign-off of step 4 for it,
which also keeps the logic. The router's check can find markers of its
own on nets that the patch did not touch. The script then removes those
nets' wiring and routes them again, as the flow's ECO stage does, and
stops if any new marker is left. Used spares are renamed
``eco_<cluster>_<index>``, so that the spare table's checks still apply to
every cell named ``spare_*``.


7 Hand-off views
================

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/<level>/``, after bringing every stage up to date, and
lists them in ``build/handoff/release.txt``. The views are not committed. The
files of each level are given in the following table.

=============================  ================================================================
File                           Content and how it is produced
=============================  ================================================================
``<level>.gds``                the final stage's layout streamed by KLayout; the engine's holds
                               the bank's layout
``<level>.lef``                abstract from the routed database (section 5.3)
``<level>_slow.lib``,          timing model (``write_timing_model``) of the routed database with
``<level>_typical.lib``,       its own parasitics and the kit's SS, TT or FF cells, one corner a
``<level>_fast.lib``           session; the engine's reads the banks' models of the same corner
``<level>.v``                  netlist of the final stage, fill, decap and tap cells included
``<level>.spef``               parasitics of the final stage
``<level>_func.sdc``,          the mode's constraints as read on the final database with both
``<level>_shift.sdc``,         sign-off corners and the parasitics, written by ``write_sdc``
``<level>_mbist.sdc``
``<level>_pins.rst``           pin table (section 4)
=============================  ================================================================

The timing models are written from constraints without a driving cell on
any input, because a model would otherwise count the clock pin's driver into
every arc and the parent level would count it again. ``scan_en`` (and
``test_mode`` at the top) is left unconstrained there, so the models keep
its arcs. With several corners loaded, a model takes slow delays at the fast corner,
so each corner is written in a session of its own.

The platform has one set of extraction rules with a single density model,
so there is one extraction corner and one SPEF for each level, which serves
every timing corner.

The written constraints hold plain values and the chosen reference pins in
place of the procedures that compute them, so they read without this
checkout. The mbist mode reads the functional constraints unchanged, so its
file has the same content as the func file.

The release record holds one line for each file with its path, size in
bytes, SHA-256 checksum and the commit of the checkout that wrote it, marked
``-dirty`` when the working tree, untracked files included, differed from
that commit.

The views of both levels were written by ``make handoff`` from the final
databases of release 1.0 (runs 17 and 18); the run record *Release 1.0*
lists each file with its size, checksum and commit. The bank's views of
run 10, read in OpenSTA alone with the kit's SS libraries and the hand-off
netlist, SPEF and func constraints, gave setup +90.7 ps and hold +38.2 ps,
the final stage's figures at the slow corner; that reading was not
repeated on a later run or on the top.


8 Known limits
==============

* The SRAMs have a typical timing view only. Every corner reads it with a
  10% derate, so the bank's and the engine's slow and fast models rest on
  it, and slacks through the macros are estimates.
* The kit has no layout for the SRAMs, so their cells are empty in both
  GDS files.
* The timing models hold no power data and no transition limit on their
  pins. The top's flow applies 320 ps to the nets that a bank drives.
* One extraction corner serves every timing corner.
* The engine's hold margin at FF is +0.2 ps on runs 16 and 18 (a scan shift hop
  inside the crossbar), so any change of its parasitics or of the slice's
  clock arrival can break it.
* The abstracts obstruct every occupied layer over the whole block, so the
  slice cannot route over the engine on M1 to M9.
* The hand-off constraints name internal register pins, so they read only
  against the netlist of the same release.
