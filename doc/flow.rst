=========================
Gavial-DCLS layout flow
=========================

1 Design
========

``gavial_dcls`` is laid out flat in ASAP7 from one synthesized netlist of about
50,000 cells and ten SRAM macros. The team's own Tcl flow in ``flow/`` takes
it from the netlist to a routed layout, its GDS and the hand-off views. Each stage is one
script that opens the checkpoint of the stage before it and writes its own
database and DEF into ``build/flow/``. The router runs every layout script, in
OpenROAD's commands and variables, and OpenROAD itself reads the placed DEF for
the floorplan check and the layout picture. The tools behind synthesis, the
router and the equivalence check are named in ``tools/README.rst``.

The current layout is that of release 1.4. It keeps the outline, pins and
top power grid of release 1.2 (sections 3 and 4), and the flow of the power
recovery of release 1.3, with the clock tree's slew aims of section 9.

The stages and their checkpoints are listed below.

====  ====================  ==================  ======================================================
No.   Script                Checkpoint          Work
====  ====================  ==================  ======================================================
0     synthesis             ``synth/synth.v``   Netlist at the slow corner, clock gates on enables
1     ``floorplan.tcl``     ``1_floorplan``     Outline, copy regions, macros, pins, taps
2     ``pdn.tcl``           ``2_pdn``           Power grid from the rails to the bump mesh
3     ``scan_insert.tcl``   ``3_scan``          Scan twins of every flop, gate test enables on
                                                ``scan_en``
4     ``global_place.tcl``  ``4_global``        Port buffers, global placement, design repair
5     ``scan_stitch.tcl``   ``5_stitch``        16 chains by location, one region each
6     ``detail_place.tcl``  ``placed``          Timing repair and legal placement
7     ``clock_tree.tcl``    ``6_cts``           Clock trees, inferred gates on leaves, SRAM clocks,
                                                scan order by leaf
8     ``repair.tcl``        ``7_repair``        Setup and hold repair in every mode and corner
9     ``route.tcl``         ``8_global_route``  Global route and repair on its wires
9     ``route.tcl``         ``final``           Detailed route, fill, final netlist
10    ``def_to_gds.py``     ``final.gds``       Kit cell layouts merged into the routed DEF
11    ``eco.tcl``           ``9_eco``           Timing ECO from sign-off parasitics
====  ====================  ==================  ======================================================

Synthesis infers clock gates (ICGx1_ASAP7_75t_R) on the registers' existing
enables, in place of their hold multiplexers, and names every register by its
unit's instance path. The netlist of release 1.4 has 48,809 cells, with 361 inferred
gates over 1,875 flops. Each copy is a kept module, so a gate serves the
registers of one copy only. The compare unit (``u_compare``) gets no gate, so
the compare vector, its delay lines and the comparator are never gated and
every cycle in which both copies run is compared. The input stage
(``u_input``) gets none either, since its registers load in every cycle of the
virus run, and in an earlier power run 22 of its 24 gates were open
throughout. No SRAM is clocked through a gate. The gates leave synthesis with
their test enables tied low, and the scan stage joins them to ``scan_en``
(section 5). The equivalence checker proves the placed, gated netlist against
the RTL (``make equivalence``), which ended EQUIVALENT with exit code 0 in
17 s on the current netlist.

The released layouts are rebuilt from their release commits (section 14).

After each placement step ``group_buffers.tcl`` puts every cell that layout
added into the copy whose nets it serves. A cell joins a copy when all cells
that it finally drives belong to that copy, or when it drives only ports and
its driver does. Every other added cell stays out of both copies, and is
placed in the band.

2 Running the flow
==================

Every result rebuilds from the checkout with one make call. A stage runs again
only when the content of its inputs changes, since the checkout can be laid
anew while ``build/`` is kept. ``scripts/stamped_run`` keeps a hash of each
stage's command and input files beside its checkpoint.

The make targets are these.

============================  =====================================================
Target                        Result
============================  =====================================================
``synth``                     Synthesized netlist and the stages for equivalence
``floorplan``                 Floorplan and power grid
``place``                     Placed design, ``build/flow/placed.def``
``timing``                    Setup and hold of the placed design in each mode
``ci-flow``                   Flow checks, floorplan check and equivalence
``equivalence``               Placed netlist proved equal to the RTL
``check-floorplan``           Floorplan and scan rules on the placed design
``check-floorplan-selftest``  The floorplan check run on broken layouts
``checks-selftest``           The flow checks run on broken constraints and layouts
``equivalence-selftest``      The equivalence job run on a netlist with a wrong gate
``picture``                   PNG of the placed layout
``cts``                       Clock trees, ``build/flow/6_cts.def``
``repair``                    Repaired design, ``build/flow/7_repair.def``
``route``                     Routed design, ``build/flow/final.def`` and ``final.v``
``gds``, ``final``            Final GDS, ``build/flow/final.gds``
``views``                     Hand-off views in ``build/handoff/`` (section 12)
``grid-trial``                IR estimate of a trial grid on the routed layout
``picture-final``             PNG of the routed layout
``eco``                       Timing ECO on the routed design (section 13)
``hold-loss``                 Hold slack lost from repair to sign-off (section 10)
``power-breakdown``           Sign-off's instance power by group, kind and unit
``release-1-*``               Released layouts from their commits (section 14)
``frozen-pins``               ``flow/frozen_pins.tcl`` from the rebuilt 1.2 DEF
``frozen-pins-check``         Committed pin file against the rebuilt 1.2 DEF
``signoff``                   Release 1.2 rebuilt, pins checked, layout, sign-off,
                              views, own checks
