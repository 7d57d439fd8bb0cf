=================================================
Run 45: view residuals and the models' reference
=================================================

1 Views of the ECO layout
=========================

Every figure of this record comes from the ECO layout of the release 1.2
trial (``build/eco``) and the parasitics of the sign-off trial run
``build/signoff/eco_trial1`` on it. The views were built into
``build/handoff_carry`` and checked with ``CHECK_WORK=build/checks_carry``.
``check-views`` passed every rule on the 17 views, and none of the 8,850 arcs
and checks of the six models was optimistic against the port tables.

.. code-block:: text

   PASS  check-views: Liberty func FF against sign-off   1584 arcs and checks, 0 optimistic or unmatched, 8 pulse, period and clock tree groups not compared
   info  check-views: optimism func FF hold              worst -8.35 ps at dec_instr[32] rise
   info  check-views: optimism func SS hold              worst -8.66 ps at dec_instr[13] rise
   info  check-views: optimism shift FF setup            worst -2.35 ps at scan_in[15] rise
   check-views: 0 failed

The margins are additive offsets on the tables, so each residual before
margin is the check's worst optimism plus the margin of its kind. The table
below gives the largest residual of each kind over the three corners and
both modes, beside those of the release 1.0 layout that sized the margins
(ps).

======================  ===========  ========================================  ======  ====
Arc                     1.0 layout   ECO layout                                Margin  Left
======================  ===========  ========================================  ======  ====
Clock to output, late   0.6          0.57 ``iss_instr[33]`` rise, func SS      2.0     1.43
Clock to output, early  0.1          0.09 ``iss_redirect_pc[16]`` fall, SS     2.0     1.91
Input to output, late   0.5          0.26 ``ring_in_ready`` rise, shift FF     2.0     1.74
Input to output, early  1.1          1.14 ``dec_ready[15]`` fall, shift SS     3.0     1.86
Setup                   2.5          2.65 ``scan_in[15]`` rise, shift FF       5.0     2.35
Hold                    9.7          3.65 ``dec_instr[32]`` rise, func FF      12.0    8.35
======================  ===========  ========================================  ======  ====

Only five hold figures exceed 2 ps, all of them on a rising ``dec_instr``
input in func mode: bit 32 (3.65 ps) and bit 37 (2.39 ps) at FF, bit 13
(3.34 ps) and bit 9 (2.97 ps) at SS, and bit 13 (2.23 ps) at TT. The largest
hold residual of every other input is 1.93 ps (``ring_in_data[42]`` fall,
func SS).

2 Cause of the ``dec_instr`` hold residual
==========================================

2.1 Terms of the check
----------------------

The hold check of ``dec_instr[32]`` (rising, func FF) was taken apart in
three sessions of the router's timer, all with the ECO layout and the FF
sign-off SPEF. The first is the port table's own session, with the boundary's
driving cells. The second reads the constraints as ``timing_view.tcl`` does,
without driving cells and with the port table's slews set on ``core_clk``
(31.85 ps) and on the input (5.42 ps). The third is the model's table, read
at the same slews, without its 12 ps margin. The terms are given below (ps).

=================================  ==================  ==================  ===========
Term                               Port table          Model's session     Model table
=================================  ==================  ==================  ===========
Capturing register                 ``input_code[61]``  ``input_code[61]``  not given
Clock latency, clock pin to CLK    166.93              167.00              not given
Data delay, pin to D               80.76               80.78               not given
Port buffer ``input89``, A to Y    17.72               17.76               not given
Slew at the input pin              5.42                5.42                5.42
Library hold time                  7.93                7.93                not given
Reconvergence credit               0.00                0.00                not given
Hold requirement                   94.10               94.15               90.45
=================================  ==================  ==================  ===========

Latency, data delay, slews, library hold time and derates agree between the
two sessions to 0.07 ps. The worst hold path runs from the port buffer
through the full adder ``u_input._1193_``, in at A, out at CON, and on from
CON to SN, then through a second full adder and an AND gate into
``u_input.input_code[61]``. The timer carries arcs from CON to SN in the
full adder cell (1,171 instances in the design). Sign-off agrees with this
path, with a hold slack of 44.35 ps for the pair at FF against the router's
44.36 ps on sign-off's constraints.

