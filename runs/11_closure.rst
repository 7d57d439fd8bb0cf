=========================================
Runs 31 to 33: sign-off and release 1.0
=========================================

1 Limits
========

The locked limits were corrected before these runs. They give
``ring_in_ready`` an output budget and ``ring_out_ready`` an input budget of
4.5 ns in func, mbist and capture, define the capture mode (``core_clk`` at
10 ns, 35 ps and 8 ps of uncertainty, 4.5 ns each way on every functional,
ring and scan port), fix the outline as a goal on ``die_area_um2``
(21,060 to 21,075 um2) and say that ``macro_mw`` is each SRAM's whole power.
The constraints already met the new budgets, and sign-off's ``sdc`` check
passed its 39 items on them. The sixteen pending rows of the ring readies
and the capture mode were removed. None of the corrected limits misstates
the requirements.

2 Run 31, the layout with the M5 channel straps
================================================

The whole sign-off on the layout of run 29 passed every check (SIGNOFF PASS,
2,746 s). The own checks then failed on the clock skew: 82.1 ps at SS on
sign-off's parasitics against the 80 ps limit, with the port registers at
31.1 ps. The cause and the change are in ``runs/10_power_grid.rst``: the
M5 straps over the pin channel of banks 2 and 3 were left out, and the
layout returned to that of run 27.

.. code-block:: text

   PASS  clocks       26 of 26 items passed, 2744 s
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clock-skew: skew SS                            82.1 ps (at most 80.0), u_shadow.u_ibuf.g_head[19].data[35]$_SDFF_PP0_/CLK to u_primary.u_stack.g_warp[10].mask[17]$_SDFF_PP1_/CLK

3 Run 32, make signoff on the release commit
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 12899cd with an empty home directory. It rebuilt the layout from
synthesis in about 6 minutes, and the whole run took 54 minutes. Its power
and drop equal those of run 27, and its DEF equals that of the working
build. Sign-off ended with every check passed and
wrote its figures to ``runs/signoff.csv``. The make target exited 2, because
the own toggle check fails at 11.4%, as listed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  clocks       26 of 26 items passed, 2518 s
   PASS  sdc          39 of 39 items passed, 2520 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_issue_mips=800 bench_issue_latency_cycles=6 bench_fault_latency_cycles=4 synth_cells=49850 die_area_um2=21068 core_area_um2=20428 cell_area_um2=9578.7 wire_length_um=5.4491e+05 power_mw=35.825 period_ns=1.25 setup_slack_ns=0.066957 hold_slack_ns=0.020362 timed_endpoints=99094 exceptions=22 excepted_endpoints=26922 max_delays_ns=11.25
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: exit codes: sign-off 0, own checks 2, estimate 0

The worst slacks of each mode are listed below in ps.

=========  ========  ========  ========  ========  ========  ========
Mode       Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=========  ========  ========  ========  ========  ========  ========
func       +67.0     +244.4    +334.3    +52.5     +34.5     +20.4
mbist      +67.0     +244.4    +334.3    +52.5     +34.5     +20.4
shift      +5176     +5276     +5328     +52.5     +34.5     +20.4
capture    +4447     +4789     +4976     +52.5     +34.5     +20.4
=========  ========  ========  ========  ========  ========  ========

The worst paths are these.

.. code-block:: text

   func    setup SS  0.066957 ns, br_warp[2] to u_primary.u_stack.entry1_taken[18]$_SDFFE_PP0P_/D
   func    hold FF   0.020362 ns, u_shadow.inject_stack_armed$_SDFF_PP0_/QN to u_shadow.u_stack.g_warp[10].refill_read$_SDFF_PP0_/SI
   shift   setup SS  5.1758 ns, scan_in[9] to u_shadow.u_score.g_warp[2].g_slot[1].pending[0]$_SDFFE_PP0P_/SI
   capture setup SS  4.4467 ns, ring_in_data[42] to u_ring.head_flit[6]$_SDFFE_PP0P_/D

The hold path is the same scan shift path in every mode, since the modes
share the tree and its FF corner. Power and drop at the virus workload are
below, with the own script's drop at 1.25 times that power.

.. code-block:: text

   PASS  power: total 35.82 mW on the run test=virus, mode func, corner TT
         drop/VDD 1.6927 % (at most 2.4), 11.8 mV at u_primary._33033_ (54.405, 102.87)
         drop/VSS 1.827 % (at most 2.4), 12.8 mV at hold13322 (54.837, 102.6)
   PASS  ir-map: VDD drop at 1.25x the virus power  2.12% (at most 3.0%), linear in load current
   PASS  ir-map: VSS drop at 1.25x the virus power  2.28% (at most 3.0%), linear in load current

The own checks gave the results below.

=================  ======  =============================================================
Check              Result  Figure
=================  ======  =============================================================
``scan-sim``       Pass    16 of 16 chains, 756 flops longest
``xprop-sim``      Pass    0 unknown control outputs at 291 falling edges, netlist and RTL
``bist-sim``       Pass    0x1A, 0x12 and 0x92 as expected
``toggle-rate``    Fail    11.4% of 11,843 flops over 2,400 cycles, listed
``slvt-share``     Pass    0.0% of 61,527 logic cells
``clock-skew``     Pass    60.3 ps (SS) and 37.8 ps (FF), port registers 20.8 and 10.0 ps
``separation``     Pass    11.07 um
``outline``        Pass    1.6000, 52.9% at synthesis
``ir-map``         Pass    2.12% (VDD) and 2.28% (VSS) at 1.25 times
``check-views``    Pass    every rule on 17 views
``ir-estimate``    Ran     2.2% to 2.7% (VDD) and 2.5% to 3.1% (VSS) at 30% toggle,
                           estimates
=================  ======  =============================================================

4 Run 33, release bars
======================

``signoff run signoff/gavial_dcls.toml --release`` ran on the same clone
after run 32, on the same layout, and applied the release bars. Every check
passed, the record check among them, whose 18 figures lay within 2% of those
that run 32 recorded. It exited 0 after 41 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 724 s
   PASS  clocks       26 of 26 items passed, 2406 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge the sign-off command's own checks. The toggle rate is
an own check, so the release run passes while ``toggle_rate`` stays on the
pending list and ``make signoff`` fails on it.

5 Open
======

- The virus flop toggle, 11.4% against 30%, stands in signoff/pending with
  the register budget's bound of 17.9% as its cause, and ``make signoff``
  fails on it alone.
- The drop at 30% flop toggle is an estimate above the 2.4% bar
  (``runs/10_power_grid.rst``).
- No timing ECO was needed: the routed layout met every mode and corner
  without one, so ``make eco`` did not run.
