===========================================
Runs 46 and 47: sign-off and release of 1.2
===========================================

1 Runs
======

Release 1.2 is commit e6ceb8b. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran on a clean clone of it with an empty home
directory (run 46, 54 minutes). It rebuilt the 1.1 layout from synthesis,
ran the ECO on its routed database, signed off ``gavial_dcls_eco1``, wrote
the hand-off views from the sign-off parasitics and ran the own checks on the
ECO's layout. The ECO's ``final.def`` equals that of the first trial (run
44) byte for byte, so the ECO repeats exactly from the committed files.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  rtl          7 of 7 items passed, 1190 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS gavial_dcls_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11861 flops over 2400 cycles (at least 30%)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0

Every own check passed but the virus toggle rate, which stays listed in
``signoff/pending``. ``runs/reports/run46_summary.txt`` holds every check
line and verdict, and ``run46_worst_paths.txt`` the worst paths.

``signoff run signoff/gavial_dcls_eco1.toml --release`` then ran on the same
clone (run 47). It applies the release bars, under which nothing may be
open, and its record check compared the run with the figures that run 46
recorded. It passed with exit code 0 in 38 minutes.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 248 s
   PASS  clocks       26 of 26 items passed, 2278 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 What the ECO touched
======================

The ECO changed the next-state logic of 69 registers and added 18, as
``eco/registers.txt`` plans. The table below gives what it did to the
layout of release 1.1, with sign-off's frozen figures and their goals.

==============================  ===========  ========================================
Figure                          Run 46       Goal or source
==============================  ===========  ========================================
Cells added                     513          At most 1,026; 495 gates, 18 scan flops
Cells removed                   332          At most 664; gates of the old cones
Cells moved                     0            0
Cells resized                   0            Not bounded
Nets whose pins changed         838          ``build/eco/route.rpt``
Nets rerouted                   1,171        At most 2,342
Global route overflow           0            0 in 1.1 as well
Router violations               0            Sign-off DRC passes
Band scan chains (flops)        649, 634     633, 632 in 1.1
==============================  ===========  ========================================

``runs/eco_cells.png`` shows where the new cells landed: along the band
from the ring node to the comparator's east end, with 13 cells in each copy
region beside the band. The mean distance from a new cell to the farthest
cell that it drives is 4.8 um in the comparator and 5.2 um in the ring node,
and the longest is 58.3 um. The new ring registers are clocked 227.7 to
228.7 ps after the ring clock's edge at SS and the new core registers 294.8
to 311.4 ps after the core clock's, against sign-off's mean arrivals of
232.4 and 308.4 ps.

3 Before and after
==================

The table gives sign-off's and the own checks' figures of release 1.2 beside
those of release 1.1 (run 41).

======================================  ============================  ============================
Figure                                  Release 1.1 (run 41)          Release 1.2 (run 46)
======================================  ============================  ============================
Setup slack, worst mode and corner      +94.7 ps (func, SS)           +94.4 ps (func, SS)
Hold slack, worst mode and corner       +18.7 ps (FF)                 +12.4 ps (capture, FF)
Hold slack, func at FF                  +18.7 ps                      +16.3 ps
Power at the virus workload             35.8 mW                       35.8 mW
Static drop, virus power                1.17% VDD, 1.08% VSS          1.17% VDD, 1.08% VSS
Static drop, 1.25 times                 1.46% VDD, 1.35% VSS          1.46% VDD, 1.35% VSS
Design point, 1.25 times (estimate)     1.97% VDD, 1.87% VSS          1.97% VDD, 1.87% VSS
Core clock skew, SS and FF              60.1 ps, 40.7 ps              59.5 ps, 40.8 ps
Port registers off the mean, SS and FF  29.0 ps, 16.6 ps              28.2 ps, 16.5 ps
Flag to ``fault_flag``, SS (router)     +340.3 ps                     +290.3 ps
Clear to the fault registers, FF        +63.9 ps                      +30.0 ps
Timing models optimistic                0 of 8,850                    0 of 8,850
======================================  ============================  ============================

The 1.1 flag and clear figures are those of the same path report on the
rebuilt 1.1 layout (``make eco-before``), by the router's timer on its own
extraction. The worst hold path of 1.2 runs from ``ring_in_data[5]`` to
``u_ring.clear_select_pending[5]`` in capture mode. The port hold buffers
in front of the old decode were swept with it, and the copied decode reads
the port buffer's output. Hold is met at every corner, so the timing ECO was
not needed. The drop figures agree with those of 1.1 to the stated digits. The new
cells sit in the band, away from the worst spots, which lie at the SRAM
clock buffers in the west corners of the die.

4 Not rerun or not checked
==========================

The floorplan, pins, macros and grid were not rebuilt for 1.2, and the
frozen check confirms that they equal those of 1.1. The sign-off ``rtl``
check rests 4,606 of its 37,075 compare points on 20,000 random cycles, as
its note says. The ``equiv`` check against the resynthesized patched netlist
leaves no point undecided. The IR maps of 1.2 were
drawn by ``make signoff`` and not committed, since every figure of them
equals that of 1.1. The capture through the logic, the grid trials and the
view residual margins were not rerun on the ECO's layout. The virus toggle
rate stays at 11.4% against 30%.