2.2 Paths left out of the model
-------------------------------

The model's hold requirement is exactly that of the worst path that passes
through no CON pin. The router's timer listed up to 31 hold paths from each
affected input at the table's first grid point (both slews 0), and the table
matched the best path without a CON pin in all four cases, as the table below
shows (ps).

=================  ======  ============  ===========  ==================  ===========
Input, rising      Corner  Worst path    Through CON  Best without CON    Model table
=================  ======  ============  ===========  ==================  ===========
``dec_instr[32]``  FF      89.29         yes          85.85               85.85
``dec_instr[37]``  FF      90.19         yes          88.01               88.01
``dec_instr[13]``  SS      127.56        yes          124.22              124.22
``dec_instr[9]``   SS      121.32        yes          118.32              118.32
=================  ======  ============  ===========  ==================  ===========

For the other 272 input edges of ``dec_*``, ``iss_ready``, ``wb_*`` and
``br_*`` at FF, and the other 272 at SS, the table's first value lies between
0.01 ps below and 6.6 ps above the flat timing, so no other input loses its
worst path, and the derates are applied once. The model still sees the CON to SN arcs in its slews. The worst
path of ``dec_instr[48]`` passes a full adder from A to SN, whose slew the
CON to SN arc sets, and its model figure (90.24 ps at FF) matches the flat
timing with those arcs enabled, not the 88.53 ps with them disabled.

``write_timing_model`` therefore leaves out hold paths that run through a
full adder's CON output into its SN output. The shortfall is constant over
the table (3.43 to 3.44 ps at eight grid points of ``dec_instr[32]``), so the
table has the right slopes but the wrong worst path.

2.3 Residual at the port table's slews
--------------------------------------

The residual also holds the interpolation of the model's table and the
boundary's driving cell. The table below splits it (ps).

================================  =================  =================
Part                              ``dec_instr[32]``  ``dec_instr[13]``
                                  FF                 SS
================================  =================  =================
Path through CON left out         3.44               3.34
Linear interpolation in slew      0.26               0.52
Driving cell on the port net      -0.05              -0.53
Residual                          3.65               3.34
================================  =================  =================

The interpolation part arises because the clock latency grows less than
linearly with the clock slew between grid points (20 and 40 ps at FF, 40 and
80 ps at SS). The driving cell part is the port table's session against the
model's session at the same slews.

2.4 Proposed fix
----------------

The flow was not changed. ``timing_view.tcl`` could time, in its own session
and at the table's first grid point, the hold of each input edge with
``report_checks``, and raise that pin's hold table by any shortfall of the
table against it. The shortfall was constant over the grid, so one point per
pin and edge should be enough. The hold margin could then be sized again on
the residuals that remain, at most 1.93 ps plus interpolation on this layout. The setup tables
should be tested in the same way, because a longest path can pass a CON pin
too.

3 Reference against sign-off
============================

3.1 Port slacks
---------------

The port table's session was compared with sign-off's own figures, the worst
slack of each port in ``sta.tsv`` of func mode at SS and FF. For each port the
session timed the same start and end as sign-off. A second session read
sign-off's ``effective.sdc`` in place of the committed constraints, so that
only the timers differ. The table below gives the slacks of the port table's
session (table) and of sign-off, sign-off less the table (diff.), and
sign-off less the second session (same SDC), in ps. ``dec_warp[2]`` has no setup row because its
worst setup endpoint is led by another port.