============================  =====================================================

A trial runs in a flow folder of its own with settings of its own.
``FLOW_TRIAL`` names a Tcl file that every layout stage sources after
``flow/settings.tcl``, and ``SYNTH_TRIAL`` one that synthesis sources before
it sets up the clock gating. The committed flow sets neither.

``flow/power_estimate.tcl`` estimates the power of a trial in OpenROAD. It
reads the DEF of the checkpoint named by ``POWER_STAGE`` (the tree or the
repair stage) at TT on placement parasitics, with the pin activity of a
sign-off power run of the same synthesized netlist (``POWER_ACTIVITY``).
Pins that the run did not see, such as new buffers, take propagated
activity. ``make power-breakdown POWER_RUN=DIR`` takes the power instance
table of a sign-off run apart by group (clock network, registers,
combinational logic, SRAMs), by kind of cell (synthesized, or added by the
flow as hold cells, port buffers or repair buffers) and by unit, and writes
``DIR/breakdown.txt``. It fails when its group sums differ from the run's
clock, sequential and combinational figures by more than 1%.

The flow checks read the stitched checkpoint after global placement in every
mode. They fail on an unconstrained endpoint, on any message from reading the
SDC (a name that matches nothing, or a command that does nothing), on a macro
that is loose, off the grid, outside the core or overlapping another, and on a
supply pin off its net. An endpoint that only a delay bound times (the first
stage of a reset synchronizer) counts as constrained.

Every switching port has its own BUFx2 buffer, which is kept out of later
repairs (``set_dont_touch``), since repair would otherwise size it, drop it
or turn it into an inverter. ``test_mode`` and ``scan_en`` are buffered by
hand, because port buffering passes over inputs under case analysis. The clock
ports are left to clock tree synthesis.

3 Floorplan
===========

The outline is the one fixed at RTL freeze, 183.600 x 114.750 um, which the
chip's floorplan and bump plan rest on (``frozen_die`` in
``flow/settings.tcl``). At freeze it was derived from the synthesized area A.
The core must hold the standard cells and macros at 53% utilization, and the
die keeps an aspect of 1.6 with a core margin of 1.08 um (four rows) on each
side. The die height h then solves (1.6 h - 2.16)(h - 2.16) = A / 0.53. The
core height is rounded to whole rows of 0.27 um and the core width to whole
sites of 0.054 um. With ``frozen_die`` empty, the floorplan stage derives the
outline in this way from the current netlist.

The floorplan stage measures the synthesized area from the netlist and
records it in ``build/flow/floorplan.rpt``, with the utilization that the
frozen core gives. The power recovery removed area, so the utilization at
synthesis is now below the 52.9% of the freeze, and nothing is added to
restore it. Release 1.2 had 49,969 cells and a synthesized area of
10,806.9 um2.

The table below gives the figures of the current netlist.

================================  ==========================================
Figure                            Value
================================  ==========================================
Cells at synthesis                48,790
Inferred clock gates              360, over 1,870 flops
Standard cells at synthesis       7,477.2 um2
Macros                            3,277.1 um2
Synthesized area A                10,754.3 um2
Core                              181.440 x 112.590 um, 20,428.33 um2
Die                               183.600 x 114.750 um
Die aspect                        1.6000
Utilization at synthesis          52.64% (52.9% at freeze)
Utilization after placement       59.2%, first placed design before
                                  release 1.0
================================  ==========================================

The band between the copies is 41 rows (11.07 um) tall and centred on the
core. Over its last 40 um to the east it is 60 rows (16.2 um) tall, to give the
comparator room for both compare buses. The primary region covers the core
above the band and the shadow region the core below it, so the regions stay
11.07 um apart. Both regions are exclusive, and cells outside the copies can
only be placed in the band.

Each copy's instruction SRAMs stand on its outer core edge in the western
half. Banks 0 and 2 are turned MY and banks 1 and 3 stay R0, so that each pair
faces a 15 um pin channel, and banks 1 and 2 stand back to back. These two
abut exactly, because on whole sites their obstructions stood 10 nm apart,
which breaks the spacing rules of M1 to M3. The stack SRAM
stands on the same edge at 62% of the core width, R0, with its pins facing
west. The shadow's macros are the primary's mirrored about the core's centre
line (MX). A macro moves off the core edge by less than one M4 track (48 nm) so
that its pins land on the M4 tracks, and rows are cut 1.08 um around each
macro, which is also its keep-out. Taps stand every 25 um in every row.

Pins sit on M4 on the west and east edges and on M5 on the south edge.
Releases 1.0 to 1.2 placed them on the edges below, and the re-spin keeps
those places.

=========  ===============================================  ====================================
Edge       Ports                                            Span
=========  ===============================================  ====================================
West       ``dec_*``                                        Band height plus 6 um each way
East       ``iss_*``                                        From the band's east end to the top
East       ``wb_*``, ``br_*``, ``fault_flag``               Band's east end, and 8 um below it
South      ring, scan, ``test_mode``, clocks and resets     Centre of the edge, 25 um each way
=========  ===============================================  ====================================

