==================================================
Runs 18 to 22: first full sign-off and the IR mesh
==================================================

1 First full sign-off, full1
============================

The RTL with the reset bypass behind ``reset_mux`` was taken from synthesis
to GDS in one make call (about 6 minutes at 8 threads), and the whole
sign-off ran on it (``full1``, 45 minutes). Timing passed in every mode and
corner (setup +82.8 ps, hold +19.6 ps), as did clocks, equivalence, the
gate-level bench, routing, DRC, LVS and the grid. Four checks failed.

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
         fail pending/reset/core_rst_n: nothing fails under the pending row ...: remove the row
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 19 pins over; worst rebuffer583/A 0.4228 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 14.024 % (at most 2.4), 98.2 mV at u_primary.u_ibuf.g_bank[0].u_sram.u_macro
         fail drop/VSS: 9.7939 % (at most 2.4), 68.6 mV at u_shadow.u_ibuf.g_bank[0].u_sram.u_macro
   ERROR record       runs/signoff.csv has no row for gavial_dcls

The reset crossing now passed, since the bypass is built from plain cells,
and only its stale pending row failed. The slew misses sat on one net of the
scan enable tree, where setup repair had hung 19 loads, most of them its own
buffers, behind one BUFx2. Design repair ran before timing repair and never
saw it. It now runs again after setup and hold repair, and run 22 has no
slew miss.

2 IR drop
=========

The virus run draws 72.0 mW in sign-off's analysis, 103 mA from each rail
through four bumps. The first grid had one VDD and VSS pair of 1.6 um straps
under each bump row (M8) and column (M9). The drop grew steadily with the
distance from the rail's nearest bump and peaked at the instruction SRAMs on
the western die edge (``runs/ir/first_grid_VDD.png``), so most of it lay
along the M8 and M9 straps. M8 and M9 now carry VDD and VSS straps
alternating every 3 um across the die, M7 straps stand at 5.4 um, and the M5
straps over the SRAMs at 1.08 um.

================================  ==========  ==========  ==============
Grid                              VDD         VSS         Run
================================  ==========  ==========  ==============
One strap pair a bump row/column  14.02%      9.79%       18, ``full1``
Full-die mesh, 1.6 um straps      3.75%       3.63%       19, ``pdn2``
Full-die mesh, 2.0 um straps      3.29%       2.63%       20, ``pdn3``
Same, specified SRAM power        1.26%       1.12%       21, ``spec_power``
================================  ==========  ==========  ==============

2 um is the widest strap that the kit allows on M8 and M9. The worst
instance stays the bank 0 SRAM of the copy farthest from the rail's bumps
(``runs/ir/mesh_VDD.png``, ``mesh_VSS.png``). Of the 72.0 mW that sign-off
analyses, 53.7 mW are SRAM power: the kit's SRAM models carry power tables of
their own (1.345 pJ on each clock edge, 4.3 mW for a 64x64 two-port macro
whose clocks toggle every cycle), and sign-off adds the locked 1.2 mW and
2.0 mW to them. The specification gives these figures as the SRAM power for
the analysis. ``make ir-spec-power`` judges power and IR with a run-time copy
of the SRAM Liberty stripped of its power, so that each macro draws exactly
the specified figure. The block then draws 31.9 mW, and the drop is 1.26% on
VDD and 1.12% on VSS (1.58% and 1.40% at 1.25 times), with clock leaf
buffers in the band as the worst instances (``runs/ir/spec_power_VDD.png``).
A rough resistor-sheet estimate of the M6 to M9 straps, a scratch script
that is not kept in the repository, read 5 to 22% above sign-off on runs 19
and 20. With the power that sign-off analyses it put the best variants tried
(two VDD straps for each VSS strap in the north half and the reverse in the
south, or three to one, with M7 at twice the width) at 2.87% to 2.96% on
VDD, so even after its margin none reached 2.4%. They were not built, and
the two drop items stay in ``signoff/pending``.

The own IR map of each run gives the worst instances:

.. code-block:: text

   VDD worst 1   98.17 mV  14.02%  (5.26, 99.55)   u_primary.u_ibuf.g_bank[0].u_sram.u_macro   first grid
   VDD worst 2   94.73 mV  13.53%  (11.12, 112.05) sram_clock_17145                            first grid
   VDD worst 1   23.06 mV   3.29%  (5.26, 99.55)   u_primary.u_ibuf.g_bank[0].u_sram.u_macro   mesh
   VSS worst 1   18.43 mV   2.63%  (5.26, 15.19)   u_shadow.u_ibuf.g_bank[0].u_sram.u_macro    mesh
   VDD worst 1    8.83 mV   1.26%  (10.37, 63.45)  clkbuf_leaf_51_core_clk                     specified SRAM power
   VSS worst 1    7.83 mV   1.12%  (47.30, 51.30)  clkbuf_leaf_472_core_clk                    specified SRAM power

3 Final full sign-off, full2
============================

The layout with the 2 um mesh and the repeated design repair went through the
whole sign-off again with ``--record`` (``full2``, 41 minutes, of which the
clocks check took most), which wrote ``runs/signoff.csv``. The verdict is
OPEN: every check passes except those on the pending list. The other six sdc
items are the ring readies in mbist and the capture mode's budgets.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       26 of 26 items passed
   PASS  electrical   25 of 25 items passed
   PASS  crossings    12 of 12 items passed
   PASS  routing, drc, lvs, grid, gatesim, equiv, rtl, bench, coverage, mutants
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.294 % (at most 2.4), 23.1 mV at u_primary.u_ibuf.g_bank[0].u_sram.u_macro
         fail drop/VSS: 2.6326 % (at most 2.4), 18.4 mV at u_shadow.u_ibuf.g_bank[0].u_sram.u_macro
   OPEN  sdc          31 of 39 items passed
         fail input_delay/func: ring_out_ready: no [[timing.port]] gives input_ns
         fail period/capture: core_clk: 10 ns (at most 1.25, ... where no [[timing.clock]] gives its period_ns)
   figures: setup_slack_ns=0.075631 hold_slack_ns=0.018824 power_mw=72.043 die_area_um2=21068 cell_area_um2=9563.2
   SIGNOFF OPEN gavial_dcls (not signed off): 26 passed; open: ir, sdc

The worst setup path in func mode at SS runs from the write-back port into
the primary scoreboard's match register, within the port budget. The worst
hold paths at FF are shift paths between instruction buffer heads and the
write address of an instruction SRAM.

.. code-block:: text

   setup func/SS  +75.6 ps  wb_reg[4] (input port) -> u_primary.u_score.matched[9]$_SDFF_PP0_
   setup func/SS  +78.5 ps  wb_reg[4] (input port) -> u_primary.u_score.g_warp[9].valid[2]$_SDFF_PP0_
   hold  func/FF  +18.8 ps  u_shadow.u_ibuf.g_head[15].data[35] -> u_shadow.u_ibuf.g_head[8].data[42]
   hold  func/FF  +19.2 ps  u_primary.u_ibuf.g_warp[19].tail[0] -> u_primary.u_ibuf.g_bank[1].u_sram.u_macro

4 Own checks
============

The own checks ran on the final netlist and DEF of run 22
(``doc/checks.rst``, section 5). Scan shift through all 16 chains, the
four-state run, memory BIST with and without an injected failure, SLVT share
(0%), copy separation (11.07 um), outline (1.600, 52.9%) and clock skew
(71.5 ps at SS on sign-off's SPEF, port registers 30.6 ps off the mean)
pass. The toggle rate fails at 6.3% against 30%, and the IR map at the
analysed power fails as in section 2.

``make signoff`` was then run once as one command on a clean clone of commit
2cba944 with an empty HOME (about 70 minutes). It rebuilt the layout, and the
whole sign-off again ended OPEN with 26 checks passed and its record check
passing (18 of 18 figures within 2% of ``runs/signoff.csv``). The IR run at
the specified SRAM power passed, and the own checks failed only on the toggle
rate and the IR map at the analysed power, so the target ended with exit
code 2, as it must while those stay open.

5 RTL freeze
============

The RTL is frozen at commit a4649f6, the last change to ``rtl/``, which put
the test-mode reset bypass behind ``reset_mux``. The outline that the
specification's 53% utilization gives is 183.60 um by 114.75 um
(``die_area_um2`` 21,068), with a core of 181.44 um by 112.59 um.

6 Next
======

- The locked limits need budgets for ``ring_in_ready`` and ``ring_out_ready``,
  a capture mode, and a statement of how the SRAM power figures combine with
  the models' own power tables.
- The virus toggle target of 30% needs a decision, since the planned
  registers cannot reach it.
- Once the SRAM power is settled, the IR items leave the pending list, or the
  grid is rebuilt for the figure that is decided.
