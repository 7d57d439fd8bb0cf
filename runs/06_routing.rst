========================================================
Runs 10 to 12: congestion, routing and the macro spacing
========================================================

1 Congestion at the first global route
======================================

With the stock adjustment of 0.25 on M2 to M7 the first global route of the
repaired design ended 48 tracks over capacity on 47 gcell edges, all on the
horizontal layers (M2 16, M4 14, M6 18), and the router rated the tightest
area at 106% of what detailed routing can fill.

.. code-block:: text

   [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (84.4, 71.8) (86.6, 74.1) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.

``scripts/congestion_map.py`` turns the route guides into a map (nets over
tracks per gcell). The overflow sat in the primary at x = 75 to 85 um just
above the band, and in its mirror. That area holds 73 full adders (FAx1, five
pins each) of the stack address logic at 64% utilization and 28 pins per
um2. The comparator end of the band (x = 150 to 180 um, R10 of the design
review) is at 18% utilization and 4 pins per um2, and was never congested.

2 Placement
===========

Global placement now looks at routes while it spreads the cells
(``-routability_driven``). Judged at a global route of the placed design, the
overflow fell from 36 to 11 tracks and the tightest area from 105% to 100%,
for 10 ps of placed setup slack (+93 to +83 ps).

3 Layer adjustments
===================

The horizontal layers carry the compare and issue buses along the band, and
they alone ran short, while the vertical layers stayed under 40% full. M2, M4
and M6 therefore keep 85% of their tracks and the vertical layers 75%. After
the hold repair on global routes a last overflow of one to four tracks sat
over the pin edges of the shadow's banks 1 and 2, where M6 is the only
horizontal layer (the SRAM obstructions take M1 to M4). M6 keeps 90% of its
tracks. Region adjustments over the banks can only take capacity away and
raised the overflow to 107 tracks.

Lowering the adjustments raises the router's rating of the tightest area
(119% with M6 at 0.10, against 105% at 0.15). Both settings were taken through
detailed routing on the same repaired design, and both routed without a
violation in 20 s, so the rating does not bind at this size.

==========================  ============  ============  ============
Setting                     Overflow      Tightest      Router DRC
==========================  ============  ============  ============
M2 to M7 at 0.25            48 tracks     106%          not run
Horizontal 0.15, M6 0.15    2 tracks      105%          0
Horizontal 0.15, M6 0.10    0             119%          0
==========================  ============  ============  ============

A padding of one site on each side of the full adders, for the detailed
placement behind the repair on global routes, took the last overflow out of
the adder area.

4 Macro spacing
===============

The first detailed route left six violations that no routing could remove:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_shadow.u_ibuf.g_bank\[1\].u_sram.u_macro inst:u_shadow.u_ibuf.g_bank\[2\].u_sram.u_macro
     bbox = (32.8220, 1.1120) - (32.8320, 29.1120) on Layer M1

Banks 1 and 2 stand back to back on whole sites (155 sites, 8.37 um, for a
macro 8.36 um wide), so their obstructions on M1 to M3 stood 10 nm apart in
both copies. ``floorplan.tcl`` now abuts them exactly, and the next detailed
route ended with no violation.

5 Scan trace
============

A new netlist stopped the placed stage with ``chain 9 breaks after 501
flops``: setup repair had put a ``CKINVDCx20`` on a QN net that feeds an SI
pin, and the chain trace followed only cells named ``INV``. The trace now
takes ``CKINV`` cells as inverters too.

6 GDS merge
===========

``def_to_gds.py`` was run twice on purpose with a broken platform, each time
from ``final.def``. With the LVT cell GDS replaced by the RVT one, it stopped
on 81 cells without layout. With empty LEF files, KLayout still wrote a GDS
with 14 via cells, those that the DEF defines itself, and the first version
of the via check, which only asked for some via cell, let it pass. The check
now asks for every via of the technology LEF that the wiring names, and
stopped on this case. Both cases first ended with exit code 0, since KLayout
ignores the code that a script gives ``sys.exit``; the script now leaves with
``os._exit(1)``, and both cases end with 1. On the real platform it wrote
``final.gds`` with 188 cells and 20 via cells.

