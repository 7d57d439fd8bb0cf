================
Gavial-DCLS runs
================

1 Table of runs
===============

Every run that decided something is listed below, newest last. Slacks are in
picoseconds at the slow corner (setup) and the fast corner (hold), func mode
unless stated. Area is the synthesized area of standard cells and macros. A
dash means that the stage was not reached or the figure was not judged. From
run 12 the slacks are those of sign-off where a sign-off run is named, else of
the router's timer, and the hold of runs 13 to 22 and from run 31 is the worst over all modes
and corners. The DRC column counts the router's violations up to run 17 and
sign-off's judged markers from run 18. The IR drop of runs 18 to 22, 26 to
31 and 34 to 41 is given in their record. From run 44 the layout is the ECO of
release 1.2 on the routed layout of release 1.1, whose floorplan and area it
keeps. From run 50 the layout is the power re-spin of release 1.3 in the
same outline, and runs 48 and 49 rebuilt release 1.2 from its commit. From
run 75 the layout is release 1.4 in the same outline, with the ring node's
crossing mends, and run 76 rebuilt the 1.3 sources.

====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================
No.   Run                         Stage        WNS       TNS     Hold    Overflow  DRC    Area um2   Record
====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================
01    Trial synthesis, 16 warps   synthesis    +4 est.   0       -       -         -      9,683      ``01_sizing.rst``
02    Trial synthesis, 20 warps   synthesis    +3 est.   0       -       -         -      10,749     ``01_sizing.rst``
03    Placement, 20 warps         placed       +93       0       +3.6    -         -      10,807     ``02_placement.rst``
04    Early sign-off, placed      placed       -         -       -       -         -      10,807     ``02_placement.rst``
05    Clock tree and repair       repaired     +71.0     0       +24.4   -         -      12,961     ``03_back_end.rst``
06    Global route and repair     global rte   +30.1     0       +19.6   0         -      12,961     ``03_back_end.rst``
07    Planned clock tree          6_cts        -         -       -       -         -      10,807     ``04_clock_tree.rst``
08    Repair, stitched order      7_repair     +6.2      0       +23.7   -         -      10,807     ``05_hold_and_scan_order.rst``
09    Repair, order by leaf       7_repair     +24.3     0       +21.8   -         -      10,807     ``05_hold_and_scan_order.rst``
10    Global route, flat 0.25     global rte   +42.1     0       +1.8    48        -      10,807     ``06_routing.rst``
11    First detailed route        final        -         -       -       0         6      10,807     ``06_routing.rst``
12    Banks 1 and 2 abutted       final        +63.7     0       +13.4   0         0      10,807     ``06_routing.rst``
13    Sign-off be1                final        +93.8     0       -10.9   0         0      10,807     ``07_signoff_timing.rst``
14    Sign-off be2, SDC reread    final        +96.9     0       -3.9    0         0      10,807     ``07_signoff_timing.rst``
15    Sign-off be3, port 25 ps    final        +95.1     0       -5.5    0         0      10,807     ``07_signoff_timing.rst``
16    Sign-off be4, port 45 ps    final        +67.3     0       +6.6    0         0      10,807     ``07_signoff_timing.rst``
17    ECO test on be4             9_eco        -         -       -       0         0      10,807     ``07_signoff_timing.rst``
18    Sign-off full1              final        +82.8     0       +19.6   0         0      10,805     ``08_first_full_pass.rst``
19    Mesh 1.6 um, pdn2           final        -         -       -       0         0      10,805     ``08_first_full_pass.rst``
20    Mesh 2.0 um, pdn3           final        -         -       -       0         0      10,805     ``08_first_full_pass.rst``
21    Specified SRAM power        final        -         -       -       -         -      10,805     ``08_first_full_pass.rst``
22    Sign-off full2, recorded    final        +75.6     0       +18.8   0         0      10,805     ``08_first_full_pass.rst``
23    Virus, register writes      final        -         -       -       -         -      10,805     ``09_virus_toggle.rst``
24    Toggle count check          final        -         -       -       -         -      10,805     ``09_virus_toggle.rst``
25    Virus by bank order         final        -         -       -       -         -      10,805     ``09_virus_toggle.rst``
26    Grid trials                 final        -         -       -       -         -      10,805     ``10_power_grid.rst``
27    Repaired grid               final        -         -       -       0         -      10,805     ``10_power_grid.rst``
28    Base grid                   final        -         -       -       0         -      10,805     ``10_power_grid.rst``
29    M5 channel straps           final        -         -       -       0         -      10,805     ``10_power_grid.rst``
30    Drop at 30% toggle          final        -         -       -       -         -      10,805     ``10_power_grid.rst``
31    Sign-off full3, M5 channel  final        +56.2     0       +20.3   0         0      10,805     ``11_closure.rst``
32    make signoff, release 1.0   final        +67.0     0       +20.4   0         0      10,805     ``11_closure.rst``
33    Release bars                final        +67.0     0       +20.4   0         0      10,805     ``11_closure.rst``
34    Design point, 1.0 layout    final        +67.0     0       +20.4   -         -      10,805     ``14_design_point.rst``
35    Grid trials at 30% toggle   final        -         -       -       -         -      10,805     ``14_design_point.rst``
36    Views from sign-off SPEF    final        -         -       -       -         -      10,805     ``15_views_signoff_parasitics.rst``
37    Uniform M8 and M9 mesh      final        +66.3     0       +18.0   -         -      10,805     ``14_design_point.rst``
38    make signoff, uniform mesh  final        +66.3     0       +18.0   0         0      10,805     ``17_release_1_1.rst``
39    M5 channel straps again     final        +56.2     0       +20.3   0         -      10,805     ``16_channel_skew.rst``
40    Channel straps, tree ends   final        +94.7     0       +18.7   0         -      10,805     ``16_channel_skew.rst``
41    make signoff, release 1.1   final        +94.7     0       +18.7   0         0      10,805     ``17_release_1_1.rst``
42    Release bars, 1.1           final        +94.7     0       +18.7   0         0      10,805     ``17_release_1_1.rst``
43    Grid trials rebuilt         final        -         -       -       -         -      10,805     ``14_design_point.rst``
44    Functional ECO, trial       eco final    +94.4     0       +12.4   0         0      10,805     ``18_functional_eco.rst``
45    View residuals, ECO trial   eco final    -         -       -       -         -      10,805     ``19_view_reference.rst``
46    make signoff, release 1.2   eco final    +94.4     0       +12.4   0         0      10,805     ``20_release_1_2.rst``
47    Release bars, 1.2           eco final    +94.4     0       +12.4   0         0      10,805     ``20_release_1_2.rst``
48    Release 1.2 rebuilt, power  eco final    +94.4     0       +12.4   0         0      10,805     ``21_power_recovery.rst``
49    Record check, rebuilt 1.2   eco final    +94.4     0       +12.4   0         0      10,805     ``21_power_recovery.rst``
50    Re-spin flow, no gates      final        -         -       -       -         -      -          ``21_power_recovery.rst``
51    Shadow copy gated           final        -         -       -       -         -      -          ``21_power_recovery.rst``
52    Both copies gated           final        -         -       -       -         -      -          ``21_power_recovery.rst``
53    Sign-off, pins placed anew  final        +68.1     0       +14.4   0         0      10,754     ``21_power_recovery.rst``
54    Released pins, gated tree   tree         -         -       -       -         -      10,754     ``21_power_recovery.rst``
55    Gates within reach          tree         -         -       -       -         -      10,754     ``21_power_recovery.rst``
56    Buffers at far gates        tree         -         -       -       -         -      10,754     ``21_power_recovery.rst``
57    Regions open to the tree    tree         -         -       -       -         -      10,754     ``21_power_recovery.rst``
58    Re-spin layout, partial     final        +58.5     0       +14.0   0         -      10,754     ``21_power_recovery.rst``
59    No gates, released pins     final        -         -       -       0         -      10,821     ``21_power_recovery.rst``
60    make signoff, release 1.3   final        +58.5     0       +14.0   0         0      10,754     ``22_release_1_3.rst``
61    Bounded sink clusters       tree         -         -       -       -         -      10,754     ``21_power_recovery.rst``
62    Release bars, 1.3           final        +58.5     0       +14.0   0         0      10,754     ``22_release_1_3.rst``
63    Two-state virus, run 60     final        -         -       -       -         -      10,754     ``23_power_closure.rst``
64    Power recovery in repair    7_repair     +39.1     0       +20.0   -         -      10,754     ``23_power_closure.rst``
65    Slack spent in placement    7_repair     +53.3     0       +19.8   -         -      10,754     ``23_power_closure.rst``
66    Power priced at 1           tree         -         -       -       -         -      10,754     ``23_power_closure.rst``
67    Power 2, period 4           final        +71.9     0       +16.4   0         -      10,754     ``23_power_closure.rst``
68    Power 4, period 8           final        +34.0     0       +14.6   0         -      10,754     ``23_power_closure.rst``
69    Run 67, virus ports priced  final        +62.2     0       +16.0   0         -      10,754     ``23_power_closure.rst``
70    Virus ports priced alone    final        +46.1     0       +17.9   0         -      10,754     ``23_power_closure.rst``
71    Tree repair, power checked  final        +65.5     0       +13.5   0         -      10,754     ``23_power_closure.rst``
72    Delay cells for hold        final        +68.1     0       +14.8   0         -      10,754     ``23_power_closure.rst``
73    make signoff, release 1.3   final        +72.6     0       +11.5   0         0      10,754     ``24_release_1_3.rst``
74    Release bars, 1.3           final        +72.6     0       +11.5   0         0      10,754     ``24_release_1_3.rst``
75    Status mend, aims 40/45 ps  final        +61.2     0       +13.2   0         -      -          ``25_release_1_4.rst``
76    1.3 sources rebuilt         final        +68.1     0       +14.8   0         -      10,754     ``25_release_1_4.rst``
77    Status mend, aims 64/72 ps  final        +62.8     0       +15.9   0         -      -          ``25_release_1_4.rst``
78    Sign-off, run 77 layout     final        +69.1     0       +15.3   0         0      -          ``25_release_1_4.rst``
79    Crossings, new entries      final        -         -       -       -         -      -          ``25_release_1_4.rst``
80    Status mend, aims 60/72 ps  final        +82.5     0       +14.4   0         -      -          ``25_release_1_4.rst``
81    Status mend, aims 56/72 ps  final        +57.2     0       +15.0   0         -      -          ``25_release_1_4.rst``
82    Bench, core_reset_mask      RTL          -         -       -       -         -      -          ``25_release_1_4.rst``
83    Function checks, 1.4 RTL    RTL          -         -       -       -         -      -          ``25_release_1_4.rst``
84    make signoff, release 1.4   final        +60.1     0       +16.2   0         0      10,755     ``25_release_1_4.rst``
85    Release bars, 1.4           final        +60.1     0       +16.2   0         0      10,755     ``25_release_1_4.rst``
86    CI, signed-off sources      placed       -         -       -       -         -      -          ``25_release_1_4.rst``
87    CI, record's last commit    placed       -         -       -       -         -      -          ``25_release_1_4.rst``
====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================

