.. ============================================================================
.. release_notes.rst
.. Release notes of the engine and its bank
.. ============================================================================

===============================
Cloncurry-SUE release notes
===============================

1 Release 1.0
=============

Release 1.0 of ``sue_engine`` and its partition ``sue_bank`` is commit
22ef41d. It was built by one ``make signoff NUM_CORES=14`` on a clean clone
of that commit, from synthesis to GDS at both levels, and signed off there:
bank run 17 and top run 18, recorded in the run record *Release 1.0*.

The following table gives the release's main results, from runs 17 and
18. The own checks are those of ``scripts/signoff.sh`` on the same build.

=================================  ==============================  =====================================
Item                               Bank (run 17)                   Top with eight banks (run 18)
=================================  ==============================  =====================================
Sign-off                           SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
``signoff run --release``          SIGNOFF PASS                    SIGNOFF PASS
Own checks                         scan shift pass                 scan shift, four-state, netlist BIST,
                                                                   flat timing, physical, power pass
Setup at SS, 1,176 ps              +90.7 ps                        +60.6 ps
Hold at FF and SS                  +7.7 ps                         +0.2 ps at FF, +25.4 ps at SS
Clock slew at TT (limit 60 ps)     40.4 ps                         45.4 ps
Port skew                          11.9 ps                         42.4 ps (limit 58.8 ps)
Static IR drop, workload           0.28% (sign-off)                1.20% (sign-off); both levels 1.51%
                                                                   VDD (own check)
Throughput                         8,000 pairs and 8,000 updates   8,000 pairs and 8,000 updates
                                   per 1,000 cycles                per 1,000 cycles
Memory BIST, March C-              in the top's run                2,594 cycles on all 40 macros
Idle power against full load       4.93%                           8.88%
Die                                10,281 um2                      477.4 x 256.0 um, 122,185 um2
DRC, LVS, router markers           0, match, 0                     0, match, 0
=================================  ==============================  =====================================

The views for the slice (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF and the constraints of each mode, for both levels) are
written by ``make handoff`` on that build. The release record lists each
file with its size, SHA-256 checksum and commit. The integration notes
describe the views, the clocks and resets, the port budgets, the supply
hook-up, scan and BIST.

1.1 Known limits
----------------

* The engine's hold margin at FF is +0.2 ps, on a scan shift hop inside
  the crossbar.
* The SRAMs have a typical timing view only, read at every corner with a
  derate, so slacks through the macros are estimates, and so are the IR
  drops, which rest on the given SRAM powers. The kit has no layout for
  the SRAMs, so their cells are empty in both GDS files.
* The timing models hold no power data, and one extraction corner serves
  every timing corner.
* Two clock gates of the drain see 59.8 ps of clock slew at TT, against a
  limit of 60 ps that sign-off applies to the flops' clock pins.
* Top mutant 27 survives sign-off's mutant check.

The integration notes give these limits in full.