The floorplan stage places every signal pin from ``flow/frozen_pins.tcl``, one
``place_pin`` command a pin with the layer, centre and size of release 1.2.
The file is generated. ``make frozen-pins`` writes it with
``scripts/frozen_pins.py`` from the DEF of the rebuilt release 1.2 layout
(section 14). ``make frozen-pins-check``, a prerequisite of ``make signoff``,
fails when the committed file differs from what the rebuilt DEF gives, and
``make frozen-pins-selftest`` feeds the script broken DEF files
(``doc/checks.rst``, sections 3.13 and 4). With ``frozen_pins`` empty the
stage places the pins anew within the spans of the table.

4 Power grid
============

Signals route on M2 to M7 (clock trees on M4 to M7), and M8 and M9 carry power
only. The re-spin keeps the top grid of release 1.2, and sign-off holds its M8
and M9 straps and V8 vias to the rebuilt 1.2 layout (section 14). The
specification derives the base grid from the average current density and gives
the repaired grid in its section 7. The flow builds the repaired grid by
default and the base grid with ``POWER_GRID=base`` in a folder of its own, for
its drop map:

    make final POWER_GRID=base FLOW_DIR=build/flow_base SYNTH_DIR=build/flow/synth

The grid stage draws the layers below.

=====  ==========  ===========================  ===========================================
Layer  Width (um)  Pitch (um)                   Use
=====  ==========  ===========================  ===========================================
M1     0.018       0.54                         Cell rails
M2     0.018       0.54                         Cell rails
M5     0.120       5.4, 2.7 in one channel      Straps over the core, joined to the rails
M5     0.120       1.08 (base 2.16)             Straps over each SRAM, joined to its M4 bars
M6     0.288       5.4                          Straps joining M5
M7     0.544       10.8                         VDD and VSS alternating, feeding down
M8     2.0         6 per rail (base 12)         VDD and VSS alternating
M9     2.0         6 per rail (base 12)         VDD and VSS alternating
=====  ==========  ===========================  ===========================================

The M8 and M9 straps stand on one lattice of 6 um per rail whose first VSS
strap lies a quarter of the base pitch before the first bump's shifted
centre. A band of another pitch keeps to that lattice and starts one strap
spacing after the band before it, because two stripe sets on one layer must
not overlap. The M5 straps keep one 5.4 um lattice, and
``m5_dense_columns`` adds one more strap of each net between lattice straps
over the pin channel of banks 2 and 3. ``POWER_GRID=release_1_0`` builds the
grid of release 1.0 (M8 and M9 halved in bands only, no channel straps), and
``POWER_GRID=channel`` that grid with the channel straps, as in runs 29 and
31. The grid definition lies in ``flow/pdn_grid.tcl``, which the grid stage
and the grid trials share. The M6 to M7 vias are cut at a pitch of 0.078 um and the M8 to M9 vias at
0.114 um, because the default via arrays break the kit's V6 and V8 spacing.
The clock tree stage gives each clock leaf buffer eight free sites on either
side before legal placement (``clock_leaf_padding``), in every grid but the
base one.

``make grid-trial GRID_TRIAL=flow/grid_trials/NAME.tcl`` judges a grid
before it is built. ``flow/grid_trial.tcl`` reads the routed database, rips
up its grid and draws the trial's, ``scripts/bump_sources.py`` finds the
trial's feed points, and the IR estimate of ``doc/checks.rst`` runs on the
result. The trial's straps are not checked against the signal wires, so a
trial layout serves the drop analysis and nothing else.

The feed points for sign-off follow the M9 straps. ``make bumps`` writes
``signoff/bumps.toml`` from the grid stage's DEF with
``scripts/bump_sources.py``, and ``make bumps-check``, which ``make signoff``
runs first, fails when the committed file no longer matches the grid. The
base grid's points are in ``signoff/bumps_base.toml`` (``make bumps
POWER_GRID=base FLOW_DIR=build/flow_base BUMPS_TOML=signoff/bumps_base.toml``).

5 Scan
======

After the power grid every DFFHQNxN is replaced by SDFHxN of the same drive
and threshold, under the same name and group, with SE on ``scan_en``. SI is
tied to the flop's own QN until the chains are stitched, so that global
placement sees no chain wires.

The inferred clock gates leave synthesis with their test enables tied low.
The scan stage joins every one of them to ``scan_en``, as the RTL's own gates
are joined, so that every register still shifts, and it removes the tie
cells left without loads. The stage fails when a gate's test enable was
driven by anything but a tie cell, or when any gate is left off ``scan_en``.
The report of the current layout (``build/flow/scan_insert.rpt``) reads as
below.

::

   flops replaced              11861
   clock gates joined to scan_en      360
   tie cells removed               3

After global placement the flops of each region are stitched into chains. Each
region gets one chain, and each further chain goes to the region whose chains
are longest. A region's flops are cut into vertical strips of equal count, one
per chain, and each strip is walked in rows of 5 um, turning at each row. No
chain ends on a synchronizer stage, because the last flop drives a port.
``scan_in[i]`` and ``scan_out[i]`` get a buffer each.

The current layout has 11,861 flops on the chains below, from
``build/flow/scan_chains_stitched.txt`` and ``scan_chains.txt``, which agree.

