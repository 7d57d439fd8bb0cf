==========================================
Runs 08 and 09: hold repair and scan order
==========================================

1 Cause
=======

The first complete repair behind the tree (setup margin 20 ps, hold margin
25 ps at SS and FF in all four modes) and the repair on global routes left
10,540 hold cells in a design of 65,700 cells. Following each chain of hold
cells to its end gave the count below.

.. code-block:: text

   9337 SDFH/SI
    303 BUF/A
    281 SDFH/D
    157 INV/A
    144 AO21/A1

The chains were stitched by location after global placement, before the
tree existed. Two neighbours on a chain then often hang on different leaves,
and a shift path from QN to SI, with one short wire, cannot cover the skew
between two leaves at the fast corner.

2 Fix
=====

``clock_tree.tcl`` now orders each chain by clock leaf once the tree stands.
The flops of a chain are taken leaf by leaf, in the order in which the
stitched walk first meets each leaf, and each SI is connected directly to the
QN of its new neighbour. Every flop keeps its chain, so the chains stay in
their regions and balanced, and the last flop stays last, since it drives
``scan_out`` and must not be a synchronizer stage. The new order is written
to ``build/flow/scan_chains_cts.txt``. Four buffers and inverters that only
served the old scan paths were removed.

The table below compares the repair stage on the same tree before and after
the reordering (7,612 SI pins moved).

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Endpoints below the hold margin  7,056       2,929
Hold cells inserted              9,626       3,422
Standard cells after repair      64,756      58,412
Standard cell area (um2)         9,736       9,203
func setup WNS at SS (ps)        +6.2        +24.3
===============================  ==========  ==========

Freeing the HB delay cells, which the platform's ``*xp*`` pattern bars, cut
the hold cells to 2,806 but left setup 11 ps worse, so the bar stays.

3 Consequence
=============

``build/flow/scan_chains.txt`` still lists the chains of the placed design,
which the floorplan check reads. The routed netlist holds the new order, which
the route stage traces again into ``build/flow/scan_chains_final.txt``, so a
shift simulation of ``final.v`` must read that file. The chain headers
(region, length, parity) of ``scan_chains_cts.txt`` equal those of the placed
chains line for line.
