=======================
Gavial-DCLS release 1.1
=======================

1 Release
=========

Release 1.1 of ``gavial_dcls`` is commit ad36ff4 of this repository. The RTL
is that of release 1.0, and the layout is new. The repository carries no
tags, so this note and the README name the commit. The hand-off views are
rebuilt from that commit with ``make signoff``, which writes them from the
sign-off run's parasitics: the GDS, the abstract LEF, the Liberty models of
func and shift at SS, TT and FF, the simulation and LVS netlists, sign-off's
SPEF at three corners and the SDC of the modes func, shift, mbist and
capture. None of them is committed.

The changes against release 1.0 are listed below.

==================================  ==========================================================
Change                              Effect
==================================  ==========================================================
Grid design point (specification,   The grid is sized for 30% flop toggle by estimate, and
section 7.6)                        ``make signoff`` fails above 3% at 1.25 times. Release
                                    1.0 fails it on VSS (3.13%)
M8 and M9 at 6 um per rail over     Design point 1.97% (VDD) and 1.87% (VSS) at 1.25 times,
the whole die                       drop at the virus power 1.17% and 1.08%
M5 straps over the pin channel of   The last hot spot of 1.0 cleared, 0.90% and 0.88% there
banks 2 and 3
Clock tree ends hung by arrival     Skew 60.1 ps at SS with the channel straps, against
                                    82.1 ps without the step (``runs/16_channel_skew.rst``)
Views from sign-off's parasitics    No arc or check of any port optimistic at any corner,
                                    against up to 25.5 ps in 1.0
Virus issue order checked           The virus run fails when the stream leaves the bank order
Document parser check in CI         Every table of ``doc/`` and ``runs/`` parses
==================================  ==========================================================

Release 1.0 is commit 12899cd. It stays rebuildable from that commit with
``make signoff``. In the 1.1 flow, ``make final POWER_GRID=release_1_0``
builds the 1.0 layout again, and its ``final.def`` equals that of the 1.0
layout of run 34 byte for byte.

2 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
the release commit with an empty home directory (run 41). It rebuilt the
layout from synthesis, ran the whole sign-off, then wrote the views from its
parasitics and ran the own checks, the view check and the design-point
estimate. It took 55 minutes at 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  clocks       26 of 26 items passed, 2389 s
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11843 flops over 2400 cycles (at least 30%)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0

The main figures of the run are listed below beside those of release 1.0
(run 32).

==========================================  ===============================  ===============================
Figure                                      Release 1.1 (run 41)             Release 1.0 (run 32)
==========================================  ===============================  ===============================
Worst setup slack, every mode and corner    +94.7 ps (func, SS)              +67.0 ps (func, SS)
Worst hold slack, every mode and corner     +18.7 ps (FF)                    +20.4 ps (FF)
Power at the virus workload                 35.8 mW (13.7 mW of it SRAM)     35.8 mW (13.7 mW of it SRAM)
Static drop, virus power (2.4% bar)         1.17% VDD, 1.08% VSS             1.69% VDD, 1.83% VSS
Static drop, 1.25 times (3% bar)            1.46% VDD, 1.35% VSS             2.12% VDD, 2.28% VSS
Design point, 1.25 times (3% bar)           1.97% VDD, 1.87% VSS, estimate   2.77% VDD, 3.13% VSS, estimate
                                                                             (run 34)
Core clock skew, own script                 60.1 ps at SS (80 ps limit)      60.3 ps at SS (80 ps limit)
Port registers off the mean                 29.0 ps at SS (62.5 ps limit)    20.8 ps at SS (62.5 ps limit)
Worst optimism of the timing models         None (check passes)              25.5 ps early clock to output,
                                                                             SS (run 36)
Throughput, issue and fault latency         800 M/s, 6 and 4 cycles          800 M/s, 6 and 4 cycles
Die area                                    21,068 um2 (183.60 x 114.75 um)  21,068 um2 (183.60 x 114.75 um)
Cells                                       49,850 synthesized               49,850 synthesized
Virus flop toggle                           11.4% (30% target, open)         11.4% (30% target, open)
==========================================  ===============================  ===============================

``signoff run signoff/gavial_dcls.toml --release`` then ran on the same
clone (run 42). It applies the release bars, under which nothing may be
open, and its record check compared the run with the figures that run 41
recorded. It passed with exit code 0 in 36 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 809 s
   PASS  clocks       26 of 26 items passed, 2129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Signed off
============

Every check of the sign-off command passed on the release commit: the
testbench on the RTL and on both netlists, coverage and mutants,
equivalence, crossings, structure, placement, macros, the grid, routing,
DRC and LVS, power and static IR drop, timing in every mode at every corner,
clocks, electrical rules, constraints and goals. The own checks of scan
shift, four-state simulation, memory BIST, clock skew and port registers,
SLVT share, copy separation, outline, IR drop at 1.25 times the virus power,
the hand-off views and their port timing, and the drop at the grid's design
point passed.

4 Open items
============

The item below is open, with its figure and cause.

============================  ==========================  ==================================================
Item                          Figure                      Cause
============================  ==========================  ==================================================
Virus flop toggle             11.4% against 30%           The register budget bounds any workload at 17.9%
                                                          (specification, section 7.5)
============================  ==========================  ==================================================

The grid is sized for the 30% that the virus run cannot reach by estimate,
which is not a sign-off figure. The points that no run covers are listed in
the integration datasheet, section 12.
