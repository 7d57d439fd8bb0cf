========================
Gavial-DCLS release note
========================

1 Release 1.4
=============

Release 1.4 of ``gavial_dcls`` is commit 3699ba3 of this repository. It
keeps the ports, pins, pin order, outline and top power grid (M8 and M9
straps with their V8 vias) of releases 1.2 and 1.3 in a new layout, and
mends three faults of release 1.3. ``ID`` reads version 2, and no register,
timing budget or software rule changed. The hand-off views are new and are
written from the sign-off parasitics of the 1.4 layout. None of them is
committed.

- Status reads after a ring reset. Both ends of the status handshake are
  reset by the core reset alone, so status words keep crossing through a
  ring reset, and reads from the first ring cycle after it show the core's
  categories, flag, log and counts. ``BIST_STATUS`` reads 0 from the first
  cycle of a ring reset until the second status word taken from that cycle
  on (interface specification, section 8; unit datasheet, section 6.5).
- ``FAULT_MASK`` through a core reset. Both ends of the control handshake,
  and the word that the core side has taken, are reset by the ring reset
  alone, so control words keep crossing through a core reset. The core uses
  the kept ``FAULT_MASK`` from the first ``core_clk`` edge after
  ``core_rst_n`` rises, where release 1.3 used mask 0 up to the fifth edge and
  then, for about 22 core cycles, the mask of the start of the reset (interface specification,
  section 6.3; unit datasheet, section 6.4). At power-on both resets are
  asserted together and held for the datasheet's 30 ns (integration
  datasheet, section 6.2).
- ``scan_en`` in shift mode. Its paths to the SE pins and the clock gates'
  test enables are timed with the 4.5 ns budget of the scan ports, and the
  shift timing model carries its setup and hold checks. Release 1.3 held it
  by case analysis and timed none of them.

The ring node holds 391 flops in the RTL, three more than in 1.3, and the
netlist 11,864 flops, 48,809 cells at synthesis and 361 inferred clock
gates over 1,875 flops. The clock tree aims at 60 ps of slew at the
register pins and 72 ps on the clock path (``doc/flow.rst``, section 9).
Over the virus run's measurement window the block draws 32.78 mW, under
the goal of 32.9 mW.

The repository carries no tags, so this note and the README name the
commit. ``make signoff`` rebuilds release 1.2 from its release commit,
checks the frozen pins against it, builds release 1.4 and signs off
``gavial_dcls_lp``. Releases 1.0, 1.1 and 1.2 are rebuilt from their commits
(``make release-1-0``, ``release-1-1`` and ``release-1-2``); release 1.3 is
rebuilt by ``make signoff`` on a clone of commit 2883563.

2 Sign-off of release 1.4
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit fb97cce with an empty home directory (run 84). It rebuilt release
1.2 from its release commit, checked the frozen pin table against it, built
release 1.4 from synthesis, ran the whole sign-off of ``gavial_dcls_lp``,
then wrote the views from its parasitics and ran the own checks, the view
check and the design-point estimate. It took 45 minutes at 8 threads. The
release commit 3699ba3 changes no layout input of fb97cce.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  crossings    15 of 15 items passed, 773 s
   PASS  clocks       26 of 26 items passed, 1532 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0, activity toggle 0

Every check of the sign-off command passed in func, shift, mbist and
capture at SS, TT and FF, and every goal was met: power 32.782 mW (at most
32.9), setup +60.1 ps (at least 25) and hold +16.2 ps (at least 10). The
clone lay outside the work area that holds the locked limits, so its lock
check had nothing to compare; ``signoff run --only lock`` on the same
sources passed 3 of 3. The own checks passed but the toggle rate, which
stays listed (section 3). The view check passed with none of the 8,862 arcs
and checks optimistic, and the design-point estimate read 1.83% VDD and
1.80% VSS at 1.25 times.

