===========================================
Run 44: first functional ECO on release 1.1
===========================================

1 Change and method
===================

Release 1.2 withdraws a raised fault flag only by a keyed clear of its
category (specification, section 10). The change is a patch of three RTL
files, and it goes in as a functional ECO on the routed layout of release
1.1, which ``make final`` rebuilt byte for byte (the GDS stage found its
inputs unchanged). The ECO stages of ``doc/flow.rst`` section 14 ran in
``build/eco`` in 4 minutes 40 seconds at 8 threads, 114 s of it in the final
timing step. Sign-off then ran on the result without its function group,
because the patched testbench was not written yet (``--only
logic,timing,layout,decks,project``, ``build/signoff/eco_trial1``).

2 Registers and cones
=====================

Random simulation of the 1.1 and the patched netlist found the registers
below changed or new, every one of them in the plan (``eco/registers.txt``).
The clear's key compare changes ``u_ring.clear_pending`` only when a write to
0x03 with the right node and address misses the key, which 65,536 random
assignments did not reach, so that register was listed as unseen and its
cone copied as planned.

==========================================  =====  =====================================
Registers                                   Count  Change
==========================================  =====  =====================================
``u_compare`` categories, flag              5      Per-category clear, flag hold term
``u_compare`` log, log count                27     Cleared by bit 4 only
``u_compare`` corrected counts              32     Cleared by bit 5 only
``u_ring.head_flit[9:8]``, ``tail_flit``    4      ID version 2
``u_ring.clear_pending``                    1      Key and node compare (unseen)
``u_ring`` clear selection (new)            18     Pending, control word, core pulse
==========================================  =====  =====================================

The fan-in cones of these 87 registers hold 495 gates of the new netlist.
Synthesis gives the patched netlist 10,755.8 um2 of cell area, 17.2 um2 more
than the 1.1 netlist.
The first extraction reached through the reset bypass wrappers into the reset
pins, and would have copied both reset multiplexers. Cells that the RTL
instantiates by name now bound a cone, as registers and ports do, so the
copied cones read the released reset nets.

3 Layout steps
==============

The table below gives what each step did.

========================  ========================================================
Step                      Result
========================  ========================================================
Cones                     495 gates copied, 69 D pins moved, 18 scan flops added
Sweep                     332 gates removed (270 in ``u_compare``, 37 in the
                          copies, 21 in ``u_ring``, 4 port hold buffers)
Placement                 513 cells placed with 61,030 start cells locked, mean
                          move from the seed 0.52 um
Scan and clock            Band chains 14 and 15 grow from 633 and 632 to 649 and
                          634 flops
Route                     838 nets touched, 325 of them with wires removed, no
                          overflow, no router violation, no wiring fault
Timing (router, SS, FF)   Setup +82.3 ps, hold +15.9 ps
========================  ========================================================

The new cells lie where the table below gives, with the distance from each
cell to the farthest cell that it drives.

=============  =====  ===============  ============  ==========  =========
Unit           Cells  x (um)           y (um)        Mean (um)   Max (um)
=============  =====  ===============  ============  ==========  =========
``u_compare``  324    67.7 to 174.9    52.6 to 62.4  4.8         58.3
``u_ring``     161    88.8 to 144.9    52.4 to 60.2  5.2         29.4
``u_primary``  13     113.1 to 130.5   62.9 to 65.1  11.5        18.5
``u_shadow``   13     114.1 to 141.4   50.0 to 51.6  15.8        23.7
Top level      2      97.2 to 122.4    58.3 to 58.9  20.3        25.7
=============  =====  ===============  ============  ==========  =========

The longest wire is that of an AND5 of the error count's carry, which drives
bits spread along the comparator's end of the band. The cells of the copies
joined their regions, and the copy separation stayed at 11.07 um.

The 1.1 global route ended without overflow (``build/flow/route.rpt``), and
the incremental route of the ECO's nets ended without overflow too. The
clock arrivals of the new registers at SS were 227.7 to 228.7 ps on the ring
clock and 294.8 to 311.4 ps on the core clock, against sign-off's mean
arrivals of 232.4 and 308.4 ps.

