====================================
Run 07: planned clock tree, 20 warps
====================================

1 Stock tree against the planned tree
=====================================

The first tree was built from the placed design with the tree builder's own
cell choice, RVT buffers, the platform's clock wire values and ``-max_skew``
40 ps. Its report read as below.

.. code-block:: text

   [INFO CTS-0901]  Latency 331.7 - 414.5 ps, skew 82.9 ps, largest slew at a register 142.0 ps, wire 53365 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 152.0 ps apart, over all ways and edges, derates included.

The platform prices clock wires at 51 ohm/um, while the trunks are routed on
M4 to M7 (M5 has 19 ohm/um), so the builder padded the tree for wires that
never come. With clock wires estimated on M5, LVT buffers (x4, x8, x12), no
skew spent on purpose (``-useful_skew 0``) and a slew aim of 50 ps, the same
placement gave the figures below, measured by ``clock_report.tcl`` at the
midpoint of early and late arrival.

================================  ===============  ===============
Figure (SS)                       Stock            Planned
================================  ===============  ===============
Latency of the registers          331 .. 415 ps    285 .. 333 ps
Skew, registers and SRAM pins     83 ps            47 ps
Largest register clock slew       142 ps           68 ps
Tree cells                        1,101            1,052
================================  ===============  ===============

2 SRAM clock pins
=================

With the SRAM clock pins left on the net, the builder put the ten SRAMs on a
tree of their own. The pins are now taken off before the tree and hung on it
afterwards, each through a BUFx12 beside the macro, driven from the input net
of the nearest leaf of its copy. A first version chose the nearest leaf of any
kind and hung two SRAMs behind the clock gate of ``g_head[6]``, which would
have clocked the SRAM only while that warp's head was loaded. The skew report
showed it (``g_head[6]`` registers 16 ps late, SRAM pins 352 ps). The leaf is
now searched only among buffers that the port reaches without a gate.

3 Copies and the band
=====================

A cell is grouped by the cells it finally drives, so a leaf that clocked
registers of the band and a copy stood in the band, with copy registers
clocked from there. 48 such leaves were found. Each minority share of a leaf
now gets a twin on the same input net, started on the leaf's own spot.
Twins placed at the centre of their registers stretched the input nets and
added 14 ps of skew. Splitting the trunk cells as well, up to the port, left
the band's registers 60 ps early (skew 122 ps), and the tree builder removes
trunk buffers placed ahead of it, so trunk cells that serve several regions
stay shared in the band.

4 Clock gates
=============

The builder hangs each clock gate on a trunk net well ahead of its registers.
After global routing five gates of ``u_ibuf.g_head`` saw 63 to 65 ps of slew
at the typical corner, against 60 allowed. Three cures were tried:

* a twin of the driver placed among the far gates: slew 45 ps, but the
  stretched trunk put other branches 20 ps late and the skew at global route
  reached 83 ps,
* marking the gates as leaves of the tree (``-leaf_gates``): the gated
  registers were left without a tree, 720 ps of slew,
* twice the width and spacing on the nets of slow gates: slew 51 ps, skew
  62 ps at global route.

A later netlist put a gate on a trunk net of 31 loads (84 fF) that the wide
rule could not mend (79 ps at TT). A clock-path slew limit for the session
(``set_max_transition 45 -clock_path``) lets the builder see the gate pins as
well, and with a register aim of 40 ps the tree came to the figures below.
The wide rule stays for any gate still above 40 ps.

==============================  ============  ============  ============
Figure (6_cts, estimates)       SS            FF            TT
==============================  ============  ============  ============
Register and SRAM latency       300 .. 362    160 .. 198    212 .. 257
Skew (ps)                       61.5          37.9          45.0
Port registers off mean (ps)    26.7          15.4          19.1
Largest clock pin slew (ps)     -             -             53.1
==============================  ============  ============  ============

5 Open points
=============

The register slew aim of 40 ps and the gate limit of 45 ps were chosen from
three trials on one placement. On the routed design the largest clock pin
slew is 51.2 ps at TT (a clock gate, router's extraction) against 60 ps, and
the skew at SS is 62.9 ps on sign-off's parasitics against 80 ps. The skew
reached 75 ps at placement on one placement of an older netlist, so a large
change of the netlist can bring it near the limit.
