=========================================================
Runs 34, 35, 37, 41 and 43: the grid at its design point
=========================================================

1 Design point
==============

The specification (section 7.6) sizes the grid for 30% flop toggle, which
the virus run cannot reach. ``make ir-estimate`` solves the routed grid in
three activity cases and scales sign-off's worst drop of each rail by the
ratio of the 30% case to the virus flops case. That figure must stay within
3% at 1.25 times, and ``make signoff`` fails when it does not.

Run 34 judged the layout of release 1.0 with sign-off's ``timing``, ``power``
and ``ir`` checks (``--only``) and then ran the estimate on its TT
parasitics, with the virus SAIF of ``make toggle-rate`` on the same netlist
and the feed points of the 1.0 grid. The check fails on VSS, as it must.

.. code-block:: text

   info  ir-estimate: VDD design point                   estimate, sign-off 11.85 mV x 1.307 = 15.49 mV, 2.21%
   PASS  ir-estimate: VDD design point at 1.25x          estimate, 2.77% (at most 3.0%)
   info  ir-estimate: VSS design point                   estimate, sign-off 12.79 mV x 1.372 = 17.55 mV, 2.51%
   FAIL  ir-estimate: VSS design point at 1.25x          estimate, 3.13% (at most 3.0%)

The maps of the 30% case on the 1.0 layout are ``runs/ir/design_point_1_0_VDD.png``
and ``design_point_1_0_VSS.png``, drawn by ``scripts/ir_map.py`` with
``--scale-mv 21``. They show the drop of the case itself, before the scaling
to sign-off. Unlike the virus power, whose worst spot is the pin channel of
bank 3, the 30% case puts its worst spots along the east pin edge of the
primary's stack SRAM, where the stack read register and its ECC logic are
packed. That corner lies outside the half-pitch bands of the 1.0 mesh, which
covered the band's rows and the western columns only. The five worst
instances of each rail follow.

======  ==================================================  ==================  ========
Rail    Instance                                            Place (um)          30% case
======  ==================================================  ==================  ========
VDD     ``remap6244``                                       (134.87, 89.91)     19.38 mV
VDD     ``u_primary.u_stack.read_data[36]``                 (132.81, 89.91)     19.21 mV
VDD     ``u_primary.u_stack.read_data[49]``                 (132.81, 89.91)     19.21 mV
VDD     ``u_primary._36125_``                               (131.65, 89.91)     19.17 mV
VDD     ``u_primary._29653_``                               (46.66, 98.55)      17.39 mV
VSS     ``remap6244``                                       (134.87, 89.64)     20.80 mV
VSS     ``rebuffer1296``                                    (131.92, 89.64)     20.54 mV
VSS     ``u_primary.u_stack.read_data[49]``                 (132.81, 89.64)     20.54 mV
VSS     ``u_primary._36133_``                               (131.65, 89.64)     20.54 mV
VSS     ``hold11333``                                       (132.71, 89.64)     20.53 mV
======  ==================================================  ==================  ========

2 Trials
========

``make grid-trial GRID_TRIAL=flow/grid_trials/NAME.tcl`` redraws the grid of
a routed layout from the trial's settings, finds its feed points with
``scripts/bump_sources.py`` and runs the estimate on it. The trial's own
virus drop stands in for sign-off's, so a trial reads slightly differently
from the check on the built layout. Run 35 took the 1.0 layout with the
parasitics and SAIF of run 34 and tried the 1.0 grid and the uniform mesh.
Run 43 then redrew on the same layout the grids that run 26 had tried with a
script that was never committed, and those of the channel straps and of
release 1.1, so that each of these figures rebuilds from the repository.

The table gives the worst drop of the trial's virus case (the specification's
2.4% bar) and the design point at 1.25 times (3% bar).

=============================================  ====  =============  =============  =============  =============
Trial (``flow/grid_trials/``)                  Run   VDD, virus     VSS, virus     VDD, design    VSS, design
=============================================  ====  =============  =============  =============  =============
``base.tcl``, the specification's base grid    43    2.39%          2.10%          3.88% (fail)   3.28% (fail)
``base_m7_sram.tcl``, M7 5.4, SRAM M5 1.08     43    2.19%          1.91%          3.52% (fail)   3.02% (fail)
``first_mesh.tcl``, mesh of runs 20 to 22      43    1.50%          1.32%          2.33%          1.88%
``first_mesh_coarse.tcl``, M7 10.8, SRAM 2.16  43    1.58%          1.41%          2.38%          2.01%
``release_1_0.tcl``, the 1.0 grid              35    1.74%          1.75%          2.84%          3.00% (fail)
``release_1_0_m7.tcl``, 1.0 with M7 5.4        43    1.63%          1.64%          2.75%          2.78%
``channel.tcl``, 1.0 with M5 channel straps    43    1.31%          1.27%          2.29%          2.67%
``uniform_mesh.tcl``, M8 and M9 6 per rail     35    1.58%          1.40%          2.38%          2.00%
``release_1_1.tcl``, the 1.1 grid              43    1.13%          1.00%          1.86%          1.77%
=============================================  ====  =============  =============  =============  =============

The redrawn 1.0 grid reads within 0.13% of run 34, so the trial flow stands
for the built grid. At the virus power the channel straps matter most, but
at the design point the north-east corner, which the 1.0 bands left at the
base pitch, decides VSS, and only the mesh trials clear it with margin.
Halving M7 buys 0.1% to 0.2%, as in run 26, and takes signal tracks. M8 and
M9 carry no signals, so the repair halves their pitch over the whole die
rather than only in new bands. With the channel straps as well, the 1.1 grid
reads 1.86% and 1.77%. No strap on M6 or M7 was needed.

