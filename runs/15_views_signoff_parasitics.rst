===============================================
Run 36: hand-off views from sign-off parasitics
===============================================

1 Cause and fix
===============

Every figure of this record comes from the routed layout of release 1.0 and
the sign-off parasitics of run 34 on it (``runs/14_design_point.rst``).

The Liberty models of release 1.0 were written from the router's own
extraction. ``views.tcl`` wrote one SPEF under the three corner names, and
each model read its corner's copy, so the receiving block saw delays from
parasitics that sign-off never judged. Against the routed netlist timed with
sign-off's parasitics (section 3), the early clock-to-output arcs of the 1.0
models were up to 25.5 ps optimistic at SS (``iss_instr[39]``, rising), which
section 3.2 of the record of run 32 had seen as 22.8 ps on ``iss_instr[46]``.

``make views`` now takes ``VIEW_SPEF_DIR``, the ``parasitics`` folder of a
sign-off run on the same ``final.def``. ``views.tcl`` copies its
``SS.spef``, ``FF.spef`` and ``TT.spef`` to the hand-off SPEF files, and
``timing_view.tcl`` writes each model in a session of its own with one
corner loaded and that corner's copy read. A session stops when the SPEF
leaves any net partly annotated, which is what a file of another layout does
(19,979 drivers in a trial session that read the parasitics of an older
layout onto the released one). ``view-files``
builds the views of a routed layout without its stages, and ``views`` calls
it after ``final``.

The models written from sign-off's parasitics still read optimistic by a few
picoseconds. ``timing_view.tcl`` therefore adds margins in the step that
scales the tables by the derates. Each margin is the worst residual over the
three corners and both models, rounded up, with at least 1.4 ps left over.

The table below gives the residuals and the margins, with late delays and
checks lengthened and early delays shortened (ps).

======================  ========  ======  ====
Arc                     Residual  Margin  Left
======================  ========  ======  ====
Clock to output, late   0.6       2.0     1.4
Clock to output, early  0.1       2.0     1.9
Input to output, late   0.5       2.0     1.5
Input to output, early  1.1       3.0     1.9
Setup                   2.5       5.0     2.5
Hold                    9.7       12.0    2.3
======================  ========  ======  ====

The hold residual lies on the ``dec_instr`` inputs in func mode at every
corner (9.7 ps at SS, 7.3 ps at FF, 9.5 ps at TT), where the model's table
gives a smaller requirement at the boundary's clock slew than the flat
timing. Its cause was not traced.

2 Reference
===========

``flow/port_reference.tcl`` runs in the router's timer, once for each mode
of the models (func, shift) and each corner, with ``final.odb``, the sign-off
SPEF of that corner and the committed constraints of the mode as sign-off
reads them (boundary drivers, loads, derates, case analysis and exceptions).
It writes ``port_MODE_CORNER.tsv`` with a row for every bit of every port
and a figure for every arc and check that the timer finds, each with the
slews at the clock and input pins and the load outside. The last line counts
the rows. The six sessions take about 5 minutes at 4 threads.

The figures are defined as the model defines its arcs. Each counts from the
block's own pins, so the boundary's driving cell stays outside.

==========================  ================================================================
Figure                      Definition
==========================  ================================================================
Clock to output             Arrival at the output less arrival at the clock port, for each
                            output edge, on the longest path (late) and the shortest (early)
Setup, hold                 Data delay from the input pin to the register less the clock
                            latency from the clock pin, plus the library check, less the
                            reconvergence credit, for each input edge, worst endpoint
Input to output             Arrival at the output less arrival at the input, for each
                            output edge, late and early
==========================  ================================================================

Three cases need more than a plain path report:

- A bound that ignores clock latency (the resets in func, the functional
  inputs in shift) has no capture path in the report. The model holds a
  clocked check in its place, so the latency is read at the register's
  clock pin and the bound itself is not compared.
- Sign-off holds no hold check from the resets, yet the model gives their
  paths to the outputs an early arc. The hold exceptions of the inputs are
  taken off for that part of the session.
- ``scan_out`` in func has only a late bound. Its early arc is searched
  without constraints.

3 Check
=======

``check-views`` gains the rule below. ``make check-views`` first runs
``view-reference``, which writes the six tables under
``$(HANDOFF_DIR)/work/reference`` from ``VIEW_SPEF_DIR``.

=====================================  ================================================================
Rule                                   Fails on
=====================================  ================================================================
reference MODE CORNER                  A table that is missing, empty, not written by the script, cut
                                       short, unparsed, with a bit of the netlist missing or turned, or
                                       with a path the script could not resolve
Liberty MODE CORNER against sign-off   A model figure optimistic by more than 0.01 ps, a model arc
                                       without a reference figure, a reference figure without a model
                                       arc, or a table the check cannot read
=====================================  ================================================================

The model's tables are read at the reference's slews and load by linear
interpolation, extrapolated from the end segments. The load axis of an
output counts the block's own net, which the model gives as the capacitance
of the output pin, so that capacitance is added to the load outside. The
0.01 ps covers the two decimals of the written tables. Optimism is the model
less the reference on early arcs, and the reference less the model on late
arcs and on checks. The pulse width, period and clock tree groups are not
compared.