========================  ============  ========  ===========  ========  ===========  ========  ===========  ========  ===========
Port                      Check         SS table  SS sign-off  SS diff.  SS same SDC  FF table  FF sign-off  FF diff.  FF same SDC
========================  ============  ========  ===========  ========  ===========  ========  ===========  ========  ===========
``dec_instr[32]``         Input setup   467.3     467.6        +0.3      +0.0         589.9     590.6        +0.7      +0.0
``dec_instr[32]``         Input hold    91.5      91.8         +0.4      +0.1         37.3      38.0         +0.7      +0.0
``dec_instr[13]``         Input setup   142.4     142.8        +0.4      +0.1         426.9     427.6        +0.7      +0.0
``dec_instr[13]``         Input hold    103.4     103.8        +0.3      +0.0         42.3      43.0         +0.7      +0.0
``dec_warp[2]``           Input hold    89.1      89.4         +0.4      +0.1         36.3      37.0         +0.7      +0.0
``dec_ready[5]``          Output setup  228.3     257.1        +28.8     +28.5        445.4     465.6        +20.2     +16.8
``dec_ready[5]``          Output hold   131.6     154.9        +23.3     +23.0        46.6      66.9         +20.3     +17.0
``iss_instr[33]``         Output setup  274.2     297.7        +23.6     +23.3        432.2     452.5        +20.3     +17.0
``iss_instr[33]``         Output hold   196.4     219.6        +23.2     +22.9        87.9      108.1        +20.3     +17.0
``iss_ready``             Input setup   128.0     129.1        +1.1      +0.8         355.5     356.3        +0.8      +0.2
``iss_ready``             Input hold    89.2      90.1         +0.9      +0.6         39.4      40.3         +0.9      +0.2
``wb_warp[0]``            Input setup   314.1     314.4        +0.3      -0.0         474.0     474.6        +0.6      +0.0
``wb_warp[0]``            Input hold    102.4     102.6        +0.3      -0.0         44.7      45.4         +0.7      +0.0
``br_valid``              Input setup   353.2     353.4        +0.2      -0.1         484.8     485.5        +0.7      +0.0
``br_valid``              Input hold    82.5      82.7         +0.2      -0.1         32.0      32.7         +0.7      +0.0
``br_fallthrough_pc[1]``  Input setup   342.1     342.3        +0.2      -0.1         481.3     482.0        +0.7      +0.0
``br_fallthrough_pc[1]``  Input hold    109.0     110.2        +1.2      +0.9         43.9      44.9         +1.1      +0.4
``ring_in_data[42]``      Input setup   4506.7    4511.5       +4.7      +4.7         5006.1    5008.1       +2.0      +2.0
``ring_in_data[42]``      Input hold    111.2     111.6        +0.3      +0.3         45.7      45.8         +0.0      +0.0
``ring_out_data[26]``     Output setup  5231.8    5240.3       +8.5      +8.5         5357.3    5362.1       +4.7      +4.7
``ring_out_data[26]``     Output hold   161.2     169.6        +8.4      +8.4         74.3      79.0         +4.7      +4.7
``fault_flag``            Output setup  289.4     327.5        +38.1     +37.9        423.1     440.6        +17.6     +19.7
``fault_flag``            Output hold   127.8     165.9        +38.1     +37.8        54.8      72.3         +17.5     +19.7
========================  ============  ========  ===========  ========  ===========  ========  ===========  ========  ===========

3.2 Causes of the differences
-----------------------------

The input differences of 0.2 to 0.7 ps come from the reference register of
the core port budgets. Both timers pick the register nearest the mean clock
arrival, but they choose different registers, as listed below.

======  ============================================  ============================================
Corner  Port table's session                          Sign-off
======  ============================================  ============================================
SS      ``u_input.stage1_code[37]``                   ``u_shadow.u_ibuf.g_head[3].data[52]``
FF      ``u_shadow.u_stack.g_warp[15].top[18]``       ``u_primary.u_ibuf.g_head[17].data[38]``
======  ============================================  ============================================

With sign-off's constraints, 21 of the 30 input rows agree to 0.13 ps. The
others are ``iss_ready`` (0.2 to 0.8 ps), the hold of
``br_fallthrough_pc[1]`` (0.4 and 0.9 ps) and ``ring_in_data[42]`` (setup
4.7 ps at SS and 2.0 ps at FF, hold 0.3 ps at SS). On the setup path of
``ring_in_data[42]`` every stage agrees to 0.1 ps except the AO33x2
``u_ring._1171_``, 69.9 ps in the router's timer and 65.2 ps in sign-off at
SS. These three causes were not traced, and the router's figure is the
smaller slack in each.

