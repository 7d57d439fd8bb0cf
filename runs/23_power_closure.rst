========================================
Runs 63 to 72: power goal and toggle run
========================================

1 Where the last 0.12 mW lay
============================

Run 60 read 33.02 mW over the virus window, 0.12 mW over the goal of
32.9 mW. Its power instance table showed three shares that the layout, not
the RTL, decides.

- The clock network drew 3.87 mW, 2.38 mW of it switching in leaf wires.
  Leaf buffers stand beside the band and their registers lie up to 50 um away.
- 5,331 cells that placement and repair added (3,742 buffers of the
  timing-driven placement and 1,589 cells of logic rebuilt in repair) drew
  1.45 mW, mostly in the wires that they drive.
- 2,065 hold cells drew 0.45 mW. 719 of the 1,589 hold cells of run 71 sit
  in front of a scan input and switch with the data of the flop before them
  in functional mode.

The synthesized logic and the registers were left as they are, since the
equivalence proof against the released function holds the RTL.

2 Toggle run on the 1.3 layout
==============================

The four-state virus run of the toggle check stopped at 148.125 ns (run
60). A cycle-by-cycle probe of the core reset found the cause in the
testbench's power-on sequence: ``core_rst_n`` is held low for 12 core
cycles (15.6 ns), and the datasheet asks for three ring cycles, 30 ns
(``doc/integration.rst``, section 6.2). The ring reset reaches the core
domain through its synchronizer at the 20.625 ns edge, so for two cycles
after the core reset ends ``control_reset`` of the ring node is
``0 | X``. The inferred gate ``u_ring.clockgate$_1`` takes that unknown on its
enable, the gated ``inject_core`` registers and the arm pulse turn unknown,
and ``u_input.armed_input_register`` samples them at 20.625 ns and keeps the
unknown through its own feedback until ``dec_ready`` shows it.

In silicon the gate opens only while ``ring_in_reset`` is 1, when the data
pin is 1 as well, so ``inject_core`` holds 7 either way. Four-state logic
loses that correlation. The RTL passes because the unknown reset takes the
else branch. The trace is the same on the synthesized, placed and routed
netlists, so the gates inferred in synthesis carry it, not the layout.

With the core reset held for 24 cycles in a scratch copy of the bench, the
four-state run passed all 12 tests on the routed netlist of run 60. The bench is part
of the locked sources, so the fix is not made here, and the four-state run
stays failed and listed. ``make toggle-rate-two-state`` runs the same
window from a random start in two states instead (run 63, on the layout of
run 60). It passed the bench, counted 11.4% toggle with no unknown flop, and
its activity let the design-point estimate run again: 1.59% VDD and 1.25%
VSS, 1.99% and 1.57% at 1.25 times (limit 3%).

3 Trials
========

Each trial ran the whole flow in a folder of its own. The power estimate is
that of ``flow/power_estimate.tcl`` at the repair stage, on placement
parasitics with run 60's activity: registers, logic and clock together, in
mW (19.28 for the layout of run 60). Runs 71 and 72 had sign-off's power
check on the routed layout.

====  ==============================================  ===========  ===============  ========  ==========
Run   Trial                                           Cells after  Routed setup,    Skew SS   Power (mW)
                                                      repair       hold (ps)        (ps)
====  ==============================================  ===========  ===============  ========  ==========
60    Release 1.3 layout                              55,007       +46.9, +14.8     76.9      19.28 est.
64    Power recovery after setup repair               55,007       not routed       -         no change
65    Slack beyond the margin spent in placement      56,706       not routed       -         -
66    Power priced at 1 in placement                  stopped      -                -         -
67    Power priced at 2, period at 4                  54,335       +71.9, +16.4     79.2      19.13 est.
68    Power priced at 4, period at 8                  54,671       +34.0, +14.6     98.6      19.48 est.
69    Run 67 with the virus ports' activity priced    54,834       +62.2, +16.0     79.1      19.25 est.
70    The virus ports' activity priced alone          55,368       +46.1, +17.9     93.1      19.65 est.
71    Run 67 with tree repair by skew                 54,306       +65.5, +13.5     76.6      32.92
72    Run 71 with delay cells for hold                54,126       +68.1, +14.8     74.3      32.70
====  ==============================================  ===========  ===============  ========  ==========

- The router's power recovery after setup repair resized nothing (run 64),
  since setup repair already sizes every cell for slack and area.
- Spending slack beyond the margin in placement added 1,700 cells and
  1,690 buffers (run 65) and was dropped.
- Pricing power at 1 let a tree buffer land outside its region, and the
  legality check of the tree stage stopped the run (run 66).
- Power priced at 2 and period at 4 has placement line registers up along
  their clock. It kept setup and took 0.15 mW off the estimate, nearly all in
  the clock network (4.04 to 3.89 mW). Prices of 4 and 8 sized logic up
  instead (run 68). A dump of the virus window's ports, priced in placement
  and repair, moved power into the logic (runs 69 and 70), since the
  repairs then rebuilt more of it.
- The ends step of the tree left run 67 at 81.2 ps of skew before routing.
  The router's tree repair by skew alone, after that step, took it to
  74.7 ps (run 71). Sign-off's power check read 32.92 mW: the clock network
  lost 0.12 mW and the hold cells 0.11 mW, and the synthesized logic gained
  0.17 mW.
- The general bar on the kit's ``*xp*`` cells also kept its HB delay cells
  from hold repair, which padded with BUFx2 and BUFx4 strings. Freed for
  hold repair alone (run 72), 877 delay cells took the place of 1,057
  buffers after repair, the hold cells fell from 0.34 to 0.20 mW, and
  sign-off read 32.70 mW, 0.20 mW under the goal.

The breakdown of run 72 by kind is given below (``make power-breakdown``).

======================  ======  ========  =========  ==========
Kind                    Cells   Internal  Switching  Total (mW)
======================  ======  ========  =========  ==========
Clock tree buffers      1,348   1.167     2.374      3.544
Clock gates             482     0.185     0.017      0.204
Registers               11,861  6.531     0.930      7.464
Synthesized logic       34,706  2.317     3.319      5.641
Repair buffers          4,472   0.234     1.167      1.404
Hold cells              1,492   0.078     0.124      0.202
Port buffers            381     0.098     0.365      0.464
Port hold buffers       297     0.080     0.026      0.106
SRAMs                   10      fixed     fixed      13.675
======================  ======  ========  =========  ==========

4 Not rerun or not checked
==========================

Runs 64 to 70 were judged on the flow's own timing and the estimate, and
were not signed off. Runs 71 and 72 had sign-off's power check alone. The
estimate reads run 60's activity on pins that the trial kept and propagated
activity elsewhere, so it is only a guide where repairs rebuilt logic. The
bench fix of section 2 was run on a scratch copy and is not part of the
repository.