4 Results
=========

The table below gives the worst optimism of each corner and arc kind over
the func and shift models (ps). A negative figure means that every arc of
the kind is pessimistic, by at least that much.

======  ======================  ==========================  ===================
Corner  Arc                     Release 1.0                 Sign-off parasitics
======  ======================  ==========================  ===================
SS      Clock to output, late   +1.3 ``ring_out_data[13]``  -1.4
SS      Clock to output, early  +25.5 ``iss_instr[39]``     -1.9
SS      Input to output, late   -4.4                        -2.1
SS      Input to output, early  +7.1 ``ring_in_ready``      -1.9
SS      Setup                   +6.2 ``dec_valid``          -3.8
SS      Hold                    +10.6 ``dec_instr[15]``     -2.3
FF      Clock to output, late   +1.6 ``scan_out[7]``        -1.6
FF      Clock to output, early  +14.3 ``iss_instr[39]``     -2.1
FF      Input to output, late   -1.2                        -1.5
FF      Input to output, early  +3.1 ``ring_in_ready``      -2.5
FF      Setup                   +4.8 ``scan_in[14]``        -2.5
FF      Hold                    +8.2 ``dec_instr[15]``      -4.7
TT      Clock to output, late   +1.4 ``scan_out[7]``        -1.6
TT      Clock to output, early  +18.3 ``iss_instr[39]``     -2.0
TT      Input to output, late   -3.1                        -2.2
TT      Input to output, early  +4.9 ``ring_in_ready``      -2.1
TT      Setup                   +4.0 ``scan_in[14]``        -3.7
TT      Hold                    +10.0 ``dec_instr[8]``      -2.5
======  ======================  ==========================  ===================

Of the 1,584 figures of each func model and 1,366 of each shift model, the
1.0 models had 513 to 783 optimistic ones a model, the new ones none. The
check on the new views ended as follows.

.. code-block:: text

   PASS  check-views: reference func SS                  417 of 417 bits, 1584 figures in build/handoff_views/work/reference/port_func_SS.tsv
   PASS  check-views: Liberty func SS against sign-off   1584 arcs and checks, 0 optimistic or unmatched, 8 pulse, period and clock tree groups not compared
   info  check-views: optimism func SS clock_to_output early worst -1.86 ps at scan_out[10] fall
   PASS  check-views: Liberty shift FF against sign-off  1366 arcs and checks, 0 optimistic or unmatched, 4 pulse, period and clock tree groups not compared
   info  check-views: optimism shift FF hold             worst -11.36 ps at scan_in[8] fall
   check-views: 0 failed

5 Runs
======

Every figure comes from the layout of release 1.0 (``build/flow_r10``) and
the parasitics of sign-off run ``r10``
(``signoff run ... --only timing,power,ir --out build/signoff/r10``) on it.
The commands below made them, each with ``FLOW_DIR=build/flow_r10
SYNTH_DIR=build/flow/synth HANDOFF_DIR=build/handoff_views
VIEW_SPEF_DIR=build/signoff/r10/parasitics THREADS=4``.

================================  ================================================================
Command                           Output
================================  ================================================================
``make view-files``               ``build/handoff_views``, logs in ``build/handoff_views/work``
``make check-views``              Tables in ``build/handoff_views/work/reference``, check log
                                  ``build/handoff_views/checks/views.log``
``make check-views-selftest``     ``build/handoff_views/checks/views_selftest``
================================  ================================================================

Both checks ran with ``CHECK_WORK=build/handoff_views/checks``, and the
self-test with ``VIEWS_RELEASE=build/handoff``. The figures of the 1.0
models are the check's own, from the self-test case that puts the models of
``build/handoff`` (release 1.0, router's extraction) among the new views. The
residuals of section 1 come from a build of the same folder before the
margins were added, compared with the same tables by the check's own
functions.

The self-test passed in 3 minutes. Its five new cases fail as they must:
the models of release 1.0 on every ``against sign-off`` rule, the SS model
with the late rising arc of ``iss_instr[46]`` cut by 3% on its own rule
(model 625.87 ps, sign-off 643.26 ps), a reference without one table, a
reference table cut short, and one without the rows of ``dec_warp[2]``.

6 Not checked
=============

- The reference is taken in the router's timer, not in sign-off's. Both read
  the same SPEF, netlist and constraints, but no port was compared with
  sign-off's own reports in this record.
- The margins are sized on this layout. A new layout can leave a residual
  above them, which the check then fails.
- The hold residual of the ``dec_instr`` inputs was not traced to its cause.
- The bounds that ignore clock latency are compared as clocked checks. The
  models carry no such bound (LPN-0006 of ``write_timing_model``).
- ASAP7 has one set of extraction rules, so the three sign-off SPEF files are
  one file, and the corners differ only by their cell libraries.
- No model has a falling clock edge, and the check would fail on one.
