==================================================================
Runs 75 to 87: ring node resets, scan_en in shift, release 1.4
==================================================================

1 Changes
=========

Release 1.4 is one layout change for three faults of release 1.3, two in the
ring node's crossings and one in the shift-mode constraints.

Status after a ring reset. The ring end of the status handshake was reset by
the ring reset, while the core end waited for an acknowledge that never
came, so after a ring reset the status registers read 0 for about two ring
cycles after ``ring_in_ready`` rose and then the word that the core held as
the reset began. Both ends are now reset by the core reset alone, and
``BIST_STATUS`` is hidden after a ring reset until the second status word
taken from its first cycle on. The testbench's ``ring_status`` test failed
on the 1.3 ring node (``FAULT_STATUS`` 0 at the fifth ring edge after
``ring_rst_n`` rose) and passes on the new one.

Control word after a core reset. The same fault in the other direction: the
ring end of the control handshake was reset by the ring reset alone and the
core end by the core reset, so during a core reset the ring side loaded at
most one word as the reset began and then waited with that word frozen. The
core took it first when the reset ended, at the fifth ``core_clk`` edge, and
a ``FAULT_MASK`` written in the reset reached the core one control word
(about 22 core cycles) later. The first faults after the reset were judged
by the overwritten mask. Both ends of the control handshake, and the word
that the core side has taken, are now reset by the ring reset alone, so
words keep crossing through a core reset and the core leaves it with the
mask as written. The command pulses stay held by the core reset and the
ring side still drops commands written in it. The testbench's
``core_reset_mask`` test (run 82) failed on the unmended ring node in both
directions and passes on the new one.

``scan_en`` in shift. The shift constraints held ``scan_en`` at 1 by case
analysis, so its paths to the SE pins and the clock gates' test enables
were timed in no mode. They are now timed in shift mode with the 4.5 ns
budget of the scan ports, and the crossings that shift mode then finds at
the functional and reset pins are entered in the sign-off configuration
with their reason.

2 Function
==========

Run 82 ran the ``core_reset_mask`` test in the simulator, four-state, on
the ring node before the control-word mend (``rtl/ring_node.v`` of commit
9ddf87d, which carries the status mend and the control handshake of 1.3)
and on the mended one, with the other eleven runs of ``design.json`` on the
mended one. The mirror case was also run alone on the unmended node, in a
scratch copy of the bench without the first case.

==========================================  ===================  ============================================
Case                                        Ring node            Result
==========================================  ===================  ============================================
``FAULT_MASK`` 0x8, 0x0 written in reset    9ddf87d              Fails: flag rises 21 edges after the
                                                                 underflow's packet, when the late word
                                                                 with mask 0 arrives
``FAULT_MASK`` 0x0, 0x8 written in reset    9ddf87d              Fails: flag raised 11 edges after the
                                                                 reset, under the frozen mask 0
All four cases                              Mended               Pass: the core holds the written mask from
                                                                 the first edge after the reset
Twelve runs of ``design.json``              Mended               Pass
==========================================  ===================  ============================================

The bench's power-on now holds both resets for the datasheet's 30 ns. With
the core end of the control word reset by the ring reset alone, the old
power-on, which released the core reset after 15.6 ns, let the core run for
a few cycles before the ring reset reached it, with that end unknown
(``dec_ready`` unknown at the 17th edge in the four-state run).

Run 83 ran sign-off's function checks on the new sources
(``--only design,bench,coverage,mutants``): the bench passed all twelve runs
in the second simulator in 24 s, coverage passed, and the mutants caught 29
of 30 over all modules and 19 of 20 in control logic, with survivors 27 and
95 as before.

3 Clock tree
============

The first layout of the status mend (run 75) built a clock tree of 2,958
buffers with 183 ps of skew at the tree stage, where release 1.3 had 1,293
buffers and 58 ps. The tree builder eases slew aims that it cannot keep in a
tree of fair size to 1.6 times their value, and it had done so for 1.3
(40 ps to 64 ps). With three added ring flops it judged 40 ps within reach
and built for it. The 1.3 sources rebuilt on the same machine (run 76) gave
the 1.3 tree again, so the machine was not the cause.