3 Repair
========

The repaired grid (``POWER_GRID=repaired``) now has 2 um M8 and M9 straps of
each rail every 6 um over the whole die, as the specification's table in
section 7.1 gives. Run 37 built it (``make final``) and judged it as run 34
did. Placement and the clock tree barely moved: the tree stage read 58.7 ps
of skew at SS, as for 1.0. All ten checks of the run passed, with +66.3 ps
of setup and +18.0 ps of hold slack against +67.0 ps and +20.4 ps in run 34.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 605 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  clocks       26 of 26 items passed, 2216 s
   figures: power_mw=35.875 period_ns=1.25 setup_slack_ns=0.066289 hold_slack_ns=0.017988
   PASS  ir-estimate: VDD design point at 1.25x          estimate, 2.15% (at most 3.0%)
   PASS  ir-estimate: VSS design point at 1.25x          estimate, 1.80% (at most 3.0%)

The table gives both rails before and after: sign-off's ``ir`` check at the
virus power (2.4% bar), the own script ``make ir-map`` at 1.25 times that
power (3% bar), and the design point at 1.25 times (3% bar).

====  ==========  ===============  ===============  ===============  ===============  ===============  ===============
Run   Grid        VDD, virus       VSS, virus       VDD, 1.25x       VSS, 1.25x       VDD, design pt   VSS, design pt
====  ==========  ===============  ===============  ===============  ===============  ===============  ===============
34    1.0         1.69%            1.83%            2.12%            2.28%            2.77%            3.13% (fail)
37    Mesh        1.33%            1.32%            1.66%            1.65%            2.15%            1.80%
41    1.1         1.17%            1.08%            1.46%            1.35%            1.97%            1.87%
====  ==========  ===============  ===============  ===============  ===============  ===============  ===============

After the repair the worst spots of the 30% case are still those at the
stack SRAM's east pin edge, 16.4 mV on VDD and 14.1 mV on VSS against 19.4 mV
and 20.8 mV before, and the worst spot at the virus power stays in the pin
channel of bank 3 of the primary (9.3 mV on VDD at (54.67, 99.09) um).

4 Release layout
================

Release 1.1 adds the half-pitch M5 straps over the pin channel of banks 2
and 3 and the clock tree step that keeps the skew with them
(``runs/16_channel_skew.rst``). Run 41, ``make signoff`` on a clean clone of
the release commit, judged that layout, whose row is in the table above. At
the virus power the worst spots are now the SRAM clock buffers at the west
end of the SRAM rows, the farthest loads from their rails' bumps, and the
pin channel of bank 3 reads 0.90% (VDD) and 0.88% (VSS) on the same layout
in run 40. At the design
point the worst spots stay at the stack SRAM's east pin edge.

.. code-block:: text

   info  ir-estimate: VDD design point                   estimate, sign-off 8.19 mV x 1.348 = 11.04 mV, 1.58%
   PASS  ir-estimate: VDD design point at 1.25x          estimate, 1.97% (at most 3.0%)
   info  ir-estimate: VSS design point                   estimate, sign-off 7.57 mV x 1.387 = 10.49 mV, 1.50%
   PASS  ir-estimate: VSS design point at 1.25x          estimate, 1.87% (at most 3.0%)

The maps of the 30% case after the repair are
``runs/ir/design_point_1_1_VDD.png`` and ``design_point_1_1_VSS.png``, on the
scale of the maps before it (red at 21 mV), and those of sign-off's drop at
the virus power are ``runs/ir/release_1_1_VDD.png`` and
``release_1_1_VSS.png``, on the scale of the release 1.0 maps (red at
18 mV). The five worst instances of the 30% case follow.

======  ==================================================  ==================  ========
Rail    Instance                                            Place (um)          30% case
======  ==================================================  ==================  ========
VDD     ``remap6198``                                       (134.59, 90.45)     16.63 mV
VDD     ``u_primary.u_stack.read_data[37]``                 (132.76, 90.45)     16.54 mV
VDD     ``u_primary.u_stack.read_data[38]``                 (132.76, 90.45)     16.54 mV
VDD     ``u_primary._36133_``                               (131.65, 90.45)     16.51 mV
VDD     ``u_primary._36550_``                               (131.65, 90.45)     16.51 mV
VSS     ``rebuffer1398``                                    (132.08, 90.18)     14.45 mV
VSS     ``u_primary._36133_``                               (131.65, 90.18)     14.43 mV
VSS     ``u_primary._36504_``                               (131.65, 90.18)     14.43 mV
VSS     ``remap6198``                                       (134.59, 90.18)     14.43 mV
VSS     ``remap6598``                                       (134.57, 90.18)     14.42 mV
======  ==================================================  ==================  ========

The ratio of the 30% case to the virus case, which the specification keeps
for information, scales sign-off's drop to 2.53% (VDD) and 2.23% (VSS) at
1x. It also carries the timer's propagation model, which raises the logic's
power by about a fifth at the virus activity.

5 Not checked
=============

- The design point is an estimate, not a sign-off figure. Sign-off ran at
  the virus power only.
- A trial's straps are not checked against the routed signal wires, so a
  trial layout serves the drop analysis alone. Only the chosen grid was
  built and judged by sign-off.
