===========================================
Runs 73 and 74: sign-off and release of 1.3
===========================================

1 Runs
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 371328e with an empty home directory (run 73, 97 minutes). It rebuilt
release 1.2 from its release commit, checked the frozen pin table against
it, built the re-spin from synthesis, signed off ``gavial_dcls_lp``, wrote
the hand-off views from the sign-off parasitics and ran the own checks, the
view check, the design-point estimate and the toggle count from sign-off's
activity. Its ``final.def`` equals that of run 72 byte for byte.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 430 s
   PASS  slack        72 of 72 items passed, 766 s
   PASS  power        4 of 4 items passed, 1656 s
   PASS  clocks       26 of 26 items passed, 3099 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row gavial_dcls_lp:goals:power_mw: remove the row
   SIGNOFF FAIL gavial_dcls_lp (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: virus run on the netlist           exit code 1, no BENCH PASS
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11861 flops over 2400 cycles (at least 30%)
   FAIL  clock-skew: skew SS                            80.5 ps (at most 80.0), u_shadow.u_ibuf.g_head[5].data[33] ...
   PASS  ir-estimate: VDD design point at 1.25x          estimate, 2.15% (at most 3.0%)
   PASS  ir-estimate: VSS design point at 1.25x          estimate, 1.77% (at most 3.0%)
   signoff: exit codes: sign-off 1, views 0, own checks 2, estimate 0, activity toggle 0

Every check of the sign-off command passed, and every goal was met:
32.704 mW over the virus window against at most 32.9 mW, setup +72.6 ps
against 25 ps and hold +11.5 ps against 10 ps. The goals check failed only
on the power row that ``signoff/pending`` still held, which asks for the row
to go once nothing fails under it. Commit 2883563 removed it, recorded the
run's figures and kept three own-check misses listed.
``runs/reports/run73_summary.txt`` holds every check line and verdict, and
``run73_worst_paths.txt`` the worst setup and hold paths.

Three own checks failed, and each stands in ``signoff/pending``.

- The four-state toggle run stopped at 148.125 ns on unknown ``dec_ready``,
  as in run 60. Its cause is the testbench's short core reset
  (``runs/23_power_closure.rst``, section 2). The two-state run of the same
  window passed the bench with no unknown flop.
- Both toggle runs count 11.4% against the specification's 30%, as does
  sign-off's activity (``make activity-toggle``).
- The own skew script read 80.5 ps at SS against 80 ps, from an early
  instruction buffer head register of the shadow to a late tail register of
  the primary. Sign-off's clocks check read 73.8 ps.

``signoff run signoff/gavial_dcls_lp.toml --release`` then ran on the same
clone at commit 2883563 (run 74, 68 minutes). Under the release bars an open
item fails, and every check passed. The record check held the run within 2%
of the figures that run 73 recorded, and its figures equal them.
``runs/reports/run74_summary.txt`` holds its check lines.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 308 s
   PASS  clocks       26 of 26 items passed, 4069 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Before and after
==================

The table gives sign-off's and the own checks' figures of release 1.3
beside those of release 1.2 and of the first 1.3 layout (run 60). The power
of 1.2 over the window is that of its rebuilt layout (run 48), and its other
figures are those of run 46. The power groups are sign-off's, over the virus
run's measurement window, in mW.

======================================  ======================  ======================  ======================
Figure                                  Release 1.2             1.3, run 60             Release 1.3, run 73
======================================  ======================  ======================  ======================
Clock network                           5.77                    3.87                    3.75
Registers                               9.05                    7.46                    7.46
Combinational logic                     8.09                    8.02                    7.82
SRAMs                                   13.67                   13.67                   13.68
Total power, virus window               36.58                   33.02                   32.70
Flow-added cells                        12,863                  9,484                   7,990
Hold cells and port hold buffers        4,559                   2,394                   1,789
Clock gates                             122                     482                     482
Registers behind a gate                 those of the RTL        7,812                   7,812
Setup slack, worst mode and corner      +94.4 ps                +58.5 ps                +72.6 ps (func, SS)
Hold slack, worst mode and corner       +12.4 ps                +14.0 ps                +11.5 ps (FF)
Core clock skew, sign-off               not recorded            76.9 ps                 73.8 ps
Core clock skew, SS and FF (own)        59.5 ps, 40.8 ps        80.0 ps, 45.6 ps        80.5 ps, 45.0 ps
Port registers off the mean, SS, FF     28.2 ps, 16.5 ps        42.5 ps, 23.5 ps        28.9 ps, 15.8 ps
Clock slew at the registers, TT         not recorded            45.2 ps                 53.8 ps
Static drop, virus power                1.17% VDD, 1.08% VSS    1.27% VDD, 0.99% VSS    1.20% VDD, 1.00% VSS
Static drop, 1.25 times                 1.46% VDD, 1.35% VSS    1.59% VDD, 1.23% VSS    1.50% VDD, 1.25% VSS
Design point, 1.25 times (estimate)     1.97% VDD, 1.87% VSS    1.99% VDD, 1.57% VSS    2.15% VDD, 1.77% VSS
Virus flop toggle                       11.4%                   11.4%                   11.4%
Utilization at synthesis                52.9%                   52.6%                   52.6%
======================================  ======================  ======================  ======================

Flow-added cells are those of the power breakdown's kinds (clock tree
buffers, repair buffers, hold cells, port buffers and port hold buffers):
1,348, 4,472, 1,492, 381 and 297 in run 73. The design point of run 60 was
estimated afterwards from the two-state run on its layout (run 63). The
registers behind a gate are 1,870 behind the inferred gates and 5,942
behind the RTL's own.

3 Not rerun or not checked
==========================

The figures of release 1.2 were not measured again, apart from its power
over the window (run 48) and its record check (run 49). The grid trials, the
capture through the logic and the view residual margins other than hold
were not rerun. The IR maps of run 73 were drawn by ``make signoff`` and
not committed. The four-state toggle run, the toggle rate and the own skew
script stay listed as missed.
