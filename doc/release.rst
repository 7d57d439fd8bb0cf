===============================
Gavial-DCLS release 1.0
===============================

1 Release
=========

Release 1.0 of ``gavial_dcls`` is commit 12899cd of this repository. The
repository carries no tags, so this note and the README name the commit.
The hand-off views are rebuilt from that commit with ``make views``: the GDS,
the abstract LEF, the Liberty models of func and shift at SS, TT and FF, the
simulation and LVS netlists, the SPEF at three corners and the SDC of the
modes func, shift, mbist and capture. The signed-off GDS, netlist and
constraints are these views. None of them is committed.

2 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
the release commit with an empty home directory (run 32). It rebuilt the
layout from synthesis, wrote the views, and ran the whole sign-off, the own
checks, the view check and the drop estimate at 30% flop toggle. It took
54 minutes at 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  clocks       26 of 26 items passed, 2518 s
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11843 flops over 2400 cycles (at least 30%)
   signoff: exit codes: sign-off 0, own checks 2, estimate 0

The main figures of the run are listed below.

==========================================  ====================================
Figure                                      Value
==========================================  ====================================
Worst setup slack, every mode and corner    +67.0 ps (func, SS)
Worst hold slack, every mode and corner     +20.4 ps (FF)
Power at the virus workload                 35.8 mW (13.7 mW of it SRAM)
Static drop, virus power                    1.69% VDD, 1.83% VSS (2.4% bar)
Static drop, 1.25 times, own script         2.12% VDD, 2.28% VSS (3% bar)
Core clock skew, own script                 60.3 ps at SS (80 ps limit)
Throughput, issue and fault latency         800 M/s, 6 and 4 cycles
Die area                                    21,068 um2 (183.60 x 114.75 um)
Cells                                       49,850 synthesized
Virus flop toggle                           11.4% (30% target, open)
==========================================  ====================================

``signoff run signoff/gavial_dcls.toml --release`` then ran on the same
clone (run 33). It applies the release bars, under which nothing may be
open, and its record check compared the run with the figures that run 32
recorded. It passed with exit code 0 in 41 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 724 s
   PASS  clocks       26 of 26 items passed, 2406 s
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
SLVT share, copy separation, outline, IR drop at 1.25 times the virus power
and the hand-off views passed.

4 Open items
============

The items below are open, each with its figure and cause.

============================  ==========================  ==================================================
Item                          Figure                      Cause
============================  ==========================  ==================================================
Virus flop toggle             11.4% against 30%           The register budget bounds any workload at 17.9%
                                                          (specification, section 7.5)
Drop at 30% flop toggle       2.2% to 2.7% VDD, 2.5% to   Not a sign-off figure. The toggle miss hides this
                              3.1% VSS (estimate)         margin (``runs/10_power_grid.rst``)
============================  ==========================  ==================================================

The points that no run covers are listed in the integration datasheet,
section 12.