=======  ======  ===================  ===========
Region   Chains  Flops a chain        Parity
=======  ======  ===================  ===========
Primary  7       756 (4), 755 (3)     0, 1
Shadow   7       756 (4), 755 (3)     0, 1
Band     2       642, 641             0, 1
=======  ======  ===================  ===========

``build/flow/scan_chains.txt`` is written by tracing each chain in the placed
netlist. A line ``chain INDEX REGION LENGTH PARITY`` opens each chain, and its
flops follow from ``scan_in`` to ``scan_out``, one a line. Each SDFH shows the
complement of its SI at QN, so the parity (1 when ``scan_out`` shows the
complement of ``scan_in``) is the length plus the inverters on the scan path,
modulo 2.

6 Constraints
=============

There is one SDC for each mode, and ``common.sdc`` holds the boundary, the
margins and the reset bounds that all three share. Times are in ps and loads
in fF. Every input is driven by BUFx2_ASAP7_75t_R and every output carries
4 fF. Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock.
Cells and nets carry a 5% derate early and late, and the SRAMs, whose views
are typical only, 10%. Port budgets count from the mean clock arrival at the
registers and follow the tree once ``clock_tree_built`` is set, so the SDC is
read again after clock tree synthesis.

The modes differ as below.

=========  ===========  ==========  ===================================================
Mode       core_clk     ring_clk    Case analysis
=========  ===========  ==========  ===================================================
func       1250 ps      10000 ps    ``test_mode`` = 0, ``scan_en`` = 0
mbist      1250 ps      10000 ps    as func, and both ``u_mbist.bist_select`` = 1
shift      10000 ps     held at 0   ``test_mode`` = 1
=========  ===========  ==========  ===================================================

The port budgets of func and mbist follow the edges of the interface
specification. The west inputs get 500 ps and ``dec_ready`` 500 ps, the issue
outputs 625 ps, ``iss_ready``, releases and branch outcomes 600 ps,
``wb_ready`` and ``br_ready`` 625 ps and ``fault_flag`` 680 ps, all on
``core_clk``. The ring ports get 4.5 ns on ``ring_clk``. In shift mode the
scan ports get 4.5 ns on ``core_clk``. ``scan_en`` is under no case analysis
there, so its paths to every SE pin and clock gate test enable are timed for
setup and hold and repaired with the rest.

Where the specification gives a port no budget in a mode, the port is held or
bounded instead. In func and mbist ``scan_in`` reaches only SI pins, which
``scan_en`` = 0 shuts off, so it is held at 0, and ``scan_out`` is bounded by
one core period from its flop. In shift mode the functional ports move with
the neighbouring blocks' own shifting, so every path from or to them is
bounded by one shift period. The reset pins have no budget in any mode and are
bounded by 1250 ps (10000 ps in shift mode) to every register, with hold cut.

Each exception carries its reason in the SDC. Crossings between ``core_clk``
and ``ring_clk`` are bounded by one core period in both directions with
``-ignore_clock_latency``, and their hold is cut, since whole words cross
behind a synchronized toggle. In func and mbist the core_clk arc of the ring
clock mux (``u_clk_rst.u_ring_clock_mux.u_mux``, A1 to Y) is disabled,
because the timer would otherwise clock the ring registers on both clocks
although ``test_mode`` holds the mux on ``ring_clk``.

Synthesis reads ``synth.sdc``, which sources ``func.sdc`` without the reset
bound on every register's data pin and times ``test_mode`` and ``core_rst_n``
from ``core_clk`` and ``ring_rst_n`` from ``ring_clk``, each with an input
delay of 0. Synthesis keeps a register's hold multiplexer in place of a clock
gate wherever an exception covers the register's data pin, or its enable
contains an untimed input. The test-mode reset bypass puts ``test_mode`` and
the raw reset pins into the reset term of every register behind the reset
synchronizers, so both rules would leave those registers without a gate. In
the functional mode the reset pins reach only the first stage of their
synchronizers, so synthesis loses nothing by leaving the bound out. Layout
and sign-off read ``func.sdc`` with the bound.

An early sign-off run on a placed DEF of this flow read all three modes and
passed its lock, placement, exceptions and constrained checks. Its sdc check
fails on two ports only, because the locked limits give ``ring_out_ready`` no
input budget and ``ring_in_ready`` no output budget (their entries
``ring_out_*`` and ``ring_in_*`` carry only the other direction). The SDC
keeps the 4.5 ns of the interface specification on both.

7 Floorplan and scan check
==========================

``scripts/check_floorplan.tcl`` reads the placed DEF with the flow's settings
and holds it to the rules below. Every rule prints its figure.

============================  ==================================================
Rule                          Limit
============================  ==================================================
Die aspect                    1.6 within 0.002
Utilization at synthesis      53% within 0.5 points
Copy separation               5 um, cell to cell and region to region
Regions                       Every copy cell in its region, shared cells in the band
Macro keep-outs               No cell within 1.08 um of a macro
Macro placement               Orientation, half, outer edge, facing pairs, mirror
Pin sides                     As in section 3
Routing layers                Signals and pins on M7 or below
Bumps                         An M9 strap of the bump's net under every pad
Scan chains                   16 chains, every flop on one, each in one region,
                              balanced to one flop within a region
============================  ==================================================

