===========================================
Runs 60 and 62: sign-off and release of 1.3
===========================================

1 Runs
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 81cf119 with an empty home directory (run 60, 100 minutes beside
other runs). It rebuilt release 1.2 from its release commit (``make
release-1-2``), checked the frozen pin table against it, built the re-spin
from synthesis, signed off ``gavial_dcls_lp``, wrote the hand-off views from
the sign-off parasitics and ran the own checks on the re-spin's layout. Its
``final.def`` equals that of the layout of run 58 byte for byte, so the
layout repeats exactly from the committed files at 8 threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 460 s
   PASS  frozen       7 of 7 items passed, 482 s
   PASS  slack        72 of 72 items passed, 1487 s
   PASS  clocks       26 of 26 items passed, 3716 s
   FAIL  goals        7 of 8 items passed, 0 s
   SIGNOFF FAIL gavial_dcls_lp (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: virus run on the netlist           exit code 1, no BENCH PASS
   FAIL  clock-skew: skew SS                            80.0 ps (at most 80.0), u_clk_rst.u_core_reset_sync.capture ...
   FAIL  check-views: Liberty func SS against sign-off   1584 arcs and checks, 1 optimistic or unmatched: hold dec_instr[7] ...
   FAIL  ir-estimate: check ran                          build/checks/toggle_rate/virus.saif is missing
   signoff: exit codes: sign-off 1, views 0, own checks 2, estimate 2

Every check of the sign-off command passed, and the goals failed on
``power_mw`` alone, 33.024 mW against at most 32.9 mW. The setup goal read
+58.5 ps and the hold goal +14.0 ps. ``runs/reports/run60_summary.txt``
holds every check line and verdict, and ``run60_worst_paths.txt`` the worst
paths.

Four own checks failed on the 1.3 layout, and each stands in
``signoff/pending``.

- The toggle check's four-state virus run on the netlist stopped at
  148.125 ns on unknown ``dec_ready[3:0]``. A probe of the same run traced
  the unknowns back to the input stage's injection registers
  (``armed_input_register``, ``warp_flip``, ``data_bit``), whose data are
  unknown from 20 ns, and from them into the warp registers at 146.25 ns. A
  further probe found the ring node's core-side injection registers
  (``u_ring.inject_core[2:0]``, behind the inferred gate
  ``u_ring.clockgate$_1``) still unknown when the core reset is released at
  20 ns and known from 26 ns, and ``armed_input_register`` keeps the unknown
  that it read then through its own feedback. Why the gated registers are
  set late in four-state simulation is not found. The equivalence proof
  holds from any power-up state. Replacing the flops' table models by edge-triggered models
  did not change the run. Sign-off's two-state gate-level runs of the same
  netlist (24 of 24) and the own four-state reset check (``xprop-sim``)
  passed. ``make activity-toggle`` read 11.4% flop toggle over the window
  from sign-off's activity instead.
- The design-point drop estimate reads the toggle check's activity file and
  did not run.
- The skew script read 80.0 ps at SS against the specification's 80 ps,
  from the core reset synchronizer's capture flop to a stack register of the
  primary behind an inferred gate. Sign-off's clocks check read 76.9 ps.
- The view check found the SS model's hold check of ``dec_instr[7]``
  147.38 ps against sign-off's 148.49 ps. The models' hold margin rose from
  12 ps to 14 ps (commit 3d0e15a), and on the same clone the views were
  written and checked again: the check passed, and none of the 8,850 arcs and checks was optimistic.

``signoff run signoff/gavial_dcls_lp.toml --release`` then ran on the same
clone at commit ec3563e, which lists the misses (run 62, 59 minutes). Under
the release bars an open item fails, and it failed on the power goal alone.
The record check held the run within 2% of the figures that run 60
recorded.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 422 s
   PASS  clocks       26 of 26 items passed, 3217 s
   FAIL  goals        7 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL gavial_dcls_lp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

2 Before and after
==================

The table gives sign-off's and the own checks' figures of release 1.3
beside those of release 1.2. The power of 1.2 over the window is that of
its rebuilt layout (run 48), and its other figures are those of run 46. The
power groups are sign-off's, over the virus run's measurement window, in mW.

======================================  ============================  ============================
Figure                                  Release 1.2                   Release 1.3 (run 60)
======================================  ============================  ============================
Clock network                           5.77                          3.87
Registers                               9.05                          7.46
Combinational logic                     8.09                          8.02
SRAMs                                   13.67                         13.67
Total power, virus window               36.58                         33.02
Flow-added cells                        12,863                        9,484
Hold cells and port hold buffers        4,559                         2,394
Clock gates                             122                           482
Registers behind a gate                 those of the RTL's gates      7,812
Setup slack, worst mode and corner      +94.4 ps (func, SS)           +58.5 ps (func, SS)
Hold slack, worst mode and corner       +12.4 ps (capture, FF)        +14.0 ps (FF)
Core clock skew, SS and FF (own)        59.5 ps, 40.8 ps              80.0 ps, 45.6 ps
Port registers off the mean, SS, FF     28.2 ps, 16.5 ps              42.5 ps, 23.5 ps
Static drop, virus power                1.17% VDD, 1.08% VSS          1.27% VDD, 0.99% VSS
Static drop, 1.25 times                 1.46% VDD, 1.35% VSS          1.59% VDD, 1.23% VSS
Design point, 1.25 times (estimate)     1.97% VDD, 1.87% VSS          not made
Virus flop toggle                       11.4%                         11.4% (sign-off's activity)
Utilization at synthesis                52.9%                         52.6%
======================================  ============================  ============================

Flow-added cells are those of the power breakdown's kinds (clock tree
buffers, repair buffers, hold cells, port buffers and port hold buffers):
2,405, 5,518, 4,187, 381 and 372 in 1.2, and 1,378, 5,331, 2,065, 381 and
329 in 1.3 (``make power-breakdown`` on runs 48 and 58, whose layout run 60
repeats). The registers behind a gate are 1,870 behind the inferred gates
and 5,942 behind the RTL's own.

3 Not rerun or not checked
==========================

The figures of release 1.2 were not measured again, apart from its power
over the window (run 48) and its record check (run 49). The floorplan inside
the outline, the macros and the power grid below M8 are those of the flow,
rebuilt, and the frozen check holds ports, pins, pin order, outline and the
M8, M9 and V8 shapes to the rebuilt 1.2 layout. The grid trials, the
capture through the logic and the view residual margins other than hold
were not rerun. The IR maps of 1.3 were drawn by ``make signoff`` and not
committed. The power goal stays open at 0.12 mW over.
