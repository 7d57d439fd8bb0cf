=====================================
Runs 48 to 61: power recovery trials
=====================================

1 Baseline
==========

Release 1.2 was rebuilt from its release commit with ``make release-1-2``
(run 48). Its ``final.def`` equals the one that the release's sign-off read
byte for byte, and ``make release-1-2-record`` held its cell area, power and
slacks to the recorded figures (run 49, record 9 of 9, setup +94.4 ps, hold
+12.4 ps, 35.80 mW over the whole virus run).

Sign-off's power check with the virus run's measurement window (589.375 to
3,589.375 ns) read 36.58 mW on that layout (run 48). ``make power-breakdown``
takes sign-off's instance table apart by group and kind of cell, and the
table below gives the baseline.

======================  ======  ========  =========  ==========
Kind                    Cells   Internal  Switching  Total (mW)
======================  ======  ========  =========  ==========
Clock tree buffers      2,405   2.651     3.057      5.718
Clock gates (RTL)       122     0.042     0.005      0.048
Registers               11,861  8.168     0.882      9.054
Synthesized logic       36,185  2.184     3.269      5.459
Repair buffers          5,518   0.361     1.229      1.592
Hold cells              4,187   0.347     0.159      0.507
Port buffers            381     0.099     0.364      0.463
Port hold buffers       372     0.051     0.015      0.067
SRAMs                   10      fixed     fixed      13.670
======================  ======  ========  =========  ==========

The registers' clock pins are the largest share that can be recovered: 0.69
uW a flop, almost all internal power of the clock pin, in flops that hold
their value in most cycles. The clock tree holds 2,405 buffers for 11,861
sinks, five sinks a buffer. The saving was planned from these two: clock
gates in front of registers that hold through a multiplexer (about 1.5 mW of
register power), a tree with fewer buffers (about 2 mW), and a hold margin
set from the measured loss (a share of the 0.51 mW of hold cells).

2 Clock gating in synthesis
===========================

Synthesis gated no register at first. Its constraints named every register's
data pin in the reset bound (``common.sdc``), and an exception on a data pin
keeps the register's multiplexer, so ``constraints/synth.sdc`` leaves that
bound out. Then only the shadow copy's registers took gates. The primary's
reset term holds ``test_mode`` and the raw reset pin, and with no delay on
those pins its enables counted as untimed. Timing the pins in ``synth.sdc``
gave both copies their gates (2,009 bits). A power run of that layout showed
22 of the input stage's 24 gates open in every cycle of the virus run, since
its registers load in every cycle, so the input stage takes no gates. The
compare unit never takes any. The netlist now has 360 gates over 1,870 bits,
and synthesis reports 66 bits in sets too small to gate.

The table gives the power over the window of each step, every layout with
pins placed anew.

====  ==========================================  ==========
Run   Layout                                      Power (mW)
====  ==========================================  ==========
48    Release 1.2, rebuilt                        36.58
50    New flow, no gates, hold margin 25 ps       34.58
51    Shadow copy gated                           33.81
52    Both copies gated, 2,009 bits               33.18
53    Input stage ungated, 1,870 bits, sign-off   33.22
====  ==========================================  ==========

Run 53 was a whole sign-off of that layout. Every check passed but
``frozen``, which failed on the pins and their order, since the floorplan
still placed them anew. Setup read +68.1 ps and hold +14.4 ps.

3 Hold margin
=============

``make hold-loss`` reads every hold endpoint within 60 ps at the repair stage
(placement estimates) and on the routed layout with sign-off's parasitics.
On the layout of run 51, the worst loss among the 25,236 endpoints that the
25 ps margin bound was 9.7 ps, at the scan input of
``u_primary.u_issue.entry1[114]``. The repair margin is the sign-off goal of
10 ps plus that loss, 20 ps.

4 Clock tree with the gates
===========================

The tree builder hung the gates high on trunk nets and balanced the gated
branches coarsely. The flow therefore clocks the gated flops from the root
while the tree is built, so that they join the leaves like any flop, then
puts each gate back on the leaf that took most of its flops, moves it to
the middle of its flops and sizes it by their spread. The tree builder made
1,316 buffers in place of 2,405.

With the released pins (``flow/frozen_pins.tcl``), the tree came out with
leaf buffers only beside the band, and about 40 gates then hung at the far
end of leaves 45 um tall. The table gives the tree stage's own report (SS
skew, TT clock pin slew) for each remedy.

====  ==================================================  =========  =========
Run   Tree                                                Skew (ps)  Slew (ps)
====  ==================================================  =========  =========
54    Gates on the leaf of most of their flops            79.6       68.0
55    Run 54, gates held within 25 um in the rehang       110.6      103.3
56    Run 55, a buffer in front of 127 far gates          119.0      73.4
57    Run 56, copy regions open to the tree builder       125.6      132.6
58    Run 54, nearest leaf for gates 25 um from a leaf    74.9       74.4
====  ==================================================  =========  =========

Run 58 is the layout of the re-spin. Its routed estimate reads 76.9 ps of
skew at SS and 43.8 ps at FF, and the slew is the flow's aim of 60 ps
missed at those gates. The tree builder's placement of leaf buffers was not
changed.

5 Result
========

Sign-off's slack, electrical, power and clocks checks on run 58 passed,
with setup at +58.5 ps and hold at +14.0 ps. The table gives its power by
kind of cell over the measurement window, in mW, beside the baseline. Run 59
is the same flow without inferred gates and with the released pins. Its tree
took 2,366 buffers, so the gates and the tree built around them account for
3.06 mW of the 3.56 mW recovered, and the new flow for the rest. Run 58 is
0.12 mW over the goal of 32.9 mW, and the gap is listed in
``signoff/pending``.

======================  =========  ===========  ===========
Kind                    Run 48     Run 58       Run 59
======================  =========  ===========  ===========
Clock tree buffers      5.718      3.667        5.418
Clock gates             0.048      0.203        0.048
Registers               9.054      7.465        9.084
Synthesized logic       5.459      5.523        5.447
Repair buffers          1.592      1.449        1.518
Hold cells              0.507      0.447        0.358
Port buffers            0.463      0.483        0.475
Port hold buffers       0.067      0.116        0.064
SRAMs                   13.670     13.671       13.666
Total                   36.58      33.02        36.08
======================  =========  ===========  ===========

6 Trials that did not serve
===========================

- ``repair_timing -recover_power`` after setup repair resized nothing, and
  the hold repair that followed it in the same session left -55 ps.
- A setup margin of -30 ps in the placement repair traded 0.14 mW of repair
  buffers for 0.16 mW more in sized-up logic (33.17 mW against 33.18).
- Synthesis with a weight on power gated fewer bits (1,031), since its
  random activity made the small sets look unprofitable.
- Clock trees of BUFx4 and BUFx8 only: 107 ps of skew and 135 ps of slew.
- Sink clusters bounded to 15, 20 or 30 um across (run 61) were meant to
  shorten the leaves. The tree builder then made 1,974, 1,673 and 1,308
  buffers with 73,786, 67,049 and 59,651 um of clock wire, against 1,316
  buffers and 59,157 um unbounded, so the bound only added buffers and wire.
- The remaining register power is in flops without an enable, which load in
  every cycle. Gating them needs new enables in the RTL, which the
  equivalence proof against the released function rules out for this
  re-spin.