``make check-floorplan-selftest`` breaks one rule at a time in a copy of the
placed DEF or chain list (a bank turned from R0 to MY, ``dec_valid`` moved to
the east edge, one primary flop moved into the band, one flop handed from
chain 0 to chain 1) and passes only if the check fails on each case, on the
broken rule, and passes on the clean copy. ``make checks-selftest`` does the
same for the flow checks, with an SDC line that names a missing port, an
output left without its budget, two overlapping macros and a cell cut off its
supply.

8 Results
=========

The run recorded here used the RTL of the working tree (``NUM_WARPS`` = 20)
at 4 threads. Synthesis gave 49,925 cells, of which 11,843 are registers. The
timing figures come from the router's timer on placement parasitics with
ideal clocks, with scan flops, clock gates, derates and uncertainty. They rest
on the SRAMs' typical-only views and are estimates.

The table below gives the worst slacks by mode and corner.

=============================  ==========  ==========  ==========
Figure                         func        mbist       shift
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           +93.0       +93.0       +5101
Setup TNS at SS (ps)           0           0           0
Hold WNS at SS (ps)            +35.2       +35.2       +20.5
Hold WNS at FF (ps)            +3.6        +3.6        +3.6
=============================  ==========  ==========  ==========

The specification's target is a setup WNS of -62 ps or better in func and
mbist. The worst func path runs from ``u_primary.u_stack.entry0_warp[4]`` to
``u_primary.u_stack.access_code[63]`` through 20 cells. On an earlier netlist of
the same flow (``NUM_WARPS`` = 16) OpenROAD's timer read the placed DEF with
the same SDC and agreed with the router's within 0.3 ps.

The stages took the times below on a shared 15-core machine.

========================  ==========
Stage                     Time (s)
========================  ==========
Synthesis                 19 to 38
Floorplan and grid        5
Scan replacement          2
Global placement          21 to 53
Stitching                 2
Detailed placement        16 to 28
Flow checks, three modes  8
Floorplan check           13 to 17
Equivalence               24 to 34
========================  ==========

The equivalence self-test takes about 15 minutes, because the search on the
wrong netlist runs long before it gives up. No hold repair runs before clock
tree synthesis. The figures above predate the routability-driven global
placement of section 11, and the back end is described in sections 9 to 13.

9 Clock tree
============

``clock_tree.tcl`` builds the trees of both clocks from the placed design,
with the SS, FF and TT views loaded. ``core_clk`` enters at the south edge and
clocks both copies, the band, the SRAMs and, through the test clock mux
(``u_clk_rst.u_ring_clock_mux``), the ring domain in shift and capture.
``ring_clk`` reaches the same mux through one buffer of its own, and the
registers behind the mux form a small tree that both clocks share.

The tree is built with the settings below.

==============================  ===========================================
Setting                         Value
==============================  ===========================================
Tree cells                      BUFx4, BUFx8, BUFx12 (LVT), root BUFx12
Clock wire estimate             M5 (``set_wire_rc -clock -layer M5``)
Skew bound                      40 ps, none spent on purpose
Slew aim at register pins       60 ps
Slew limit on the clock path    72 ps, for this stage only
Wide rule on gate nets          width and spacing x2 where a gate sees
                                more than 40 ps at TT
SRAM clock buffers              BUFx12, one for each of the 18 pins
Inferred gates                  ICGx4 (LVT) where their flops spread over
                                30 um, ICGx2 (LVT) otherwise
Reach of a gate's leaf          25 um (``gate_leaf_reach``)
==============================  ===========================================

The tree builder eases slew aims that it judges out of reach in a tree of
fair size to 1.6 times their value, as it did with the 40 ps and 45 ps of
release 1.3. Whether it eases them turned on three added ring flops, and the
tree held to 40 ps had 2,958 buffers and 183 ps of skew (run 75), so the
aims are given near the eased values. At the eased 64 ps the registers of
one leaf reached 60.2 ps at TT after routing (run 78), over sign-off's
60 ps, so the aim at the register pins is 60 ps.

Before the tree is built, the flops behind each inferred clock gate are
connected straight to the clock root and the gate is taken off the tree, so
that these flops join leaves like any other flop. The tree builder would
otherwise hang the gates high on trunk nets and balance them coarsely.

The SRAM clock pins are taken off their nets before the tree is built, since
the tree builder would put them on a macro tree of their own. Afterwards each
pin gets a BUFx12 beside its macro, driven from the input net of the nearest
leaf of its copy. Only leaves that the port reaches without a clock gate
serve, so that no SRAM is clocked through a gate.

After the SRAM clock pins are hung, each inferred gate moves to the centroid
of its flops and takes the leaf net that clocks most of them. Where that
leaf's driver stands more than 25 um from the gate, or no leaf clocks any of
its flops, the gate takes the nearest leaf of its region instead. Its flops
then go back behind it. A gate is sized to ICGx4_ASAP7_75t_L where the
bounding box of its flops measures more than 30 um in width plus height, and
to ICGx2_ASAP7_75t_L otherwise, which keeps its delay and the slew at its
flops small.

A tree cell whose registers or gates lie in two regions would clock one copy
from the band. Each minority share of such a cell moves to a twin on the same
input net, and the twin is legalized into its region. Trunk cells that feed
both copies are shared logic and stay in the band. After the split the flow's
grouping runs again, as after every placement step.

