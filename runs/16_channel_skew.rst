=========================================================
Runs 39 and 40: M5 channel straps and the clock tree skew
=========================================================

1 Layout
========

The channel straps are one more M5 strap of each net between the 5.4 um
lattice straps over the pin channel of banks 2 and 3 (x 44.5 to 55.4 um).
They were first built on the grid of release 1.0 in runs 29 and 31, which
``POWER_GRID=channel`` still builds. The straps run the full core height at
x 47.28 and 52.68 um (VDD and VSS pairs), so they cross both copies and the
band. They cleared the drop of the read and ECC logic along the pin edge of
bank 3, but the layout built with them missed the 80 ps skew limit at SS on
sign-off's parasitics.

The strap layout was rebuilt with
``make final THREADS=4 POWER_GRID=channel FLOW_DIR=build/flow_channel SYNTH_DIR=build/flow/synth``
and gives the figures of runs 29 and 31 again, with the same parasitics and
the same skew.

.. code-block:: text

   core_clk   SS   sinks  11617  latency   273.6 ..   332.3  mean   305.5  skew   58.7 ps     build/flow_r10/clock_tree.rpt
   core_clk   SS   sinks  11617  latency   274.8 ..   349.2  mean   313.8  skew   74.4 ps     build/flow_channel/clock_tree.rpt
   FAIL  clock-skew: skew SS    82.1 ps (at most 80.0), u_shadow.u_ibuf.g_head[19].data[35]$_SDFF_PP0_/CLK to u_primary.u_stack.g_warp[10].mask[17]$_SDFF_PP1_/CLK

2 Cause
=======

2.1 Routing
-----------

The tree stage times the clock on placement estimates, which do not see the
power grid, and the skew had already grown there. The routed clock nets
confirm that the straps did not force detours. The wires of every clock net
were read from both final DEFs by a scratch script. Total clock wire, the
share of M5 and the ratio of routed length to bounding box are the same, and
inside the channel columns about 90 um of clock wire moved from M5 to M7. The
global route reported no overflow in either layout, and its tightest spots
lie outside the channel. In its guides inside the channel columns, M5 carries
13% less clock and 10% less signal demand than in 1.0, and M7 a little more.
The figures are given in the table below.

=============================================  ================  ================
Routed clock nets                              1.0 (flow_r10)    Straps (channel)
=============================================  ================  ================
Clock nets                                     2,540             2,528
Clock wire, whole die                          83,435 um         83,544 um
M4 / M5 / M6 / M7, whole die (um)              8,191 / 16,896    8,146 / 17,119
                                               / 8,367 / 41,164  / 8,480 / 40,929
M5 / M7 inside x 44.5 to 55.4 um               934 / 3,529 um    844 / 3,601 um
Two-pin nets over 5 um, routed / box length    0.945             0.944
Net feeding the bank 3 SRAM clock buffers      89.2 / 68.1 um    87.6 / 69.8 um
=============================================  ================  ================

2.2 Placement
-------------

Global placement is routability-driven, so it reads the reduced M5 capacity
over the channel and spreads cells a little differently. Of the 57,434 cells
at ``4_global``, 93% moved, 7.8% by more than 1 um and 0.4% by more than
5 um (median 0.16 um). The largest moves lie in the east part of the band,
not in the channel.

Both ways round were tried at the tree stage, as listed in the table. A
scratch script redrew the grid on the placed database of one layout with the
grid of the other, and the flow's ``clock_tree.tcl`` then ran on it. The tree
builder made the same tree as on the placement alone (``cts.rpt`` identical
byte for byte), so the straps do not enter the tree at all.

=========================  ==============  ===============  ==================
Placement                  Grid            Builder's skew   Tree stage (SS)
=========================  ==============  ===============  ==================
1.0                        Repaired        58.7 ps          58.7 ps (e0)
1.0                        Channel         58.7 ps          58.8 ps (e2)
Straps                     Repaired        66.4 ps          74.7 ps (e1)
Straps                     Channel         66.4 ps          74.4 ps
=========================  ==============  ===============  ==================

