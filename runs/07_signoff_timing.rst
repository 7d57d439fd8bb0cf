===================================================
Runs 13 to 17: sign-off timing of the routed design
===================================================

1 First sign-off, be1
=====================

The first routed design (``final.def`` of run 12) went through sign-off's
slack, clocks and electrical checks (``--only slack,clocks,electrical``,
56 minutes, of which the clock check took 3,377 s). Clocks and electrical
passed. Slack failed on hold in shift mode alone:

.. code-block:: text

   fail hold/shift/SS: -0.000167 ns (at least 0), scan_in[1] to u_primary.u_ibuf.g_warp[19].fill[3]$_SDFF_PP0_/SI; 1 of 24578 endpoints miss
   fail hold/shift/TT: -0.004277 ns (at least 0), scan_in[1] to u_primary.u_ibuf.g_warp[19].fill[3]$_SDFF_PP0_/SI; 2 of 24578 endpoints miss
   fail hold/shift/FF: -0.010886 ns (at least 0), scan_in[1] to u_primary.u_ibuf.g_warp[19].fill[3]$_SDFF_PP0_/SI; 5 of 24578 endpoints miss

Every failing path runs from a ``scan_in`` port through its port buffer to
the first SI of a chain. The flow had read the constraints once, before the
global route, so the reference register of the port budgets was chosen on a
layout without wires, and its hold repair saw these paths with another clock
reference than sign-off. The route stage now reads the SDC of every mode
again after the global route and after extraction.

2 Second sign-off, be2
======================

With the constraints read again, two endpoints were left, by 3.9 ps at FF
(``scan_in[14]`` to ``u_input.input_code[41]`` SI). Reading sign-off's SPEF in
the flow gave the same clock reference (165.4 ps against 165.8 ps) but
+10.5 ps of slack, because the router's timer put 35 ps between the port and
the SI pin where sign-off put 20 ps: the port buffer saw a slower edge at its
input. The cause was not found. The route stage now gives every endpoint of
an input port that keeps less than 25 ps of hold at FF one more BUFx2, where
its setup slack is 60 ps or more (11 endpoints).

3 ECO test on be2
=================

``eco.tcl`` ran once on the design of be2 with sign-off's SPEF files (71 s).
It read the clock reference as sign-off does and repaired what its own timer
showed, but that timer did not see the two failing endpoints (shift FF hold
+9.1 ps before the ECO). Nine cells were changed or added and 18 nets routed
again without a violation. The ECO now also reads sign-off's hold reports and
puts one buffer in front of each data pin on a violated path. Its reader took
5 pins from the reports of be1 and 2 from those of be2, as sign-off counted.

4 Third sign-off, be3
=====================

With the port rule at 25 ps one endpoint was left, the same one, by 5.5 ps
(``scan_in[14]`` to ``u_input.input_code[41]`` SI). On global routes the
router's timer had put it above 25 ps, on its own extraction at +6.9 ps. The
port margin was raised to 45 ps, which gave 358 endpoints a buffer and cost
24 ps of func setup at SS in the router's view.

5 Fourth sign-off, be4, and a second ECO test
=============================================

Slack and electrical passed on the design of be4 (setup +67.3 ps, hold
+6.6 ps, both worst over all modes and corners). The ECO was then run once
more on this design with be4's parasitics and be3's hold reports, which name
one pin that exists in both: it put one buffer in front of it, changed or
added 2 cells, routed 4 nets again without a violation, and wrote
``9_eco.def``. No sign-off run has judged an ECO result, since sign-off reads
``final.def``.

6 Figures
=========

The table below gives sign-off's figures for the runs.

=========================  ==========  ==========  ==========  ==========
Figure                     be1         be2         be3         be4
=========================  ==========  ==========  ==========  ==========
Setup WNS, func SS (ps)    +93.8       +96.9       +95.1       +67.3
Hold WNS, func FF (ps)     +17.9       +17.8       +16.5       +17.8
Hold WNS, shift FF (ps)    -10.9       -3.9        -5.5        +6.6
Failing hold endpoints     5           2           1           0
Clock skew (ps)            63.7        not run     not run     see be5
Port registers (ps)        31.7        not run     not run     see be5
Clock slew at TT (ps)      42.4        not run     not run     see be5
Electrical                 pass        pass        pass        pass
=========================  ==========  ==========  ==========  ==========