The tree builder balances each placement anew, and a small shift of the
placement can leave whole gated branches and SRAM pins 15 to 35 ps off the
register mean (``runs/16_channel_skew.rst``). After legal placement the
stage therefore hangs the ends of the free tree (clock gates, SRAM clock
buffers and leaves that drive no tree cell) by arrival when
``clock_rehang_window`` is above zero, which the repaired grid sets to
27 ps. Every end whose sinks lie further than the window from the register
mean at SS moves to the tree net within 15 um (``clock_rehang_reach``, 40 um
for an SRAM clock buffer) that brings them closest, if that gains 2 ps. Only
a net's driver and its flops count as near, not the ends already hung on it,
and a net with more than 16 pins (``clock_rehang_max_loads``) takes no more.
Without these two rules the many inferred gates let nets grow from end to end
across 50 um. The new driver must serve the same region, a leaf never hangs
on another leaf, and each net takes two new loads a round, for up to 12
rounds (``clock_rehang_rounds``) on fresh estimates. The number of moves goes
to ``clock_tree.rpt``.

The ends step moves whole branches and can leave single leaves and gated
nets far from the mean. The router's own tree repair then evens the tree by
skew alone, without weighing slack, to at most ``clock_repair_skew`` (50 ps)
where it can. It is a command of the router's, so it lies in
``tools/tree_repair.tcl``, which the stage sources from ``TREE_REPAIR``. On
the placement of release 1.3 it took the skew after the tree from 81.2 to
74.7 ps at SS (``runs/23_power_closure.rst``).

The scan chains were stitched before the tree existed. Each chain is then
taken again leaf by leaf, so that a shift path crosses from one leaf to the
next only once per leaf, which cut the hold cells from 9,626 to 3,422. Every
flop keeps its chain, and the last flop stays last. The order is written to
``build/flow/scan_chains_cts.txt``, and the route stage writes that of the
final netlist to ``build/flow/scan_chains_final.txt``.

``clock_report.tcl`` reports the latency of every register and SRAM clock
pin at each corner, midway between early and late arrival, and the clock
gates apart. It holds the figures below. The skew and port register limits
are those of the specification and of sign-off, and the clock pin slew is
the flow's own aim.

==============================================  ==============
Figure                                          Limit
==============================================  ==============
Skew over all core_clk sinks, every corner      80 ps
Port registers off the mean arrival             62.5 ps
Clock pin slew at TT                            60 ps
==============================================  ==============

The layout of release 1.4 (run 84) gives the estimates below, after the
tree stage and on the routed wires.

==============================================  ==============
Figure                                          Estimate
==============================================  ==============
Skew after the tree, SS                         73.9 ps
Port registers off the mean after the tree, SS  33.5 ps
Worst clock pin slew after the tree, TT         62.7 ps
Skew on the routed wires, SS                    76.9 ps
Clock tree buffers after routing                1,408
==============================================  ==============

The trees of releases 1.3 and 1.2 had 1,348 and 2,405 buffers. The slew aim
is missed at a few inferred gates that hang on tall leaves, with 62.7 ps at
the worst gate (77.0 ps in release 1.3), because the tree builder places
leaf buffers only where rows have room, next to the band. Sign-off judges
clock slew at the register pins, where the routed layout of release 1.4
reads 46.0 ps at most at TT.

The trials below hung the inferred gates in other ways and did not serve.
Their figures are the tree stage's estimates, with those of the current flow
for comparison.

=============================================================  ===  =========  =========
Trial                                                          Run  Skew (ps)  Slew (ps)
=============================================================  ===  =========  =========
Each gate held within 25 um of its driver during the rehang    55   110.6      103.3
A buffer of its own in front of each of 127 far gates          56   119.0      73.4
Copy regions opened to the tree builder                        57   125.6      132.6
Gates on the leaves of their flops (layout of run 60)          58   74.9       74.4
Current flow, placement priced for power, tree repair          71   74.7       77.0
=============================================================  ===  =========  =========

10 Timing repair
================

``repair.tcl`` sets ``clock_tree_built`` and reads the SDC of all four modes
(func, mbist, shift, capture) again, so that the port budgets count from the
register nearest the mean arrival of the tree. Each mode is timed at SS and
FF in one run, eight scenes in all. The first mode keeps the corner
scenes, and the others are named ``MODE_CORNER``. Repair then runs as below.

============================  ==============================================
Step                          Setting
============================  ==============================================
Electrical repair             slew, capacitance and fanout limits
Setup repair                  margin 20 ps, LVT and RVT cells
Hold repair                   margin 20 ps, all scenes at once, HB delay cells
Legal placement               cells regrouped by copy before and after
============================  ==============================================

The hold margin is the sign-off goal of 10 ps plus the worst loss measured
between the repair stage's estimate and sign-off's parasitics, 9.7 ps
(run 51). ``make hold-loss HOLD_SPEF_DIR=DIR`` measures that loss, with
``DIR`` the parasitics of a sign-off run on ``final.def``.
``flow/hold_report.tcl`` lists every hold endpoint within 60 ps at FF in
func, shift and capture, once at the repair stage on placement parasitics
and once on the routed layout with sign-off's parasitics.
``scripts/hold_loss.py`` takes the endpoints repaired to within 10 ps of the
margin, finds the worst loss among them and writes the margin that keeps
the goal, rounded up to whole ps, to ``build/flow/hold_loss.rpt``.