``signoff run signoff/gavial_dcls_lp.toml --release`` then ran on a clean
clone of 3699ba3 in the work area, on the layout of run 84 (run 85), in 25
minutes. Under the release bars an open item fails, and every check passed,
the lock check and the record check within 2% of the figures of run 84
among them.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 237 s
   PASS  slack        72 of 72 items passed, 423 s
   PASS  clocks       26 of 26 items passed, 1479 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures are listed below beside those of releases 1.3, 1.2 and
1.1; those of 1.0 are in section 5. The figures of 1.3 and earlier were
not measured again.

===================================  ====================  ====================  ====================  ====================
Figure                               Release 1.4 (run 84)  Release 1.3 (run 73)  Release 1.2 (run 46)  Release 1.1 (run 41)
===================================  ====================  ====================  ====================  ====================
Worst setup slack, every mode        +60.1 ps (func, SS)   +72.6 ps (func, SS)   +94.4 ps (func, SS)   +94.7 ps (func, SS)
Worst hold slack, every mode         +16.2 ps (FF)         +11.5 ps (FF)         +12.4 ps (capture,    +18.7 ps (FF)
                                                                                 FF)
Power, virus window                  32.78 mW              32.70 mW              36.58 mW (run 48)     not measured
Static drop, virus power (2.4%)      1.15% VDD, 1.05% VSS  1.20% VDD, 1.00% VSS  1.17% VDD, 1.08% VSS  1.17% VDD, 1.08% VSS
Static drop, 1.25 times (3%)         1.43% VDD, 1.31% VSS  1.50% VDD, 1.25% VSS  1.46% VDD, 1.35% VSS  1.46% VDD, 1.35% VSS
Design point, 1.25 times (3%)        1.83% VDD, 1.80% VSS  2.15% VDD, 1.77% VSS  1.97% VDD, 1.87% VSS  1.97% VDD, 1.87% VSS
                                     (estimate)            (estimate)            (estimate)            (estimate)
Core clock skew, own script, SS      75.4 ps               80.5 ps (open)        59.5 ps               60.1 ps
Core clock skew, sign-off            73.7 ps               73.8 ps               not recorded          not recorded
Clock slew at registers, TT          46.0 ps (sign-off)    not recorded          not recorded          not recorded
Port registers off the mean, SS      37.9 ps               28.9 ps               28.2 ps               29.0 ps
Throughput, issue, fault latency     800 M/s, 6 and 4      800 M/s, 6 and 4      800 M/s, 6 and 4      800 M/s, 6 and 4
                                     cycles                cycles                cycles                cycles
Cells                                48,809 synthesized,   48,780 synthesized,   49,969 synthesized,   49,850 synthesized,
                                     55,923 after layout   55,561 after layout   61,543 placed         61,362 placed
Utilization at synthesis             52.6% (frozen die)    52.6% (frozen die)    52.9%                 not listed
Virus flop toggle                    11.4% (open)          11.4% (open)          11.4% (open)          11.4% (open)
===================================  ====================  ====================  ====================  ====================

The records are ``runs/25_release_1_4.rst`` (runs 75 to 87) and the earlier
records that ``runs/README.rst`` lists.

3 Open items of release 1.4
===========================

The virus flop toggle stays open at 11.4% of 11,864 flops against 30%, and
the register budget bounds any workload at 17.9% (specification, section
7.5). It is the one row of ``signoff/pending``.

The own toggle check's four-state virus run, open at release 1.3, passes on
the 1.4 netlist, since the testbench now holds both resets for the 30 ns of
the integration datasheet at power-on. The own skew script, open at release
1.3, reads 75.4 ps at SS against 80 ps, and sign-off's clocks check reads
73.7 ps.

The weaknesses that the keyed fault clear keeps are listed in the
specification, section 10.4. Mutant 95 of sign-off's control draw, in the BIST hiding after a ring
reset, survives, and the
verification plan (section 6) gives why no bench test tells it apart.

4 Release 1.3
=============