The runs are in ``build/flow_channel_e0``, ``_e1`` and ``_e2``. The first
row redraws the repaired grid and checks that the redrawing alone changes
nothing.

2.3 Spread over placements
--------------------------

The tree stage was repeated from ``3_scan`` with four more seeds of the
global placement on each grid (``build/flow_channel_sr2`` to ``sr5`` and
``sc2`` to ``sc5``). The skew at the tree stage spreads over 19 ps on the
repaired grid and over 32 ps on the channel grid. The release layout drew one
of the best trees of the repaired grid, and the straps merely drew another
one. In seeds 2 and 5 the builder gave up its slew aim on both grids
(``CTS-0914``, a tree built for 1.6 times the limits), which gave the worst
figures.

The table gives the worst skew of ``clock_tree.rpt`` for each seed, seed 1
being the flow's default.

========  ===========  ===========
Seed      Repaired     Channel
========  ===========  ===========
1         58.7 ps      74.4 ps
2         70.3 ps      85.9 ps
3         72.6 ps      53.5 ps
4         73.8 ps      66.6 ps
5         78.1 ps      83.0 ps
========  ===========  ===========

2.4 What changed in the tree
----------------------------

Both trees have the same depth (6 to 9 levels), nearly the same buffers
(2,332 and 2,323) and the same wire length (89,569 and 89,549 um). The root
of the strap layout's tree has two loads instead of five, which puts one more
buffer ahead of many clock gates: 49 of the 121 gates hang at depth 4,
against 13 in 1.0. Those gates are clocked about 30 ps later, and the builder
shortened their branches by about 15 ps only.

The table gives the clock gates by their depth below the port, with the
arrival at their clock pins at SS.

=======================  ========================  ========================
Clock gates              1.0                       Straps
=======================  ========================  ========================
Depth 2                  5 at 124 ps               none
Depth 3                  101 at 145 .. 157 ps      67 at 144 .. 152 ps
Depth 4                  13 at 176 .. 196 ps       49 at 169 .. 184 ps
Depth 5                  2 at 215 .. 222 ps        5 at 211 .. 222 ps
Registers behind gates   273.6 .. 332.3 ps         274.8 .. 346.7 ps
=======================  ========================  ========================

The flow's own steps after the builder then added to the skew. A scratch
copy of ``clock_tree.tcl`` reported the sinks' latency at SS after each
step.

============================  ====================  ====================
Step (SS, estimates)          1.0                   Straps
============================  ====================  ====================
Tree builder                  277.9 .. 336.6 ps     276.5 .. 341.4 ps
Twins by region               278.6 .. 333.2 ps     277.9 .. 342.7 ps
SRAM clock pins hung          278.6 .. 333.2 ps     277.9 .. 347.9 ps
Legal placement               273.6 .. 332.3 ps     274.8 .. 349.2 ps
============================  ====================  ====================

The latest sinks of the strap layout are the clock pins of bank 3 of the
primary. Its SRAM clock buffers sit at the macro edge at (54.11, 111.0) um
and hang on the input net of the nearest leaf, whose driver stands in the
band 52 um away. The buffer input sees 300.0 ps there, against 267.3 ps on
the net that 1.0 chose. The latest register is behind the clock gate of
``u_primary.u_stack.g_warp[10]`` at depth 4 (gate 179.1 ps, against 153.8 ps
in 1.0).

.. code-block:: text

   u_primary.u_ibuf.g_bank[3].u_sram.u_macro/wclk     349.2  net sram_clock_66500      hpwl  1.7 fan  1
     <- sram_clock_67207      BUFx12_ASAP7_75t_L  (54.11, 110.97)
   sram_clock_67207/A                                 300.0  net clknet_6_0__f_core_clk  hpwl 69.8 fan 20
     <- clkbuf_6_0__f_core_clk BUFx8_ASAP7_75t_L  (60.37, 59.13)
   u_primary.u_stack.g_warp[10].u_mask_gate.u_icg/CLK 179.1  net clknet_leaf_16_core_clk hpwl 14.3 fan  5