2 Pictures
==========

``placed.png`` shows the layout of run 06 after global routing, drawn with
the flow's picture script at 720 pixels and reduced to a 64-colour palette by
``scripts/png_palette.py``. The primary copy fills the north half, the shadow
the south half, and the common band runs between them.

``final.png`` shows the routed layout of release 1.4 (run 84), drawn and
reduced in the same way by ``make picture-final`` and
``scripts/png_palette.py``. ``floorplan.png`` shows the same layout without
routing, fill and power mesh, so that the regions, the band, the macros and
the placement can be read (``make picture-floorplan``). ``eco_cells.png``
marks the 513 cells that the ECO of release 1.2 added (run 46), by
``scripts/eco_picture.py``: red in the comparator, yellow in the ring node,
blue in the primary, green in the shadow and white at the top level, with
the copy regions outlined and the SRAMs in grey.

``ir/`` holds the IR maps of the own script (``make ir-map``), blue at no
drop and red at the worst drop of the map: ``first_grid_VDD.png`` and
``first_grid_VSS.png`` for run 18, ``mesh_VDD.png`` and ``mesh_VSS.png`` for
run 20, and ``spec_power_VDD.png`` and ``spec_power_VSS.png`` for run 21.
``base_grid_VDD.png`` and ``base_grid_VSS.png`` (run 28) and
``repaired_grid_VDD.png`` and ``repaired_grid_VSS.png`` (run 27, the layout
of release 1.0) share one scale, red at 18 mV, and outline the five worst
spots, as do ``release_1_1_VDD.png`` and ``release_1_1_VSS.png`` (run 41).
``release_1_3_VDD.png`` and ``release_1_3_VSS.png`` (run 60) each have a
scale of their own, red at the worst drop of 8.9 mV and 6.9 mV, and outline
the five worst spots.
``design_point_1_0_VDD.png`` and ``design_point_1_0_VSS.png`` (run 34) and
``design_point_1_1_VDD.png`` and ``design_point_1_1_VSS.png`` (run 41) show
the 30% toggle case of the design-point estimate on one scale, red at
21 mV.

3 Recorded figures
==================

``signoff.csv`` is written by the sign-off command with ``--record``: the
rows of ``gavial_dcls`` by run 41 (release 1.1), those of
``gavial_dcls_eco1`` by run 46 (release 1.2) and those of
``gavial_dcls_lp`` by run 84 (release 1.4), which replaced those of run 73
(release 1.3), which had replaced those of run 60.
Its record check compares later runs of each configuration with them.

4 Reports
=========

``reports/`` holds short excerpts of the sign-off reports of runs 32
(release 1.0), 41 (release 1.1), 46 (release 1.2), 60 and 62 (the first
layout of the re-spin), 73 and 74 (release 1.3) and 84 and 85 (release
1.4): the summary lines of the whole run and the worst setup and hold paths.
