============================================
Runs 26 to 30: base grid and hot-spot repair
============================================

1 Base grid
===========

The mesh of runs 20 to 22 (2 um M8 and M9 straps of each rail every 6 um over
the whole die, M7 every 5.4 um) was sized for the 72.0 mW that sign-off
analysed with the SRAM models' own power added. Sign-off now reads the SRAM
Liberty without power groups, so each macro draws exactly the specified
1.2 mW or 2.0 mW and the block draws 35.8 mW under the virus stream of run 25.
The specification (section 7.3) derives the base grid from that power and
the average current density: M8 and M9 straps of each rail every 12 um, M7
every 10.8 um, M5 every 5.4 um over the core and 2.16 um over the SRAMs. It
is built with ``make final POWER_GRID=base FLOW_DIR=build/flow_base`` and
judged with ``signoff/gavial_dcls_base_grid.toml``, whose feed points
``signoff/bumps_base.toml`` lie on its own straps.

Run 28 is the base grid's drop map at the virus power. VDD misses the 2.4%
bar, and the worst spots lie where the specification expects them: the SRAM
clock buffers and read logic at the north-west corner, which is the farthest
load from the VDD bumps, and the clock leaf buffers at the west end of the
common band.

.. code-block:: text

   PASS  power        4 of 4 items passed, 542 s
   figures: power_mw=35.87
   FAIL  ir           1 of 2 items passed, 750 s
         fail drop/VDD: 2.5454 % (at most 2.4), 17.8 mV at sram_clock_17956 (11.34, 111.51)
   info  ir-map: VDD worst  4                        17.15 mV   2.45%  (   9.83,   63.45)  clkbuf_leaf_167_core_clk
   info  ir-map: VSS worst  1                        16.04 mV   2.29%  (   9.77,   63.18)  clkbuf_5_1__f_core_clk
   FAIL  ir-map: VDD drop at 1.25x the virus power  3.18% (at most 3.0%), linear in load current

2 Trials
========

Run 26 judged each change before it was built. A scratch script, not kept
in the repository, redrew the grid on a routed database with the router's
grid commands and solved it with the router's static drop analysis, using the
instance power and layer resistances of a sign-off run and the feed points
that ``scripts/bump_sources.py`` finds for the trial grid. On the same
layout it read 0.1 to 0.6 mV above sign-off, so only differences between
trials were used. The first trials took the instance power of run 21
(31.9 mW) on the layout of run 22, the last ones that of run 27 (35.8 mW) on
its own layout.

=========================================================  ============  ============
Trial grid                                                 VDD           VSS
=========================================================  ============  ============
Uniform mesh of run 22 (6 per rail, M7 5.4, SRAM M5 1.08)  1.35%         1.25%
Base grid (12 per rail, M7 10.8, SRAM M5 2.16)             2.19%         1.97%
Base grid, M7 5.4 and SRAM M5 1.08                         1.98%         1.85%
Uniform mesh, M7 10.8 and SRAM M5 2.16                     1.44%         1.33%
M8 6 over y 44 to 70, M9 6 over x 0 to 62                  1.77%         1.62%
As above, M8 6 also over the SRAM rows                     1.69%         1.53%
As above, M9 6 over x 0 to 112                             1.51%         1.46%
M8 6 over y 40 to 74, M9 6 over x 0 to 112, SRAM M5 1.08   1.52%         1.61%
Run 27's grid, on its own layout and power                 1.78%         1.80%
Run 27's grid with a uniform mesh                          1.61%         1.42%
Run 27's grid with M7 at 2.7 over x 40 to 58               1.69%         1.72%
Run 27's grid with M5 at 2.7 over x 44.6 to 55.4           1.41%         1.37%
Run 27's grid with M5 at 1.35 over x 44.6 to 55.4          1.41%         1.36%
=========================================================  ============  ============

M7 at half pitch bought 0.2% at most, so M7 keeps the base pitch. The
mesh bands over the band's rows and over the western columns took most of
the drop that a uniform mesh would. Run 27 left one spot that no mesh
change reached: the read and ECC logic packed along the pin edge of bank 3
in each copy, at (54.4, 102.9) um, 5 mV above its surroundings. That drop
lay in the rails' path sideways to the next M5 strap, and one more M5 strap
of each net between the lattice straps over that channel cleared it.