On sign-off's parasitics the strap layout ends at the same gated branches.
Its earliest sink is behind the gate of ``u_shadow.u_ibuf.g_head[19]``, a
depth 3 gate whose branch is one of the shortest, and its latest behind the
gate of ``u_primary.u_stack.g_warp[10]``. The earliest sink of 1.0 on its own
parasitics is ``u_primary.u_stack.g_warp[11].top[36]`` at 274.6 ps.

The cause is therefore not physical. The straps shift the routability-driven
placement slightly, and the tree builder, which balances each placement
anew, drew a worse tree from it. It hung a third more of the clock gates one
level deeper without making up for it, and the SRAM pins of bank 3 came on a
late branch. A different placement of either grid can do the same.

3 Change
========

The clock tree stage now hangs the ends of the free tree by arrival when
``clock_rehang_window`` is above zero. The repaired grid, which now carries
the channel straps on a uniform 6 um M8 and M9 mesh, sets it to 27 ps. The
grids of release 1.0 (``POWER_GRID=release_1_0``) and of runs 29 and 31
(``POWER_GRID=channel``) keep the tree as built. The ends are the clock
gates, the SRAM clock buffers and the leaves that drive no tree cell. After
legal placement, every end whose registers or SRAM pins lie more than the
window away from the register mean at SS is hung on the tree net within
15 um (40 um for an SRAM clock buffer) whose arrival brings its sinks closest
to the mean. A move must gain 2 ps, and each net takes at most two new loads a
round. The new driver must serve the same region, so the copies keep their
own leaves, and a leaf never hangs on another leaf, so no loop can form. Up
to six rounds are made, each on new estimates, and the stage stops with an
error if a sink loses its clock. The number of moves is written to
``clock_tree.rpt``.

The layout with the change (``build/flow_channel2``) was built with the
settings that ``POWER_GRID=repaired`` now holds. The M8 and M9 mesh does not
reach the placement, which is that of ``build/flow_channel`` cell for cell,
so the tree stage starts from the same tree. 12 ends moved: the five
earliest gates of ``u_shadow.u_ibuf.g_head`` (0, 2, 8, 18 and 19) onto a
later net, the gates of ``u_primary.u_stack.g_warp[10]`` and ``[17]`` onto
earlier ones, the gate of ``u_primary.u_ibuf.g_head[19]`` and five leaves.
The SRAM clock buffers of bank 3 found no earlier net within 40 um and
stayed, so their pins remain the latest sinks (346.5 ps at SS).

.. code-block:: text

   tree ends moved by arrival         12
   core_clk   SS   sinks  11617  latency   289.3 ..   346.5  mean   315.0  skew   57.1 ps     build/flow_channel2/clock_tree.rpt

The same stage was run on the placements of seeds 2 to 5 of the channel
grid (``build/flow_channel_fs2`` to ``fs5``). It mends every tree that the
builder made for its limits, but not the two that it built for 1.6 times
them (``CTS-0914``).

========  ==============  ==============  ==========
Seed      Before          After           Ends moved
========  ==============  ==============  ==========
1         74.4 ps         57.1 ps         12
2         85.9 ps         83.5 ps         43
3         53.5 ps         53.5 ps         0
4         66.6 ps         52.6 ps         18
5         83.0 ps         76.6 ps         23
========  ==============  ==============  ==========

Two other changes were tried on the strap layout's tree stage and were not
kept. The router's own tree repair by skew alone, in six rounds, took the
skew from 74.4 to 71.9 ps. A smaller sink cluster (``-sink_clustering_size 32``)
gave 71.7 ps on seed 1 and 54.6 to 73.5 ps over seeds 2 to 5. The
builder's ``-max_skew`` had no effect: 20 ps built the same tree as 40 ps.

