==========================================
Run 05 and 06: clock tree and global route
==========================================

1 Clock tree
============

The tree was built for ``core_clk`` over every core sink, the SRAM clock pins
included, and for the ring domain behind the test clock mux. The flow's clock
report after the tree gives the figures below at the slow corner, with the
clock pin slew at the typical corner.

===============================  ========  =======
Figure                           Result    Limit
===============================  ========  =======
Skew over all core_clk sinks     56.1 ps   80 ps
Port registers from the mean     23.7 ps   62.5 ps
Largest clock pin slew (TT)      51.8 ps   60 ps
===============================  ========  =======

2 Repair and global route
=========================

After the tree the SDC of each mode was read again, so that the port budgets
follow the tree, and setup and hold were repaired with the slow and fast
corners loaded. Hold was short by up to 36 ps at SS and 27 ps at FF before
repair. Repair added about 9,000 buffers, and the standard cell
count rose from 54,872 to 64,099.

=============================  =========  =========  =========
Step                           Setup SS   Hold SS    Hold FF
=============================  =========  =========  =========
After the tree                 +32.2 ps   -36.3 ps   -27.3 ps
After repair                   +71.0 ps   +48.4 ps   +24.4 ps
Global route                   +39.1 ps   +34.5 ps   +9.2 ps
Repair on global routes        +30.1 ps   +45.2 ps   +19.6 ps
=============================  =========  =========  =========

The figures are func mode from the router's timer with estimated parasitics.
The first global route left one track of overflow, beside the stack address
adders on the horizontal M4 and M6, and the tightest area stood at 104% of
what detailed routing can fill over 0.2% of the die. Those two layers keep
more of their tracks in the next route, and the adder cells get placement
padding. The route after repair had no overflow. No SLVT cell is used.

3 Not yet run
=============

Detailed routing, GDS and every sign-off check that needs them (slack with
extracted parasitics, electrical, routing, DRC, LVS, power and IR drop) were
not reached in this run.