The cells barred in synthesis stay barred, and SLVT cells are not loaded.
The bar on the kit's ``*xp*`` cells also covers its HB delay cells, and hold
repair alone is let use them (``hold_delay_cells``), here and on the global
routes. One delay cell stands in for a string of buffers: on the release 1.3
layout 877 delay cells took the place of 1,057 buffers, and the hold cells
drew 0.20 mW over the virus window against 0.34 mW. Half of the hold cells
sit in front of a scan input and switch with the data of the flop before
them in functional mode, so their power counts.

Two settings of the router's own hold for every stage from global placement
on. Its cure of crosstalk is turned off, since no limit asks for it. Power is
priced at 2 and period at 4 in its optimization, so that global placement
lines registers up along their clock and the repairs weigh power, while
period is still priced high enough that setup keeps its slack. Both lie in
``tools/layout_settings.tcl``, which the flow sources from
``LAYOUT_SETTINGS``.

11 Routing
==========

Global placement spreads the cells with regard to routes
(``-routability_driven``), which took the overflow of a placed design from 36
to 11 tracks. Signals route on M2 to M7 and clocks on M4 to M7. The
specification allows M1 too, but M1 holds the cell pins and added only
vertical tracks where the shortage was horizontal. The global route takes the
adjustments below.

=====  ==========  ==========================================================
Layer  Adjustment  Reason
=====  ==========  ==========================================================
M2     0.15        Horizontal, carries the buses along the band
M3     0.25        Vertical, under 40% full
M4     0.15        Horizontal
M5     0.25        Vertical
M6     0.10        Horizontal, the only layer left over the SRAMs
M7     0.25        Vertical
=====  ==========  ==========================================================

``route.tcl`` runs the global route and reads the SDC again, since the
reference register of the port budgets moves with the wires. It repairs setup
(margin 10 ps) and hold (margin 10 ps) on the global routes, with one free
site on each side of the full adders, whose pin density caused the last
overflow of the stack address logic, and routes the touched nets again. On
global routes the router's timer read hold on paths from input ports up to
30 ps better at FF than sign-off did, so every endpoint of an input port with
less than 45 ps of hold at FF gets one more BUFx2 in front of it, where its
setup slack is at least 60 ps (358 endpoints). The
stage stops after the global route unless the overflow is 0 and the setup WNS
of func and mbist is -62 ps or better. It then routes in detail, fills every
row with RVT and LVT fill cells, connects the supplies and writes
``final.odb``, ``final.def`` and ``final.v``, ahead of any extraction.
Extracted timing, the clock report on extracted wires and the router's
violation count close the stage, which fails on any violation.

12 GDS and hand-off views
=========================

``scripts/def_to_gds.py`` runs in KLayout. It reads ``final.def`` with the
platform's technology file and layer map, hands the LEF files to the reader
by absolute path, so that the DEF keeps its vias wherever it lies, and
replaces every cell by its layout from the kit's RVT and LVT cell GDS. The
SRAM models have no layout and stay empty. Any other empty cell, an orphan
cell, or a via of the technology LEF that the wiring names but the layout
lacks stops the step with exit code 1.

``make views VIEW_SPEF_DIR=DIR`` writes the hand-off views below into
``build/handoff/``, and its logs, stamps and run-time constraint copies into
``build/handoff/work/``. ``DIR`` is the ``parasitics`` folder of a sign-off
run on the same ``final.def``, and ``make signoff`` builds the views after
its sign-off run from that run's folder. ``make view-files`` does the same
without the layout stages.

=========================================  ===========================================
File                                       Content
=========================================  ===========================================
``gavial_dcls.gds``                        Copy of ``final.gds``
``gavial_dcls.lef``                        Abstract, occupied layers blocked
``gavial_dcls.v``                          Simulation netlist, no fill, taps or caps
``gavial_dcls_lvs.v``                      LVS netlist, every cell, supplies joined
``gavial_dcls_{SS,FF,TT}.spef``            Sign-off's extracted parasitics
``gavial_dcls_{SS,FF,TT}.lib``             Functional timing model, one run each
``gavial_dcls_shift_{SS,FF,TT}.lib``       Shift-mode model with the scan ports' checks
``gavial_dcls_{func,...}.sdc``             Constraints of each mode, as read behind
                                           the tree
=========================================  ===========================================

The three SPEF files are copies of sign-off's, which hold the same
parasitics because the kit has one set of extraction rules. A model run
stops when its SPEF leaves a net partly annotated. Each timing model is
written in a run of its own corner, since with several corners loaded the
fast model takes the slow clock-to-output delays. It reads a run-time copy of
the constraints without ``set_driving_cell``, which would otherwise be counted
into every arc. The model writer applies the derates of the constraints to
the port checks but not to the delays, so every delay table is scaled after
writing: the early group of each arc and the minimum clock-tree path by
0.95, every other by 1.05, and small margins are added on top: 2 ps on
clock-to-output delays, 2 ps (late) and 3 ps (early) on input-to-output
delays, 5 ps on setup and 14 ps on hold, which cover the residuals of the
model writer (``runs/15_views_signoff_parasitics.rst``). The hold margin was
12 ps up to release 1.2, and the layout of release 1.3 left a residual of
13.1 ps on the hold check of ``dec_instr[7]`` at SS (run 60). The written SDC
names no corner's library on its driving cells, so that it loads with any
one corner. ``make check-views`` holds the views to each other and every
arc of every port to a port table of the routed netlist on the same
parasitics (``doc/checks.rst``).