4 Results
=========

Run 39 is the strap layout and the analysis above, and run 40 the layout
with the change. Built again at 8 threads (``build/flow_v11``), the changed
layout gave a ``final.def`` equal byte for byte to that of run 40, so run 40
judged the layout that release 1.1 carries.

The table compares release 1.0, the strap layout and the layout with the
change. Skew and port registers come from ``make clock-skew`` on sign-off's
parasitics, slacks from sign-off's ``timing`` check, and the drop from
sign-off's ``ir`` check at the virus power.

========================  =================  =================  =================
Figure                    1.0                Straps             Straps, change
========================  =================  =================  =================
Skew SS (limit 80 ps)     60.3 ps            82.1 ps (fail)     60.1 ps
Skew FF                   37.8 ps            52.7 ps            40.7 ps
Port registers SS / FF    20.8 / 10.0 ps     31.1 / 19.2 ps     29.0 / 16.6 ps
Worst setup (func SS)     +67.0 ps           +56.2 ps           +94.7 ps
Worst hold (all, FF)      +20.4 ps           +20.3 ps           +18.7 ps
Drop VDD / VSS, worst     1.69% / 1.83%      1.40% / 1.51%      1.17% / 1.08%
Drop at bank 3 pin edge   1.69% / 1.83%      not read           0.90% / 0.88%
========================  =================  =================  =================

The figures come from these folders.

==================  ===============================  ===============================  ===============================
Figure              1.0                              Straps                           Straps, change
==================  ===============================  ===============================  ===============================
Layout              ``build/flow_r10``               ``build/flow_channel``           ``build/flow_channel2``
Skew, ports         ``build/checks_channel_r10b``    ``build/checks_channel_b``       ``build/checks_channel2b``
Parasitics, slack   ``build/signoff/r10``            ``build/signoff/channel``        ``build/signoff/channel2``
Drop                ``build/signoff/r10``            run 29                           ``build/signoff/channel_ir``
==================  ===============================  ===============================  ===============================

The 1.0 figures come from a sign-off run of the ``timing``, ``power`` and
``ir`` groups on the release layout. Each skew check was given the
parasitics of its layout's sign-off run by ``CLOCK_SPEF_DIR`` and names the
files it read in its log.

The changed layout ends on sign-off's parasitics at a port register in the
east of the primary (``u_primary.u_stack.entry1_taken[16]``, 286.9 ps) and
at the read clock of bank 3 (347.1 ps). Its worst hold path runs into the
address of the primary's stack SRAM.

The drop of the changed layout was taken on the current repaired grid, whose
M8 and M9 straps stand every 6 um over the whole die, so it does not show
the effect of the channel straps alone. Its worst spots are the SRAM clock
buffers at the west end of the SRAM rows (``sram_clock_17202`` at
(11.34, 111.51) um on VDD, ``sram_clock_97210`` at (11.34, 3.78) um on VSS).
The drop at the pin edge of bank 3 (x 44.5 to 58 um, y 95 to 112 um) was
read from sign-off's voltage files by a scratch script.

5 Not checked
=============

- Trees that the builder makes for 1.6 times its limits (``CTS-0914``) are
  not mended: seeds 2 and 5 stay at 83.5 and 76.6 ps at the tree stage.
- The SRAM clock buffers of bank 3 stay on a late net. With a reach of
  70 um they swung between nets from round to round, because the long input
  wire delays them by more than the earlier net gains.
- The seeds of the repaired grid of release 1.0 were not run with the
  change, and the whole sign-off was not run on the changed layout.
- The drop of the strap layout is that of run 29. It was not taken again,
  because ``signoff/bumps.toml`` now follows the M9 straps of the current
  grid.
