======================================
Runs 38, 41 and 42: release 1.1
======================================

1 Run 38, make signoff on the uniform mesh
==========================================

``make signoff THREADS=8`` ran in the working build on the layout of run 37
(the uniform M8 and M9 mesh without the channel straps), to try the new
order of ``make signoff``: sign-off first, then the views from its
parasitics, the own checks and the design-point estimate. Sign-off passed
every check (SIGNOFF PASS, 29 checks), the views were written and
``check-views`` passed on them, and the estimate passed. The own skew check
failed with 115.7 ps at SS.

.. code-block:: text

   info  clock-skew: parasitics SS                      build/signoff/channel_ir/parasitics/TT.spef
   PASS  clock-skew: clock nets in the SPEF             0 clock nets unannotated , 80 other nets
   FAIL  clock-skew: skew SS                            115.7 ps (at most 80.0), u_shadow.u_ibuf.g_head[0].data[10]$_SDFF_PP0_/CLK to u_shadow.u_select.g_row[9].g_pair[3].first$_SDFFE_PP0P_/CLK

The check took the newest sign-off SPEF younger than the DEF, and that was
the extraction of another layout, judged beside it in run 40. ``make
signoff`` now names the run's parasitics (``CLOCK_SPEF_DIR``), and a SPEF
that leaves any net unannotated fails the check. Given its own parasitics,
the layout of run 38 reads 62.0 ps at SS and 38.5 ps at FF, with the port
registers 20.8 ps and 9.7 ps off the mean. With the SPEF of run 40 named on
purpose, the check now fails on the 80 nets.

2 Run 41, make signoff on the release commit
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit ad36ff4 with an empty home directory. It rebuilt the layout from
synthesis, ran the whole sign-off in 2,390 s, then the views, the own checks
and the estimate, 55 minutes in all. Its ``final.def`` is equal byte for
byte to that of run 40. The summary lines are in
``runs/reports/run41_summary.txt``, and the worst setup and hold paths in
``runs/reports/run41_worst_paths.txt``.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  clocks       26 of 26 items passed, 2389 s
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11843 flops over 2400 cycles (at least 30%)
   PASS  clock-skew: skew SS                            60.1 ps (at most 80.0), u_primary.u_stack.entry1_taken[16]$_SDFFE_PP0P_/CLK to u_primary.u_ibuf.g_bank[3].u_sram.u_macro/rclk
   PASS  ir-estimate: VDD design point at 1.25x          estimate, 1.97% (at most 3.0%)
   PASS  ir-estimate: VSS design point at 1.25x          estimate, 1.87% (at most 3.0%)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0

The own checks failed on the virus toggle alone, which stays listed in
``signoff/pending``. The worst slacks of each mode are listed below in ps.

=========  ========  =========  ========  ========  =========  ========
Mode       Setup SS  Setup TT   Setup FF  Hold SS   Hold TT    Hold FF
=========  ========  =========  ========  ========  =========  ========
func       +94.7     +260.6     +345.0    +56.9     +34.6      +18.7
mbist      +94.7     +260.6     +345.0    +56.9     +34.6      +20.8
shift      +5175     +5269      +5322     +53.8     +33.8      +18.7
capture    +4481     +4813      +4993     +56.9     +34.6      +18.7
=========  ========  =========  ========  ========  =========  ========

The worst setup path runs from ``dec_warp[1]`` into the input register, and
the worst hold path from the primary's stack address register into its
stack SRAM, whose timing view is typical only.

The own checks gave the figures below.

=================  ======  =============================================================
Check              Result  Figure
=================  ======  =============================================================
``scan-sim``       Pass    16 chains, 756 or 755 flops in each copy, 633 and 632 in the band
``xprop-sim``      Pass    0 unknown outputs at 291 falling edges, netlist and RTL
``bist-sim``       Pass    ``BIST_STATUS`` 0x1A, 0x12 and 0x92 as expected
``toggle-rate``    Fail    11.4% of 11,843 flops over 2,400 cycles (listed)
``slvt-share``     Pass    0.0% of 61,362 logic cells
``clock-skew``     Pass    60.1 ps (SS) and 40.7 ps (FF), port registers 29.0 and 16.6 ps
``separation``     Pass    11.07 um
``outline``        Pass    1.6000, 52.9% at synthesis
``ir-map``         Pass    1.46% (VDD) and 1.35% (VSS) at 1.25 times 35.8 mW
``check-views``    Pass    Every rule on 17 views, no optimistic arc in 8,850
``ir-estimate``    Pass    1.97% (VDD) and 1.87% (VSS) at 1.25 times the design point
=================  ======  =============================================================

3 Run 42, release bars
======================

``signoff run signoff/gavial_dcls.toml --release`` then ran on the same
clone. It applies the release bars, under which nothing may be open, and its
record check compared the run with the figures that run 41 recorded in
``runs/signoff.csv``. It passed with exit code 0 in 36 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 809 s
   PASS  clocks       26 of 26 items passed, 2129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Not checked
=============

- Run 41 is the only whole sign-off of the 1.1 layout. Run 40 judged the
  same layout with the timing, power and IR groups alone.
- The design point is an estimate, and the toggle target stays a listed
  miss.