13 Timing ECO
=============

``eco.tcl`` mends the last violations that sign-off finds on the routed
design. ``ECO_SIGNOFF_DIR`` names a sign-off run on ``final.def``. The stage
reads that run's parasitics of each corner (``parasitics/SS.spef`` and
``FF.spef``) before the constraints, so that the port budgets take the
reference register that sign-off takes. It removes the fill and puts one
BUFx2 in front of every data pin that the run's hold reports show on a
violated path, since the router's timer can read such a path better than
sign-off does. It then repairs setup (margin 0) and hold (margin 5 ps),
legalizes only new and resized cells, deletes the wires of every net whose
pins changed and routes these nets again. It writes ``9_eco.odb``, ``9_eco.def`` and
``9_eco.v`` beside the final views, which it leaves as they are.

14 Released layouts
===================

The main sources and flow build the current design only. Each released
layout is rebuilt from its own release commit, which make exports with
``git archive`` into ``build/release/VERSION`` and builds there with that
tree's own Makefile, at 8 threads by default (``RELEASE_THREADS``). The
functional ECO of release 1.2 therefore stays in its release commit, where
the patches in ``eco/`` change a copy of the 1.1 sources and the ECO stages
place the change into the routed layout of release 1.1. A checkout without
the history fails these targets with a message.

The targets are listed below.

======================  =======  ========================  ============================================
Target                  Commit   Built with                Result
======================  =======  ========================  ============================================
``release-1-0``         12899cd  ``make final``            ``build/release/1.0/build/flow/final.*``
``release-1-1``         ad36ff4  ``make final``            ``build/release/1.1/build/flow/final.*``
``release-1-2``         e6ceb8b  ``make eco-layout``       ``build/release/1.2/build/eco/final.*``, the
                                                           1.1 layout with the ECO
``release-1-2-record``  e6ceb8b  ``signoff run`` of        Rebuilt 1.2 figures held within 2% of those
                                 ``gavial_dcls_eco1``      recorded in ``runs/signoff.csv``
======================  =======  ========================  ============================================

``release-1-2-record`` runs ``release-1-2`` first and then that tree's
sign-off configuration with the checks size, placement, slack, power and
record only. The lock check is left out, since the exported tree carries no
locked files beside it. Release 1.2 was recorded after its release commit,
so this checkout's ``runs/signoff.csv`` is copied into the exported tree for
the record check. On the rebuilt 1.2 layout the record check passed 9
of 9 (run 49).

``make signoff`` runs ``release-1-2`` and ``frozen-pins-check`` before the
layout of the current design, and signs that layout off with
``signoff/gavial_dcls_lp.toml``. The configuration includes the locked
limits of ``signoff/gavial_dcls_lp.limits.toml``, among them the power
window from 589.375 to 3,589.375 ns. Its ``[frozen]`` table holds the
ports, pins, pin order and outline, and the M8, M9 and V8 layers, to the
rebuilt 1.2 layout.

15 Back-end results
===================

The figures below are those of release 1.4, built by ``make signoff`` on a
clean clone of commit fb97cce at 8 threads (run 84,
``runs/25_release_1_4.rst``). The routed design has 55,411 standard cells
by the flow's count, 5,573 of them buffers, and no SLVT cell. Its cells and
macros fill 60.2% of the core, without taps, fill and decaps. The clock tree
stage moved 103 tree ends by arrival.

The clock tree gives the figures below, from the own skew script on
sign-off's parasitics.

==============================================  =========  =========
Figure                                          SS         FF
==============================================  =========  =========
core_clk latency of the sinks (ps)              296..371   160..205
Skew over all core_clk sinks (ps)               75.4       44.9
Port registers off the mean arrival (ps)        37.9       20.9
==============================================  =========  =========

The table below gives sign-off's worst slacks in ps.

=========  ========  =========  ========  ========  =========  ========
Mode       Setup SS  Setup TT   Setup FF  Hold SS   Hold TT    Hold FF
=========  ========  =========  ========  ========  =========  ========
func       +60.1     +247.5     +333.9    +41.6     +30.4      +16.2
mbist      +60.1     +247.5     +333.9    +41.6     +30.4      +16.2
shift      +4577     +4870      +5023     +41.6     +30.4      +16.2
capture    +4625     +4904      +5053     +41.6     +30.4      +16.2
=========  ========  =========  ========  ========  =========  ========

The global route ended without overflow, and detailed routing without a
violation. No timing ECO was needed.

The stages of run 84 took the times below at 8 threads on a 15-core
machine, with CI running beside them, about 5 minutes from synthesis to the
GDS.

==============================  ==========
Stage                           Time (s)
==============================  ==========
Synthesis                       8
Floorplan to placed design      21
Clock tree and reports          47
Repair                          65
Global route to final netlist   136
GDS                             12
Whole sign-off                  1,533
Hand-off views                  24, and 6 to 7 a model
Port tables of check-views      13 to 28 a table
==============================  ==========

The figures rest on the SRAMs' typical-only views. A sign-off ECO result is
written to ``9_eco.def`` and is not signed off as such, since sign-off reads
``final.def``.