3 Repair
========

The repaired grid (``POWER_GRID=repaired``, the default) halves the M8 pitch
over y 40 to 74 um (the band's rows), the M9 pitch over x 0 to 112 um (the
band's hot west and middle part and the western SRAMs) and the SRAM straps,
and gives each clock leaf buffer eight free sites on either side. Against
the uniform mesh of run 22, M7 gives back half of its power tracks to
signals. Run 27 is this grid.

.. code-block:: text

   PASS  power        4 of 4 items passed, 596 s
   figures: power_mw=35.825
         drop/VDD pass 1.6927 % (at most 2.4), 11.8 mV at u_primary._33033_ (54.405, 102.87)
         drop/VSS pass 1.827 % (at most 2.4), 12.8 mV at hold13322 (54.837, 102.6)
   PASS  ir-map: VDD drop at 1.25x the virus power  2.12% (at most 3.0%), linear in load current
   PASS  ir-map: VSS drop at 1.25x the virus power  2.28% (at most 3.0%), linear in load current

Its worst spot is the read and ECC logic along the pin edge of bank 3 of the
primary. Run 29 added one M5 strap of each net between the lattice straps
over that pin channel (x 44.5 to 55.4 um), which cleared it: 1.40% on VDD
and 1.51% on VSS, 1.76% and 1.89% at 1.25 times. The whole sign-off on that
layout (run 31) passed, but the own clock check read 82.1 ps of skew at SS
against the 80 ps limit, and the flow's own report had gone from 58.7 ps to
74 ps at the tree stage. Two more builds without the leaf padding and with
two sites of it read 73.7 ps and 74.5 ps at the tree stage, so the padding
is not the cause. The latest sinks of those trees hang on a leaf buffer and
the SRAM clock buffer in that channel. The channel straps are therefore not
used, and the final layout is run 27's.

The table gives both rails before and after, from sign-off's ``ir`` check at
the virus power (2.4% bar) and from the own script ``make ir-map`` at 1.25
times that power (3% bar).

====  ======================  ========  ===============  ===============  ===============  ===============
Run   Grid                    Power     VDD, sign-off    VSS, sign-off    VDD at 1.25x     VSS at 1.25x
====  ======================  ========  ===============  ===============  ===============  ===============
28    Base                    35.9 mW   2.55% (fail)     2.29%            3.18% (fail)     2.86%
27    Repaired                35.8 mW   1.69%            1.83%            2.12%            2.28%
29    M5 channel, not kept    35.7 mW   1.40%            1.51%            1.76%            1.89%
====  ======================  ========  ===============  ===============  ===============  ===============

The worst instances of each rail before and after are listed below, with
their drop at the virus power and at 1.25 times it (own script).

======  ======  =============================  ==================  ========  ========
Grid    Rail    Instance                       Place (um)          Virus     1.25x
======  ======  =============================  ==================  ========  ========
Base    VDD     ``sram_clock_17956``           (11.34, 111.51)     2.55%     3.18%
Base    VDD     ``sram_clock_07955``           (11.39, 111.51)     2.53%     3.16%
Base    VDD     ``u_primary._34624_``          (11.93, 111.51)     2.47%     3.09%
Base    VSS     ``clkbuf_5_1__f_core_clk``     (9.77, 63.18)       2.29%     2.86%
Base    VSS     ``clkbuf_leaf_167_core_clk``   (9.83, 63.18)       2.29%     2.86%
Base    VSS     ``rebuffer761``                (9.31, 63.18)       2.27%     2.84%
Repair  VDD     ``u_primary._33033_``          (54.41, 102.87)     1.69%     2.12%
Repair  VDD     ``u_primary._30624_``          (54.76, 102.87)     1.69%     2.11%
Repair  VDD     ``u_primary._37402_``          (54.13, 102.87)     1.68%     2.10%
Repair  VSS     ``hold13322``                  (54.84, 102.60)     1.83%     2.28%
Repair  VSS     ``rebuffer5878``               (54.57, 102.60)     1.83%     2.28%
Repair  VSS     ``u_primary._33033_``          (54.41, 102.60)     1.83%     2.28%
======  ======  =============================  ==================  ========  ========

The maps are ``runs/ir/base_grid_VDD.png``, ``base_grid_VSS.png``,
``repaired_grid_VDD.png`` and ``repaired_grid_VSS.png``, drawn by
``make ir-map`` with ``--scale-mv 18``, so that one colour means one drop in
all four: blue at no drop, red at 18 mV. The five worst spots at least 10 um
apart are outlined in white. After the repair the band no longer stands
out, and the worst spots are the pin channel of bank 3 and the SRAM clock
buffers at the far corner of each rail.

Timing and skew on the repaired layout are those of the final sign-off run
(``runs/11_closure.rst``).

4 Drop at 30% flop toggle
=========================

The virus stream reaches 11.4% flop toggle against the specified 30%
(``runs/09_virus_toggle.rst``). Run 30 estimates the drop at 30% with
``make ir-estimate`` (``flow/ir_estimate.tcl``) on the layout of run 29 and
its sign-off TT parasitics. It solves the grid with the router's
static analysis in three activity cases: the virus activity on every pin;
the virus activity on the flop outputs with the logic propagated by the
timer; and every flop output at 0.3 transitions a core cycle (duty 0.5) with
the logic propagated. Each SRAM keeps its specified power. The ratio of the
30% case to either virus case scales sign-off's drop of run 29. The final
sign-off run repeats the estimate on the final layout.

.. code-block:: text

   info  ir-estimate: power, virus                       22.82 mW cells, 13.67 mW SRAMs (10 macros), 36.49 mW total, average flop toggle 11.37%
   info  ir-estimate: power, 30% toggle                  estimate, 51.88 mW cells, 13.67 mW SRAMs (10 macros), 65.55 mW total, average flop toggle 30.00%
   info  ir-estimate: VDD sign-off drop x ratio          estimate, 9.83 mV x 2.090 = 20.55 mV, 2.94% (the specification's 2.4% at the virus power)
   info  ir-estimate: VDD sign-off drop x ratio to flops estimate, 9.83 mV x 1.383 = 13.60 mV, 1.94% (the specification's 2.4% at the virus power)
   info  ir-estimate: VSS sign-off drop x ratio          estimate, 10.59 mV x 2.315 = 24.51 mV, 3.50% (the specification's 2.4% at the virus power)
   info  ir-estimate: VSS sign-off drop x ratio to flops estimate, 10.59 mV x 1.714 = 18.16 mV, 2.59% (the specification's 2.4% at the virus power)

At 30% flop toggle the block would draw an estimated 66 mW, and its drop
would be an estimated 1.9% to 2.9% on VDD and 2.6% to 3.5% on VSS against the
2.4% bar. The lower figure of each pair scales by the case in which only the
flop activity differs, the higher one also carries the timer's propagation
model, which takes a gate's inputs as independent and raises the logic's
power by about a fifth at the virus activity. Both are pessimistic in one
more way: the enables of the 122 clock gates come from flops at duty 0.5, so
the gates pass the clock in most cycles, against 4% in the virus run. The
margin that the toggle miss hides is therefore not covered by the repaired
grid at 30%. On the released layout, without the channel straps, run 32
estimates 2.2% to 2.7% on VDD and 2.5% to 3.1% on VSS, while the register
budget of the specification bounds any real workload at 17.9%.

5 Not checked
=============

- The trial figures of run 26 come from a scratch script that is not in the
  repository, and cannot be rebuilt from it. Run 43 redrew the same grids
  with the committed trial flow (``runs/14_design_point.rst``, section 2),
  on the 1.0 layout and with the estimate's own power, so its figures differ
  from those above but rank the grids alike.
- The estimate of run 30 is not a sign-off figure. Sign-off was not run at
  30% flop toggle, and the worst spot moves between the cases.
- Electromigration was not judged: the kit's technology LEF gives no current
  limits.