The output slacks differ by 4.7 to 38.1 ps, and equally on setup and hold.
On every output row the difference equals, to 0.25 ps, the early-to-late
spread of the reference register's clock arrival less the reconvergence
credit that the router's timer gives between the launching register and the
reference register. The spread is 47.0 ps at SS and 24.1 ps at FF for the
core reference, 34.4 ps and 17.7 ps for the ring reference. The slacks
therefore behave as if sign-off took the whole clock path to the reference
register as common with the launching one. Sign-off's output slacks are up
to 38 ps larger than the router's (``fault_flag`` at SS). Inputs get no such
credit in either timer.

3.3 Clock to output
-------------------

The models' clock-to-output arcs count from the clock pin and do not depend
on the reference register. Sign-off's full path reports hold the paths to
``scan_out``, which compare directly with the port table as shown below (ps).

==================  ======  ==========  ========  ==========
Late arc, rising    Corner  Port table  Sign-off  Difference
==================  ======  ==========  ========  ==========
``scan_out[2]``     SS      592.8       587.9     -4.9
``scan_out[0]``     SS      566.6       561.7     -4.9
``scan_out[2]``     FF      315.2       310.4     -4.8
``scan_out[0]``     FF      305.1       300.3     -4.8
==================  ======  ==========  ========  ==========

Both timers give the same arrival at the output (621.7 and 621.6 ps at SS).
The difference lies at the clock port. Sign-off's arrival at ``core_clk``
already holds the wire to the root buffer ``clkbuf_0_core_clk``, which the
router's timer reports after the port (4.8 ps at FF). The same split shows on
the data ports (``ring_in_data[42]`` at SS, driving cell 6.2 ps longer in
sign-off and the first stage 6.1 ps shorter). The port table keeps the port
wire inside the block's arcs, where a model needs it because the receiving
block's driver sees only the pin capacitance. A reference read at sign-off's
pin times would make early arcs about 5 ps shorter.

4 Runs
======

The commands below made the views and the check, each with
``FLOW_DIR=build/eco VIEW_SPEF_DIR=build/signoff/eco_trial1/parasitics
HANDOFF_DIR=build/handoff_carry THREADS=4``.

==================================  ==============================================================
Command                             Output
==================================  ==============================================================
``make view-files``                 ``build/handoff_carry``, 2 minutes
``make check-views``                Tables in ``build/handoff_carry/work/reference``, check log
                                    ``build/checks_carry/views.log``, 3.6 minutes
                                    (``CHECK_WORK=build/checks_carry``)
==================================  ==============================================================

The sessions of sections 2 and 3 ran in the router's timer with scratch
scripts and logs in ``build/checks_carry/analysis``. The residuals before
margin were computed with the check's own functions on the same models and
tables. Sign-off's figures are read from
``build/signoff/eco_trial1/timing/func/SS`` and ``FF`` (``sta.tsv``,
``setup.rpt``, ``effective.sdc``).

5 Not checked
=============

- The cause was traced on the ECO layout only. The 9.7 ps of the release 1.0
  layout was not traced again on that layout.
- The TT residual of ``dec_instr[13]`` (2.23 ps) was not taken apart.
- The setup tables were not compared with the flat timing at their grid
  points, so a longest path through a CON pin may also be missing there.
- The shift models and the combinational arcs were not taken apart.
- The slack comparison covers 12 ports of func mode at SS and FF. TT, the
  other modes and the pin-level figures of sign-off (setup and hold from the
  pin) were not compared, because sign-off writes slacks and a few full
  paths only.
- The differences on ``iss_ready``, ``br_fallthrough_pc[1]`` and the AO33x2
  of ``ring_in_data[42]`` were not traced.
- Sign-off's credit on output budgets was inferred from the slacks. No
  sign-off path report of those outputs was available to confirm it.
- The ``check-views`` self-test was not run.