Release 1.3 of ``gavial_dcls`` is commit 2883563 of this repository. It
is a power recovery re-spin of release 1.2: the same function, ports, pins,
pin order, outline and top power grid (M8 and M9 straps with their V8 vias)
in a new layout at lower power, so that it drops into the chip in place of
1.2. ``ID`` reads version 2, as in 1.2, and no register, timing budget or
software rule changed. The hand-off views are new and are written from the
sign-off parasitics of the 1.3 layout. None of them is committed.

The main sources now hold the function of release 1.2, so the RTL, model and
testbench carry the keyed fault clear directly. Synthesis infers clock gates
on the registers' existing enables (360 gates over 1,870 flops), none in the
compare unit, whose compare vector, delay lines and comparator are never
gated, and none in the input stage, whose registers load in every cycle.
Placement and repair price power, so that registers line up along their
clock. The clock tree is built with the gated flops on its leaves, each
gate is hung back on the leaf of its flops, and the tree is evened by skew.
Hold repair pads with the kit's delay cells to a margin of 20 ps, set from
the loss measured between repair and sign-off. Over the virus run's
measurement window (589.375 to 3,589.375 ns) the block draws 32.70 mW,
against 36.58 mW for release 1.2 on the same window (run 48), which meets
the goal of 32.9 mW (90% of 1.2).

A first layout of the re-spin (commit ec3563e, runs 60 and 62) drew
33.02 mW and failed the release bars on the power goal alone. It was never
released, and its figures stay in ``runs/22_release_1_3.rst``.

The repository carries no tags, so this note and the README name the
commit. ``make signoff`` rebuilds release 1.2 from its release commit,
builds the re-spin and signs off ``gavial_dcls_lp``. Releases 1.0, 1.1 and
1.2 are rebuilt from their commits (``make release-1-0``, ``release-1-1``
and ``release-1-2``).