4 Sign-off of the trial
=======================

Sign-off passed 20 checks, among them equivalence of the layout with the
resynthesized netlist and with the patched RTL, crossings, slack in every
mode and corner, electrical rules, routing, DRC and LVS. The frozen check
failed twice over. It had no exceptions yet, so it counted the 332 swept
gates and the 18 new clock sinks. And the ``layers`` list, which names the
layers that must stay as released, named the signal layers that the ECO
changes.

.. code-block:: text

   FAIL  frozen       4 of 19 items passed, 399 s
           fail clock_tree: 18 changes: u_ring.clear_select_pending[0]$_SDFF_PP0_ (added), ...
           fail placement: 332 changes: port_hold13358 (removed), ... u_compare._1526_ (removed) and 327 more
           fail layer/M1: 1156 changes: _0133_ (VIA12 gone from 110.511 49.869), ...
   ERROR power        the workload test=virus fails on the final netlist: BENCH FAIL ring_out flit
                      290047440214, expected 290047440114

``scripts/eco_frozen.py`` now writes the exceptions from the sweep's list and
the new registers, and the configuration keeps only the grid layers M8, M9,
V7 and V8. With them the frozen check passed 11 of 11 items on the same
layout (``build/signoff/eco_frozen2``). The power and IR runs failed because
the 1.1 bench read ID version 1, and passed once the bench patch was in.

The table gives sign-off's figures of the trial beside those of release 1.1
(run 41), with the own skew script on each run's parasitics. The frozen figures became the ECO's goals: ``cells_moved`` 0,
``cells_added`` and ``cells_removed`` at most twice the patch's 513 and 332,
and ``nets_rerouted`` at most twice the 1,171 of this trial. That is 333
more than the 838 nets whose pins changed, because the router also moved
neighbouring wires and clock trunks.

=========================  =========  ===========
Figure                     1.1        ECO trial
=========================  =========  ===========
Setup slack (ps)           +94.7      +94.4
Hold slack (ps)            +18.7      +12.4
Skew, own script, SS (ps)  60.1       59.5
Port registers, SS (ps)    29.0       28.2
Cells added                           513
Cells removed                         332
Cells moved                           0
Nets rerouted                         1,171
=========================  =========  ===========

The worst hold path of the trial is new. It runs from ``ring_in_data[5]`` to
``u_ring.clear_select_pending[5]`` in capture mode at FF (+12.4 ps). The port
hold buffers in front of the old decode were swept with it, and the copied
decode reads the port buffer's output directly. Hold is met, so the layout
was not repaired.

5 Fault paths before and after
==============================

The router's timer on extracted wires gives the fault paths below in func
mode (``build/eco/paths_before.rpt`` and ``paths.rpt``, ps).

===================================  =====  ========  ========
Path                                 Scene  1.1       ECO
===================================  =====  ========  ========
Flag to ``fault_flag`` (680 ps)      SS     +340.3    +290.3
Flag hold term, flag to flag         SS     none      +833.7
Clear to the fault registers         SS     +494.8    +642.0
Clear to the fault registers         FF     +63.9     +30.0
Worst into the fault registers       SS     +239.3    +239.4
Worst into the fault registers       FF     +24.9     +25.0
Worst into the ring clear registers  SS     +1050.6   +902.6
Worst into the ring clear registers  FF     +27.0     +25.0
===================================  =====  ========  ========

The flag's output path lost 50 ps, and the path reports of both layouts
show where. The copied cones read the flag flop's QN directly, so its load
grew from 1.5 fF (two pins) to 4.8 fF (four pins). That lengthened the
clock-to-output delay from 90.6 to 116.1 ps, and the slower edge added 8.6 ps
in the inverter and 4.0 ps in the port buffer, 38.6 ps in all. The other
11.3 ps come from the required time, whose reference register and clock
reconvergence credit differ between the two layouts (23.6 ps in 1.1, 14.2 ps
in the ECO). The budget is the specification's 680 ps output delay, and
290 ps are left. Not checked in this run: the bench, gate simulation,
coverage and mutants, and the own checks, which ran on the release run.