With the eased aims given outright, 64 ps at register pins and 72 ps on the
clock path (run 77), the same placement gave 1,283 buffers and 59 ps. Its
sign-off (run 78) then read 60.17 ps of clock slew at TT on one register
pin, against 60 ps. The 14 worst pins, 57.9 to 60.2 ps, all hang on one leaf
net (``clknet_leaf_63_core_clk``, a BUFx4 driving 19 registers of the
shadow's selection). Its crossings check also failed in shift mode, on
10,708 unlisted paths from the functional and reset pins, which the timed
``scan_en`` opened; with those entered, the crossings check passed on the
same layout (run 79). A register aim of 60 ps (run 80) built 1,345 buffers
with a largest register slew of 60.6 ps at the builder's estimate, against
63.7 ps at 64 ps, and 56 ps (run 81) built 1,494 buffers, whose power the
goal's margin did not leave room for. The flow aims at 60 ps. The sign-off
checks of run 80's layout did not finish, because the machine was replaced
while they ran.

4 Runs
======

The runs are listed below. Slacks are the router's, after extraction,
unless a sign-off run is named. Tree skew is the tree builder's own figure
as it built the tree.

====  ============================================  ==========  =========  ========  ========
Run   Layout                                        Tree cells  Tree skew  Setup     Hold
====  ============================================  ==========  =========  ========  ========
75    Status mend, slew aims 40 and 45 ps           2,958       182.8 ps   +61.2 ps  +13.2 ps
76    Sources of release 1.3 (commit f20238e)       1,293       58.4 ps    +68.1 ps  +14.8 ps
77    Status mend, slew aims 64 and 72 ps           1,283       59.0 ps    +62.8 ps  +15.9 ps
78    Sign-off of run 77's layout, recorded         1,283       59.0 ps    +69.1 ps  +15.3 ps
79    Crossings of run 77's layout, new entries     1,283       -          -         -
80    Status mend, aims 60 and 72 ps                1,345       62.0 ps    +82.5 ps  +14.4 ps
81    Status mend, aims 56 and 72 ps                1,494       55.6 ps    +57.2 ps  +15.0 ps
82    Bench, ``core_reset_mask``, both ring nodes   -           -          -         -
83    Function checks of the release sources        -           -          -         -
84    Sign-off of release 1.4, recorded             1,357       63.8 ps    +60.1 ps  +16.2 ps
85    Release bars, 1.4                             1,357       63.8 ps    +60.1 ps  +16.2 ps
86    CI on the signed-off sources (fb97cce)        -           -          -         -
87    CI on the record's last commit                -           -          -         -
====  ============================================  ==========  =========  ========  ========

Slacks of runs 78, 84 and 85 are sign-off's, the worst over every mode and
corner. Run 84 is the first layout of the control-word mend and of the
60 ps aim; its routed layout read +51.1 ps setup and +17.3 ps hold by the
router's timer.

5 Sign-off of release 1.4
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit fb97cce with an empty home directory (run 84, 45 minutes on this
machine, which is faster than the one of runs 75 to 81). It rebuilt release
1.2 from its release commit, checked the frozen pin table against it, built
release 1.4 from synthesis, signed off ``gavial_dcls_lp``, wrote the
hand-off views from the sign-off parasitics and ran the own checks, the view
check, the design-point estimate and the toggle count from sign-off's
activity. ``runs/reports/run84_summary.txt`` holds every check line and
verdict, and ``run84_worst_paths.txt`` the worst setup and hold paths.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 773 s
   PASS  gatesim      24 of 24 items passed, 913 s
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  clocks       26 of 26 items passed, 1532 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  toggle-rate: virus run on the netlist           exit code 0, BENCH PASS
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11864 flops over 2400 cycles (at least 30%)
   PASS  clock-skew: skew SS                            75.4 ps (at most 80.0)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0, activity toggle 0

Every check of the sign-off command passed in func, shift, mbist and
capture at SS, TT and FF, and every goal was met: power 32.782 mW against
at most 32.9 mW, setup +60.1 ps against 25 ps and hold +16.2 ps against
10 ps. The shift mode, which now times ``scan_en``, has +4.58 ns of setup
at SS and the func mode's hold. The largest clock slew at a register pin is
46.0 ps at TT (limit 60 ps), and sign-off's skew 73.7 ps at SS. The clone
lay outside the work area that holds the locked limits, so its lock check
had nothing to compare; ``signoff run --only lock`` on the same sources in
the work area passed 3 of 3.

Of the own checks only the toggle rate failed: 11.4% of 11,864 flops in the
four-state and the two-state runs, as at release 1.3. The four-state virus
run on the netlist passed the bench with no unknown flop in the window,
where that of release 1.3 stopped at 148.125 ns; the bench's power-on now
holds both resets for 30 ns. The own skew script read 75.4 ps at SS and
44.9 ps at FF (limit 80 ps), against 80.5 ps on the 1.3 layout. The view
check passed with none of the 8,862 arcs and checks optimistic, and the
design-point estimate read 1.83% VDD and 1.80% VSS at 1.25 times.

The table gives the figures of release 1.4 beside those of release 1.3.
The power groups are sign-off's, over the virus window, in mW.

======================================  ======================  ======================
Figure                                  Release 1.3, run 73     Release 1.4, run 84
======================================  ======================  ======================
Clock network                           3.75                    3.88
Registers                               7.46                    7.42
Combinational logic                     7.82                    7.79
SRAMs                                   13.68                   13.69
Total power                             32.70                   32.78
Setup, hold (sign-off)                  +72.6 ps, +11.5 ps      +60.1 ps, +16.2 ps
Clock tree buffers (power breakdown)    1,348                   1,408
Hold cells (power breakdown)            1,492                   1,672
Repair buffers (power breakdown)        4,472                   3,867
Skew, own script SS, and sign-off       80.5 ps, 73.8 ps        75.4 ps, 73.7 ps
Static drop, virus power                1.20% VDD, 1.00% VSS    1.15% VDD, 1.05% VSS
Design point, 1.25 times (estimate)     2.15% VDD, 1.77% VSS    1.83% VDD, 1.80% VSS
Flops                                   11,861                  11,864
Cells, synthesized and after layout     48,780 and 55,561       48,809 and 55,923
======================================  ======================  ======================

6 Release bars
==============

``signoff run signoff/gavial_dcls_lp.toml --release`` ran on a clean clone
of commit 3699ba3 in the work area, with the build folder of run 84 linked,
so on the same layout (run 85, 25 minutes). Commit 3699ba3 changes no layout
input of fb97cce: it records run 84's figures, the pending list, the
pictures and the report excerpts. Under the release bars an open item
fails, and every check passed, with the lock check at 3 of 3 and the record
check within 2% of run 84's figures at 18 of 18.
``runs/reports/run85_summary.txt`` holds its check lines.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 237 s
   PASS  clocks       26 of 26 items passed, 1479 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is commit 3699ba3.

7 CI
====

``.ci/run`` ran on a clean clone of fb97cce, the sources that run 84 signed
off, with an empty home directory (run 86): 15 of 15 passed in 9 minutes,
while run 84 ran beside it. It ran again on a clean clone of 25b77fa, the
commit that records this release, with an empty home directory (run 87):
15 of 15 passed in 10 minutes. The commits after it change only documents.