5 Sign-off of release 1.3
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 371328e with an empty home directory (run 73). It rebuilt release 1.2
from its release commit, checked the frozen pin table against it, built the
re-spin from synthesis, ran the whole sign-off of ``gavial_dcls_lp``, then
wrote the views from its parasitics and ran the own checks, the view check
and the design-point estimate. It took 97 minutes at 8 threads. The release
commit 2883563 changes no layout input of 371328e.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 460 s
   PASS  frozen       7 of 7 items passed, 430 s
   PASS  slack        72 of 72 items passed, 766 s
   PASS  power        4 of 4 items passed, 1656 s
   PASS  clocks       26 of 26 items passed, 3099 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row gavial_dcls_lp:goals:power_mw: remove the row
   SIGNOFF FAIL gavial_dcls_lp (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   signoff: exit codes: sign-off 1, views 0, own checks 2, estimate 0, activity toggle 0

Every goal was met: power 32.704 mW (at most 32.9), setup +72.6 ps (at
least 25) and hold +11.5 ps (at least 10). The goals check failed only on
the power row that ``signoff/pending`` still held, and the release commit
removed it. The own checks passed but three, which stay listed (section 6):
the toggle check's four-state virus run, the toggle rate, and the skew
script, which read 80.5 ps at SS against 80 ps. The view check passed with
none of the 8,850 arcs and checks optimistic, and the design-point estimate
read 2.15% VDD and 1.77% VSS at 1.25 times.

``signoff run signoff/gavial_dcls_lp.toml --release`` then ran on the same
clone at 2883563 (run 74), in 68 minutes. Under the release bars an open
item fails, and every check passed, the record check within 2% of the
figures of run 73 among them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 308 s
   PASS  slack        72 of 72 items passed, 1996 s
   PASS  clocks       26 of 26 items passed, 4069 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures are listed below beside those of releases 1.2, 1.1 and
1.0. The 1.2 power over the window is that of the rebuilt layout (run 48).
The figures of 1.2 and earlier were not measured again.

===================================  ====================  ====================  ====================  ====================
Figure                               Release 1.3 (run 73)  Release 1.2 (run 46)  Release 1.1 (run 41)  Release 1.0 (run 32)
===================================  ====================  ====================  ====================  ====================
Worst setup slack, every mode        +72.6 ps (func, SS)   +94.4 ps (func, SS)   +94.7 ps (func, SS)   +67.0 ps (func, SS)
Worst hold slack, every mode         +11.5 ps (FF)         +12.4 ps (capture,    +18.7 ps (FF)         +20.4 ps (FF)
                                                           FF)
Power, virus window                  32.70 mW              36.58 mW (run 48)     not measured          not measured
Power, whole virus run               not measured          35.8 mW               35.8 mW               35.8 mW
Static drop, virus power (2.4%)      1.20% VDD, 1.00% VSS  1.17% VDD, 1.08% VSS  1.17% VDD, 1.08% VSS  1.69% VDD, 1.83% VSS
Static drop, 1.25 times (3%)         1.50% VDD, 1.25% VSS  1.46% VDD, 1.35% VSS  1.46% VDD, 1.35% VSS  2.12% VDD, 2.28% VSS
Design point, 1.25 times (3%)        2.15% VDD, 1.77% VSS  1.97% VDD, 1.87% VSS  1.97% VDD, 1.87% VSS  2.77% VDD, 3.13% VSS
                                     (estimate)            (estimate)            (estimate)            (run 34)
Core clock skew, own script, SS      80.5 ps (open)        59.5 ps               60.1 ps               60.3 ps
Core clock skew, sign-off            73.8 ps               not recorded          not recorded          not recorded
Port registers off the mean, SS      28.9 ps               28.2 ps               29.0 ps               20.8 ps
Throughput, issue, fault latency     800 M/s, 6 and 4      800 M/s, 6 and 4      800 M/s, 6 and 4      800 M/s, 6 and 4
                                     cycles                cycles                cycles                cycles
Cells                                48,780 synthesized,   49,969 synthesized,   49,850 synthesized,   49,850 synthesized
                                     55,561 after layout   61,543 placed         61,362 placed
Utilization at synthesis             52.6% (frozen die)    52.9%                 not listed            not listed
Virus flop toggle                    11.4% (open)          11.4% (open)          11.4% (open)          11.4% (open)
===================================  ====================  ====================  ====================  ====================

The records are ``runs/24_release_1_3.rst`` (runs 73 and 74),
``runs/23_power_closure.rst`` (runs 63 to 72) and, for the first layout of
the re-spin, ``runs/21_power_recovery.rst`` and ``runs/22_release_1_3.rst``
(runs 48 to 62).

6 Open items of release 1.3
===========================

The virus flop toggle stays open at 11.4% against 30%, and the register
budget bounds any workload at 17.9% (specification, section 7.5).

The own toggle check's four-state virus run on the netlist stops at
148.125 ns on unknown ``dec_ready`` bits. The testbench holds the core reset
for 12 core cycles (15.6 ns), under the 30 ns that the integration datasheet
asks for (section 6.2), so the ring reset reaches the core domain after the
core reset has ended. The ring node's inferred clock gate then takes an
unknown enable, which silicon resolves either way, since the gate opens only
while its flops' data pins are 1. With the core reset held for 24 cycles in
a scratch copy of the testbench, all 12 tests passed four-state on the
routed netlist of run 60, which has the same synthesized netlist. The
testbench was part of the locked sources at this release, so the run stayed
failed, and the two-state run of the same window gives the toggle figure and
the design-point activity (``runs/23_power_closure.rst``).

The own skew script reads 80.5 ps at SS against the specification's 80 ps,
where sign-off's clocks check reads 73.8 ps and passes. The two differ by
3 to 7 ps on the layouts measured, and the cause of the difference was not
measured.

The weaknesses that the keyed fault clear keeps are listed in the
specification, section 10.4. The flow misses its own clock slew aim of 60 ps
at a few dozen inferred gates, which hang at the far end of 45-um-tall
leaves. Sign-off's clocks check, whose limit covers the registers' clock
pins, passes with 53.8 ps at TT.

7 Release 1.2
=============

Release 1.2 of ``gavial_dcls`` is commit e6ceb8b of this repository. It
changes the rule by which a raised fault flag is withdrawn: a
``FAULT_CLEAR`` write acts only with the key 0xC1EA and the node's own
``ring_id`` in its data, it clears only the categories, log and counts that
it names, and a mask write never lowers the flag (interface specification,
sections 6 and 7.2). ``ID`` reads version 2. The categories' meaning,
``FAULT_STATUS``, the fault latency, the ports and the pins are those of
release 1.1. A release 1.1 driver's plain writes to 0x03 are ignored, so
software must read the version first (integration datasheet, section 9).

The change went in as a functional ECO on the routed layout of release 1.1.
The RTL, model and testbench of 1.1 stay as they were, and the change is a
patch in ``eco/`` that make applies to a copy. The layout of 1.1 holds no
spare cells, so this is an all-layer ECO: 495 gates and 18 scan flops were
added, 332 gates swept, no start cell moved, and 1,171 nets routed again on
the signal layers, while the grid layers stayed as released. A metal-only
ECO would need spare cells in a new base layout. The hand-off views are
written from the sign-off parasitics of the ECO's layout. None of them is
committed.

The repository carries no tags, so this note and the README name the
commit. ``make signoff`` builds release 1.1 to its routed database, runs the
ECO on it and signs off ``gavial_dcls_eco1``. Release 1.1 stays rebuildable
from its commit, and in the 1.2 flow without the patch: ``make final``
builds its layout and ``make signoff-1-1`` signs it off.

8 Sign-off of release 1.2
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
the release commit with an empty home directory (run 46). It rebuilt the 1.1
layout from synthesis, ran the ECO on it, ran the whole sign-off of
``gavial_dcls_eco1``, then wrote the views from its parasitics and ran the
own checks, the view check and the design-point estimate on the ECO's
layout. It took 54 minutes at 8 threads.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  rtl          7 of 7 items passed, 1190 s
   PASS  slack        72 of 72 items passed, 657 s
   PASS  clocks       26 of 26 items passed, 2115 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS gavial_dcls_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11861 flops over 2400 cycles (at least 30%)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0

The main figures are listed below beside those of releases 1.1 (run 41) and
1.0 (run 32). Every figure of 1.2 was measured again on the ECO's layout.

===================================  ==========================  ==========================  ==========================
Figure                               Release 1.2 (run 46)        Release 1.1 (run 41)        Release 1.0 (run 32)
===================================  ==========================  ==========================  ==========================
Worst setup slack, every mode        +94.4 ps (func, SS)         +94.7 ps (func, SS)         +67.0 ps (func, SS)
Worst hold slack, every mode         +12.4 ps (capture, FF)      +18.7 ps (FF)               +20.4 ps (FF)
Power at the virus workload          35.8 mW                     35.8 mW                     35.8 mW
Static drop, virus power (2.4%)      1.17% VDD, 1.08% VSS        1.17% VDD, 1.08% VSS        1.69% VDD, 1.83% VSS
Static drop, 1.25 times (3%)         1.46% VDD, 1.35% VSS        1.46% VDD, 1.35% VSS        2.12% VDD, 2.28% VSS
Design point, 1.25 times (3%)        1.97% VDD, 1.87% VSS,       1.97% VDD, 1.87% VSS,       2.77% VDD, 3.13% VSS,
                                     estimate                    estimate                    estimate (run 34)
Core clock skew, own script, SS      59.5 ps                     60.1 ps                     60.3 ps
Port registers off the mean, SS      28.2 ps                     29.0 ps                     20.8 ps
Flag to ``fault_flag``, SS           +290.3 ps (router)          +340.3 ps (router)          not measured
Optimism of the timing models        None (check passes)         None (check passes)         25.5 ps (run 36)
Throughput, issue, fault latency     800 M/s, 6 and 4 cycles     800 M/s, 6 and 4 cycles     800 M/s, 6 and 4 cycles
Cells                                49,969 synthesized,         49,850 synthesized,         49,850 synthesized
                                     61,543 placed               61,362 placed
Band scan chains                     649 and 634 flops           633 and 632 flops           not listed
Virus flop toggle                    11.4% (open)                11.4% (open)                11.4% (open)
===================================  ==========================  ==========================  ==========================

The worst hold path of 1.2 is new. It runs from ``ring_in_data[5]`` to
``u_ring.clear_select_pending[5]`` in capture mode, because the port hold
buffers in front of the old decode were swept with it. Hold is met, so the
layout was not repaired. The die, floorplan, pins, macros and grid are
those of release 1.1, which the frozen check confirms. The frozen figures
stayed within their goals: ``cells_added`` 513 (at most 1,026),
``cells_removed`` 332 (at most 664), ``cells_moved`` 0 and ``nets_rerouted``
1,171 (at most 2,342).

``signoff run signoff/gavial_dcls_eco1.toml --release`` then ran on the same
clone (run 47). It applies the release bars and compares the run with the
figures that run 46 recorded. It passed with exit code 0 in 38 minutes.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The records are ``runs/18_functional_eco.rst`` (the
first trial, run 44) and ``runs/20_release_1_2.rst`` (runs 46 and 47).

9 Signed off
============

Every check of the sign-off command passed on the ECO's layout: the patched
testbench on the RTL and on both netlists, coverage and mutants,
equivalence with the resynthesized patched netlist and with the patched
RTL, crossings, the frozen comparison with the 1.1 layout, structure,
placement, macros, the grid, routing, DRC and LVS, power and static IR drop,
timing in every mode at every corner, clocks, electrical rules, constraints
and goals. The own checks of scan shift through all 16 chains with the new
registers, four-state simulation, memory BIST, clock skew and port
registers, SLVT share, copy separation, outline, IR drop at 1.25 times the
virus power, the hand-off views and their port timing, and the drop at the
grid's design point passed. The directed mutants of the new logic run in CI
(21 caught, one equivalent by reason).

10 Open items
=============

The virus flop toggle stays open at 11.4% against 30%, as in release 1.1.
The register budget bounds any workload at 17.9% (specification, section
7.5). The weaknesses that the change keeps are listed in the specification,
section 10.4: ring flits carry no check bits, a corrupted ``FAULT_MASK``
write can still mask a later fault, and a flipped category bit in a clear
clears the wrong category.

11 Release 1.1
==============

11.1 Release
------------

Release 1.1 of ``gavial_dcls`` is commit ad36ff4 of this repository. The RTL
is that of release 1.0, and the layout is new. The repository carries no
tags, so this note and the README name the commit. The hand-off views are
rebuilt from that commit with ``make signoff``, which writes them from the
sign-off run's parasitics: the GDS, the abstract LEF, the Liberty models of
func and shift at SS, TT and FF, the simulation and LVS netlists, sign-off's
SPEF at three corners and the SDC of the modes func, shift, mbist and
capture. None of them is committed.

The changes against release 1.0 are listed below.

==================================  ==========================================================
Change                              Effect
==================================  ==========================================================
Grid design point (specification,   The grid is sized for 30% flop toggle by estimate, and
section 7.6)                        ``make signoff`` fails above 3% at 1.25 times. Release
                                    1.0 fails it on VSS (3.13%)
M8 and M9 at 6 um per rail over     Design point 1.97% (VDD) and 1.87% (VSS) at 1.25 times,
the whole die                       drop at the virus power 1.17% and 1.08%
M5 straps over the pin channel of   The last hot spot of 1.0 cleared, 0.90% and 0.88% there
banks 2 and 3
Clock tree ends hung by arrival     Skew 60.1 ps at SS with the channel straps, against
                                    82.1 ps without the step (``runs/16_channel_skew.rst``)
Views from sign-off's parasitics    No arc or check of any port optimistic at any corner,
                                    against up to 25.5 ps in 1.0
Virus issue order checked           The virus run fails when the stream leaves the bank order
Document parser check in CI         Every table of ``doc/`` and ``runs/`` parses
==================================  ==========================================================

Release 1.0 is commit 12899cd. It stays rebuildable from that commit with
``make signoff``. In the 1.1 flow, ``make final POWER_GRID=release_1_0``
builds the 1.0 layout again, and its ``final.def`` equals that of the 1.0
layout of run 34 byte for byte.

11.2 Sign-off
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
the release commit with an empty home directory (run 41). It rebuilt the
layout from synthesis, ran the whole sign-off, then wrote the views from its
parasitics and ran the own checks, the view check and the design-point
estimate. It took 55 minutes at 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  clocks       26 of 26 items passed, 2389 s
   SIGNOFF PASS gavial_dcls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11843 flops over 2400 cycles (at least 30%)
   signoff: exit codes: sign-off 0, views 0, own checks 2, estimate 0

The main figures of the run are listed below beside those of release 1.0
(run 32).

==========================================  ===============================  ===============================
Figure                                      Release 1.1 (run 41)             Release 1.0 (run 32)
==========================================  ===============================  ===============================
Worst setup slack, every mode and corner    +94.7 ps (func, SS)              +67.0 ps (func, SS)
Worst hold slack, every mode and corner     +18.7 ps (FF)                    +20.4 ps (FF)
Power at the virus workload                 35.8 mW (13.7 mW of it SRAM)     35.8 mW (13.7 mW of it SRAM)
Static drop, virus power (2.4% bar)         1.17% VDD, 1.08% VSS             1.69% VDD, 1.83% VSS
Static drop, 1.25 times (3% bar)            1.46% VDD, 1.35% VSS             2.12% VDD, 2.28% VSS
Design point, 1.25 times (3% bar)           1.97% VDD, 1.87% VSS, estimate   2.77% VDD, 3.13% VSS, estimate
                                                                             (run 34)
Core clock skew, own script                 60.1 ps at SS (80 ps limit)      60.3 ps at SS (80 ps limit)
Port registers off the mean                 29.0 ps at SS (62.5 ps limit)    20.8 ps at SS (62.5 ps limit)
Worst optimism of the timing models         None (check passes)              25.5 ps early clock to output,
                                                                             SS (run 36)
Throughput, issue and fault latency         800 M/s, 6 and 4 cycles          800 M/s, 6 and 4 cycles
Die area                                    21,068 um2 (183.60 x 114.75 um)  21,068 um2 (183.60 x 114.75 um)
Cells                                       49,850 synthesized               49,850 synthesized
Virus flop toggle                           11.4% (30% target, open)         11.4% (30% target, open)
==========================================  ===============================  ===============================

``signoff run signoff/gavial_dcls.toml --release`` then ran on the same
clone (run 42). It applies the release bars, under which nothing may be
open, and its record check compared the run with the figures that run 41
recorded. It passed with exit code 0 in 36 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        72 of 72 items passed, 809 s
   PASS  clocks       26 of 26 items passed, 2129 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavial_dcls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

11.3 Signed off
---------------

Every check of the sign-off command passed on the release commit: the
testbench on the RTL and on both netlists, coverage and mutants,
equivalence, crossings, structure, placement, macros, the grid, routing,
DRC and LVS, power and static IR drop, timing in every mode at every corner,
clocks, electrical rules, constraints and goals. The own checks of scan
shift, four-state simulation, memory BIST, clock skew and port registers,
SLVT share, copy separation, outline, IR drop at 1.25 times the virus power,
the hand-off views and their port timing, and the drop at the grid's design
point passed.

11.4 Open items
---------------

The item below is open, with its figure and cause.

============================  ==========================  ==================================================
Item                          Figure                      Cause
============================  ==========================  ==================================================
Virus flop toggle             11.4% against 30%           The register budget bounds any workload at 17.9%
                                                          (specification, section 7.5)
============================  ==========================  ==================================================

The grid is sized for the 30% that the virus run cannot reach by estimate,
which is not a sign-off figure. The points that no run covers are listed in
the integration datasheet, section 12.
