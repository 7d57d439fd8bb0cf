===============================
Gavial-DCLS block specification
===============================

1 Design
========

Gavial-DCLS is the dual-core-lockstep warp scheduler of an ASIL-D automotive
GPU. The GPU has four shader cores with four schedulers each, so the chip
carries sixteen instances of this block. It is one flat ASAP7 block,
``gavial_dcls``, clocked at 800 MHz. What is seen at its ports and registers
is specified in the interface specification, and this document gives the
structure behind it: units, pipeline, lockstep alignment, clocks and modes,
floorplan, power, test and the keyed fault clear.

2 Units
=======

The top holds the units below. Each scheduler copy is one module instantiated
twice, as ``u_primary`` and ``u_shadow``.

===================  ====================  ==================================================
Instance             Module                Function
===================  ====================  ==================================================
``u_input``          ``input_stage``       SEC-DED encoder at the west pins, input register,
                                           parity over valid and warp, injection, two-stage
                                           delay line to the shadow
``u_east_delay``     ``east_delay``        Two-stage delay to the shadow of the accepted
                                           releases and outcomes, ``iss_ready`` and every
                                           core control event
``u_primary``,       ``sched_copy``        One scheduler copy
``u_shadow``
``.u_ibuf``          ``instr_buffer``      Four 64x64 two-port SRAMs, pointers, read data
                                           register, correction, head registers
``.u_stack``         ``div_stack``         One 256x64 single-port SRAM, masks and top levels
                                           in flops, depths, two-entry outcome queue
``.u_score``         ``scoreboard``        Four slots a warp, release matching, signature
``.u_select``        ``issue_select``      Oldest-ready selection by age matrix
``.u_issue``         ``issue_stage``       Output register and two-entry skid buffer
``.u_mbist``         ``mbist_engine``      March C- over the copy's five SRAMs
``u_compare``        ``lockstep_compare``  Two-stage delay of the primary vector, compare,
                                           category masks, sticky fault flag
``u_ring``           ``ring_node``         Ring node on ``ring_clk``, registers, handshake
                                           crossings to the core domain
``u_clk_rst``        ``clock_reset``       Reset synchronizers, test clock mux
===================  ====================  ==================================================

SRAMs, clock gates, the test clock mux, the reset bypass and synchronizers
stand behind the wrappers ``sram_2p_64x64`` (``fakeregfile_64x64``),
``sram_sp_256x64`` (``fakeram_256x64``), ``clock_gate`` (ICG cell, test
enable on ``scan_en``), ``clock_mux``, ``reset_mux`` and ``sync_2ff``. Every register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

3 Pipeline
==========

The table below follows an instruction to an idle, ready warp. Edge 0 is the
west capture edge.

=====  =========================  =========================  ===========================
Edge   Primary                    Shadow                     Comparator
=====  =========================  =========================  ===========================
0      Input register (encoded)
1      SRAM write                 Delay stage 1
2      SRAM read address          Delay stage 2
3      Read data register         SRAM write
4      Head register, corrected   SRAM read address
5      Grant register             Read data register
6      Output register, east      Head register
7                                 Grant register             Primary vector, delay 1
8                                 Output register            Primary vector, delay 2
9                                                            XOR and first OR level
10                                                           ``fault_flag`` register
=====  =========================  =========================  ===========================

The issue latency is 6 cycles against the specification's 8, and the fault
latency is 4 cycles against its 5. The grant register holds the granted warp
as a one-hot vector. The head of that warp is emptied at the grant edge, and
its data, which stays in place until the next refill three cycles later at the
earliest, is multiplexed into the output register at the next edge together
with the mask and redirect from the stack.

4 Lockstep alignment
====================

The shadow sees everything that the primary sees exactly two cycles later.
Each copy has the same two input views of the west link:

- ``accept``: the transfer taken at this edge (valid and warp), which the
  ready counters use;
- ``write``: the registered, encoded instruction, written to the SRAM at the
  next edge.

The primary takes ``accept`` from the pins and ``write`` from the input
register. The shadow takes ``accept`` from delay stage 1 and ``write`` from
delay stage 2. Releases, outcomes and ``iss_ready`` reach the primary's own
input registers from the pins and the shadow's through ``u_east_delay``. The
synchronized core reset, the BIST request and every configuration or command
word from the ring reach the shadow through the same two stages. The shadow
therefore enters and leaves reset and BIST two cycles after the primary, and
its engines start two cycles later.

The comparator's delay registers and compare enable are arranged so that no
difference is reported while either copy is in reset, and so that every cycle
in which both copies run is compared.

The compare vector of one copy, at 16 warps, is listed below.

==================================  =====
Part                                Bits
==================================  =====
Output register                     118
``dec_ready``                       16
``wb_ready``, ``br_ready``          2
Scoreboard and stack signature      32
Applied release (valid, warp, reg)  11
Applied outcome (valid, warp,       6
split)
Uncorrectable and protocol flags    2
Total                               187
==================================  =====

The signature is a 32-bit XOR fold of every slot's valid bit and register,
every warp's stack depth, and the branch and refill waits, taken from
registers. The comparator therefore takes 374 bits.

5 Clocks, resets and modes
==========================

``core_clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns, asynchronous to it. In
test mode the clock mux puts the ring domain on ``core_clk``, so one clock
shifts every chain at 10 ns and no lock-up latch is needed. Each reset passes
through its own two-flop synchronizer, which ``test_mode`` bypasses.

Control from the ring reaches the core, and status returns, as whole words
qualified by a toggle that crosses through ``sync_2ff``. The receiving side
takes the word in the cycle after it sees the toggle change, and the sending
side holds the word until the toggle has returned. The reset of each domain is
also passed to the other through ``sync_2ff``.

The sign-off modes are listed below.

=========  ===========  ==========  =============================================
Mode       core_clk     ring_clk    Case analysis
=========  ===========  ==========  =============================================
func       1.25 ns      10 ns       ``test_mode`` = 0, ``scan_en`` = 0
shift      10 ns        not used    ``test_mode`` = 1
mbist      1.25 ns      10 ns       ``test_mode`` = 0, ``scan_en`` = 0, BIST select 1
capture    10 ns        not used    ``test_mode`` = 1, ``scan_en`` = 0
=========  ===========  ==========  =============================================

In shift mode ``scan_en`` is timed with the scan ports' budget of 4.5 ns,
because it changes between shift and capture within one cycle. The capture
mode times the scan capture cycle. The ring flops are then clocked
by ``core_clk`` through the mux, so the handshake words between the domains
become same-clock paths whose setup and hold must be met.

Uncertainty is 35 ps for setup and 8 ps for hold on every clock. Setup is
signed off at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, and the
typical-only SRAM views carry a 10% derate.

6 Floorplan
===========

The outline is a rectangle 1.6 wide by 1 tall, sized so that the standard
cells and macros fill 53% of the core. It is fixed at RTL freeze from the
measured area. The macros take 3,277 um2 (eight 64x64 macros of 8.36 by
28.0 um and two 256x64 macros of 16.72 by 42.0 um). With the planned 8,000 um2
of standard cells the core is near 185 by 115 um, and the measured figures of
each run are kept in runs/.

The primary copy occupies an exclusive region across the north half and the
shadow a mirrored region across the south half. A common band about 11 um tall
between them holds the input stage at the west end, the ring node in the
middle, and the east delay and comparator at the east end. Every cell of a
copy, its repair and clock buffers included, lies in its own region, and the
band holds shared logic only. The regions stay at least 5 um apart, as the
safety analysis's common-cause rule requires, and the distance is measured
cell to cell on the final layout.

Each copy's four instruction SRAMs stand along its outer die edge in the
western half, in two facing pairs (MY and R0) that share a pin channel,
because the macros' pins are all on one edge. Its stack SRAM stands along the
outer edge in the eastern half, with its pins facing west toward the selection
logic. The shadow's macros mirror the primary's (MX). The pins are placed by
edge as listed below.

=========  =====================================================================
Edge       Pins
=========  =====================================================================
West       ``dec_*``, opposite the common band
East       ``iss_*`` in the north half; ``wb_*``, ``br_*`` and ``fault_flag``
           near the band
South      Ring, scan, ``test_mode``, clocks and resets, near the centre
=========  =====================================================================

7 Power
=======

7.1 Grid
--------

Standard cells have M1 and M2 rails. M5 and M6 straps join the rails and the
macros' M4 pins, M7 straps carry current down from a mesh on M8 and M9, and
signals route on M1 to M7. The bumps form one array at a 50 um pitch, VDD and
VSS alternating in a checkerboard, so each rail has four bumps over the block
and its nearest bumps are 70.7 um apart diagonally. The first VDD bump sits
25 um in from the die's lower-left corner in x and y, and the chip places
every instance on that phase. Each bump is a 16 um square pad that lands on
every M9 strap of its own net lying wholly under it.

The M8 and M9 straps are 2 um wide, alternate between VDD and VSS on one
lattice, and stand 1 um apart where the pitch is halved. The grid is given
below for the base design of section 7.3 and after the repair of section 7.4.

=====  ==========  =====================  ==========================================
Layer  Width (um)  Pitch (um)             Repaired grid
=====  ==========  =====================  ==========================================
M1     0.018       0.54                   Rails, unchanged
M2     0.018       0.54                   Rails, unchanged
M5     0.120       5.4                    Unchanged
M5     0.120       2.16 over each SRAM    1.08 over each SRAM
M6     0.288       5.4                    Unchanged
M7     0.544       10.8                   Unchanged
M8     2.0         12 per rail            6 per rail over the whole die
M9     2.0         12 per rail            6 per rail over the whole die
=====  ==========  =====================  ==========================================

7.2 Analysis power
------------------

Static IR drop must stay within 3% at 1.25 times the virus power. Static drop
is linear in load current, so the drop at the virus power itself is held to
3% / 1.25 = 2.4%, which sign-off judges on each rail. The power is that of
the final netlist with extracted parasitics under the virus run of the
testbench at the TT corner.

Each SRAM draws exactly its specified power in the analysis, 1.2 mW for a
64x64 two-port macro and 2.0 mW for a 256x64 macro at 800 MHz. Sign-off adds
these figures to whatever power the macro's Liberty carries, and the kit's
SRAM models carry power tables of their own (1.345 pJ on each clock edge,
4.3 mW for a 64x64 macro under the virus load). Sign-off therefore reads
copies of the kit's SRAM Liberty without power groups, which are otherwise
equal to the kit's files (``make macro-views``). With the kit's power tables
added, sign-off analysed 72.0 mW and the drop read 3.29% on VDD in run 22;
that figure is kept for information only.

7.3 Base grid
-------------

The base grid is sized from the average current density at the analysis
power. The figures below take the 35.8 mW of run 27, which is 51.1 mA on each
rail and 2.43 uA/um2 over the 21,068 um2 die. Each of a rail's four bumps
feeds about 5,270 um2, a disc of radius R = 41 um, with 12.8 mA. Sign-off
gives M8 and M9 0.401 ohm per square.

A mesh of 2 um straps of one rail every p microns on both layers spreads the
current like a sheet of 0.401 p / 2 ohm per square. A uniformly loaded disc
fed over a pad of radius r0 = 8 um drops I R_s (ln(R / r0) - 0.5) / 2 pi at
its rim, which is 0.46 p mV here. Half of the 16.8 mV allowed at the virus
power is given to the mesh, which bounds p at 18 um. The base grid takes
p = 12 um, a multiple of the 6 um lattice on which each pad covers at least
one whole strap of its net, and so keeps a margin of 1.5 for a workload
above the present virus run. The mesh then drops about 5.5 mV.

The layers below the mesh carry each strap's share sideways over half the
distance to the next strap of the layer above. At the average density this
adds about 0.35 mV on M7, 0.25 mV on M6, 0.18 mV on M5 and 0.07 mV on the
rails, about 0.9 mV in all. The rest of the bar, near 10 mV, is left for the
places where the density is several times the average.

==================  ==========================  =====================================
Part                Base grid                   Drop at the average density
==================  ==========================  =====================================
M8 and M9 mesh      2 um, 12 um per rail        5.5 mV
M7                  0.544 um every 10.8 um      0.35 mV
M6                  0.288 um every 5.4 um       0.25 mV
M5                  0.120 um every 5.4 um       0.18 mV
Rails               M1 and M2                   0.07 mV
Left for hot spots                              10 mV of the 16.8 mV bar
==================  ==========================  =====================================

7.4 Hot-spot repair
-------------------

The virus current is not spread evenly. The common band holds the
comparator, the selection multiplexers and most clock leaf buffers at 2.5 to
4 W/mm2 against 1.7 W/mm2 on average, the logic along the pin edge of bank 3
of each copy draws about as much, and the western SRAMs and the band's west
end are the farthest loads from their rails' bumps. The base grid's drop map
(run 28) puts its worst spots there. They are cleared locally, never by a
lower workload, as the table in section 7.1 gives. The M8 and M9 pitch was
first halved only over the band's rows and over the columns of the band's
hot west and middle part and of the western SRAMs (release 1.0). At the
design point of section 7.6 the worst spots moved to the east pin edge of
the stack SRAM in the north-east, outside those bands, so the pitch of both
layers is now halved over the whole die, which costs no signal track. The
M5 pitch is halved over every SRAM, and each clock leaf buffer keeps eight
free sites on either side, so that the leaf buffers of neighbouring clusters
no longer stand side by side. M7 keeps the base pitch, which leaves half of
the M7 tracks of the earlier uniform mesh to signals. Half-pitch M5 straps over the pin channel of banks 2 and 3
clear the last spot at the virus power, the read and ECC logic along the pin
edge of bank 3. They shift the routability-driven placement a little, and
the clock tree built on the shifted placement hung a third more of the clock
gates one level deeper and missed the 80 ps skew limit in release 1.0. The
clock tree stage therefore hangs the ends of the tree whose sinks lie more
than 27 ps from the register mean on a nearby tree net of better arrival.
The drop before and after is recorded in ``runs/10_power_grid.rst`` and
``runs/14_design_point.rst``, and the skew in ``runs/16_channel_skew.rst``.

7.5 Flop toggle budget
----------------------

The final netlist holds 11,843 flops, all of them scan flops. In the virus
workload one packet issues every cycle, so the state held for each warp
changes for one or two warps a cycle, and several groups cannot change at
all. The table below gives each register group of the final netlist, its
flops, and the most of them that can change in a cycle of the workload. A
group of the copies is counted over ``u_primary`` and ``u_shadow`` together,
and its registers are named inside the copy.

=============================  ==============================================  ======  =======  ===============================================
Group                          Registers                                       Flops   Most a   Limited by
                                                                                       cycle
=============================  ==============================================  ======  =======  ===============================================
Heads                          ``u_ibuf.g_head[*].data``                        2,240     112   One head refilled for each packet
Bank read registers            ``u_ibuf.g_bank[*].read_data``                     512     128   One SRAM read for each refill
Pointers and fill counts       ``u_ibuf.g_warp[*]`` tail, head pointer, fill      480      32   One write, one read and two fill counts of
                                                                                                4 bits
Buffer flags                   ``u_ibuf.g_warp[*]`` read flags, valid, ready      160      12   One flag raised and one cleared, ready held
Bank arbiters                  ``u_ibuf.g_bank[*].higher``                         40       8   One bank grants, 4 bits of its mask move
Buffer error registers         ``u_ibuf.ecc_*``                                    24       0   No error in the workload
Slots                          ``u_score.g_warp[*].g_slot[*].pending``            960      12   One slot allocated for each packet
Slot valid and match           ``u_score.g_warp[*].valid``, ``matched``           200       8   One slot taken and one released
Applied release                ``u_score.applied_*``                               24      24   Loaded from the release pins every cycle
Signature                      ``u_score.signature``                               64      32   No more bits than the 16 state bits that
                                                                                                change
Scoreboard ready and range     ``u_score.ready``, ``range_error``                   4       0   Ready held, no protocol error
Age matrix                     ``u_select.g_row[*].g_pair[*].first``              380      38   The 19 pairs of the refilled warp
Grant                          ``u_select.grant``                                  40       4   One-hot
Output register                ``u_issue.entry0``, ``valid0``                     238     236   Every packet field, valid held
Skid entries                   ``u_issue.entry1``, ``entry2``                     476       0   Loaded only while ``iss_ready`` is low
Top levels                     ``u_stack.g_warp[*].top``                        2,240     112   One top loaded for each use of the SRAM port
Active masks                   ``u_stack.g_warp[*].mask``                       1,280      64   One mask loaded for each ``.pop`` or split
Depths, waits and refill       ``u_stack.g_warp[*]`` depth, waits, refill         360      28   One depth, two waits, three refill stages
Outcome queue                  ``u_stack.entry0_*``, ``entry1_*``, ``ready``      250     248   One outcome a cycle, through one or both
                                                                                                entries
Stack port register            ``u_stack.access_*``                               148     148   Loaded for each use of the port
Stack read register            ``u_stack.read_data``                              128     128   One SRAM read a cycle
Applied outcome and warps      ``u_stack.applied_*``, ``range_*``,                 40      34   Outcome warp and split, outcome pin warp,
                               ``ecc_*``, ``refill_warp``                                       refill warp
Memory BIST                    ``u_mbist``                                        130       0   Idle outside memory BIST
Copy errors and injection      ``inject_*``, ``event_*`` and error flags          160       0   No injection and no error
Input register and delay line  ``u_input`` input and stage registers              213     210   Three stages of code, warp and parity, valid
                                                                                                held
Input injection                ``u_input`` armed flags, bit numbers                13       0   No injection
East delay, link stages        ``u_east_delay`` release, outcome, ready           150      148  Loaded from the pins every cycle,
                                                                                                ``iss_ready`` held
East delay, control and reset  ``u_east_delay`` others                             38       0   No ring command
Compare delay                  ``u_compare.primary_delay1``, ``2``                388     306   153 of the 194 vector bits, readies and flags
                                                                                                held, signature as above
Compare, log and counters      ``u_compare`` others                                89       0   No fault and no error
Ring node                      ``u_ring``                                         370      46   Ring-domain flops change at most once in 8
                                                                                                core cycles, the others on a command
Reset synchronizers            ``u_clk_rst``                                        4       0   Reset held
Total                                                                          11,843   2,118
=============================  ==============================================  ======  =======  ===============================================

The groups allow at most 2,118 flop changes a cycle, an average toggle of
17.9%, while the 30% target of section 9 needs 3,553. The sum takes every
group at its own maximum in the same cycle, which no workload reaches,
because a packet is either a push or ``.pop`` or an instruction that may
write a register, and the stack SRAM port serves either the granted push or
``.pop`` or the outcome queue. A workload with a push or ``.pop`` in every
cycle, as the virus is defined, leaves the slots and the outcome queue idle
and changes the active masks only by unwinding splits made before it, so
over a long window it is bounded at 1,754 changes a cycle (14.8%). The heads,
top levels, masks and slots hold 6,720 of the flops and allow 300 changes a
cycle between them (4.5%), and the skid entries, error, injection and BIST
registers cannot change at all. The 30% target therefore cannot be met by
any workload on these registers. The virus run measures 11.4% on the final
netlist (run 41, release 1.1).

7.6 Grid design point
---------------------

The virus run cannot reach the 30% flop toggle of section 9 (section 7.5),
so the grid is sized for that activity by estimate. Its design point is the
drop at 30% flop toggle, and it must stay within 3% on each rail at 1.25
times the power of that case, the same bar that section 7.2 sets for the
virus power. The estimate is ``make ir-estimate`` (``flow/ir_estimate.tcl``
and ``scripts/ir_estimate_report.py``), which solves the routed grid with
the router's static analysis in three activity cases at the TT corner.

===========  ==================================================================
Case         Activity
===========  ==================================================================
Virus        Every pin from the virus run's SAIF
Virus flops  Ports, SRAM pins and flop outputs from the SAIF, the logic
             propagated by the timer
30% toggle   Ports and SRAM pins from the SAIF, every flop output at 0.3
             transitions a core cycle with a duty of 0.5, the logic propagated
===========  ==================================================================

The estimate rests on the assumptions below.

- The flop outputs exclude the SRAMs' read data, which keep their SAIF
  activity.
- The timer propagates activity through each gate from its Liberty function
  with its inputs taken as independent, and counts no glitch.
- A clock gate passes the clock at its enable's propagated probability. The
  enables come from flops, so at 30% toggle the gates pass the clock in most
  cycles, against 4% in the virus run.
- Each SRAM draws its specified power of section 7.2 plus the switching of
  the nets that it drives.
- The parasitics are sign-off's TT extraction of the same layout, and the
  feed points are those of sign-off (``signoff/bumps.toml``).

The figure held to the bar compares like with like. Sign-off's worst drop of
each rail at the virus power is scaled by the ratio of the worst drop of the
30% case to that of the virus flops case, since both propagate the logic by
the same timer and differ only in the flop activity. The ratio of the 30%
case to the virus case, which scales against the simulated activity and also
carries the timer's propagation model, is reported beside it for
information. ``make signoff`` fails when the held figure exceeds 3% at 1.25
times on either rail.

The design point is an estimate. Sign-off's ``ir`` check at the virus power
stays the signed-off figure, and the toggle target stays a listed miss.

8 Test
======

Every flop is a scan flop on one of 16 chains. Each chain stays within one
region (primary, shadow or band), the chains are balanced to within one flop
inside each region, and the longest chain sets the shift time. The scan flop
(SDFH) has only an inverted output, so the data inverts between cells, and the
shift simulation accounts for it. Clock gates take ``scan_en`` on their test
enable, so every gated register shifts.

Memory BIST covers all ten SRAMs, each copy's engine testing its own five.
Error injection from the ring can flip one or two bits of an encoded word in
either copy, or one data bit of the shadow's delayed input, which exercises the
SEC-DED paths, BIST failure reporting and the comparator.

9 Targets
=========

The targets of the specification and where each is measured are listed below.

================================================  ===================================  ==============================
Target                                            Figure                               Measured by
================================================  ===================================  ==============================
Setup and hold in every mode                      slack                                Sign-off
Static IR drop, 3% at 1.25 times virus power      ``ir_drop_pct`` at most 2.4          Sign-off and own map script
Throughput, one issue a cycle                     ``bench_issue_mips`` at least 800    Testbench goal
Issue latency, 8 cycles                           ``bench_issue_latency_cycles``       Testbench goal
Fault latency, 5 cycles                           ``bench_fault_latency_cycles``       Testbench goal
Virus flop toggle, 30% a cycle                    average flop toggle                  Own script
Core clock skew, 80 ps                            skew over every core sink            Own script
Port registers within 5% of the period            port skew                            Sign-off
SLVT share, 28% of cells                          share                                Own script
Copy separation, 5 um                             least distance, cell to cell         Own script
Outline 1.6:1 and 53% utilization                 aspect, utilization                  Own script
================================================  ===================================  ==============================

10 Keyed fault clear
====================

10.1 Rule
---------

A ``FAULT_CLEAR`` write acts only when it carries a key and the node's own
``ring_id``, and it clears only the categories, log and counts that it
names. The comparator loads its category and flag registers as below.
``fault_clear`` is the one-cycle pulse of an accepted clear and
``fault_clear_select`` its selection, both from ``u_ring``.

::

   categories_next = (categories & ~fault_clear_select[3:0]) | raise
   categories     <= categories_next
   flag           <= (flag & ~fault_clear) | |(categories_next & ~fault_mask)

The error log and its count are cleared when ``fault_clear_select[4]`` is
set, and both corrected-error counts when ``fault_clear_select[5]`` is set.
The flag therefore does not follow the mask down. It falls only at an
accepted clear that leaves no unmasked category set, and at a core reset.
The interface specification works out the cases in section 6.3.

The selection is loaded at the same edge as the ``fault_clear`` pulse, so a
clear reaches the core with the latency of the other ring commands, and a
mask write that shares its control word acts in the same cycle. The version
field of ``ID`` reads 2.

10.2 Clear word
---------------

A clear carries its categories in bits 3:0, the log in bit 4, the corrected
counts in bit 5, the node in bits 11:8 and the key 0xC1EA in bits 31:16
(interface specification, section 7.2). The categories stand at their bit
positions in ``FAULT_STATUS``, so software writes back the categories that it
has read and handled.

The key has 16 bits, eight of them set. The fields of ``FAULT_MASK``,
``INJECT`` and ``BIST_CTRL`` use none of bits 30:16, and only the arm of
``INJECT`` uses bit 31, so a value written to them with its unused bits at 0
lies at least seven bits from the key. A write meant for another register
whose address is corrupted onto 0x03 is therefore not taken for a clear, and
random data matches the key once in 65,536 writes. The node field catches a
clear that a flipped header bit delivers to another instance, because that
instance compares bits 11:8 with its own ``ring_id``.

10.3 Registers
--------------

The selection is held in the registers below, all in ``u_ring``.

==========================  ======  ====  ==================================================
Register                    Domain  Bits  Function
==========================  ======  ====  ==================================================
``clear_select_pending``    Ring    6     Selections of the accepted clears written since
                                          the last control word, ORed, dropped with the
                                          pending clear
``control_clear_select``    Ring    6     Selection carried in the control word beside the
                                          clear toggle
``clear_select_pulse``      Core    6     Selection beside the ``fault_clear`` pulse, which
                                          drives ``fault_clear_select``
==========================  ======  ====  ==================================================

The ring node accepts a clear by comparing data bits 31:16 with the key and
bits 11:8 with ``ring_id``. The control word that crosses to the core is 29
bits wide with the selection, and it is qualified by its toggle, so the
one-period bound on the crossings covers the selection as well.
``lockstep_compare`` takes ``fault_clear_select`` as an input and holds no
register for it. The flop counts of section 7.5 leave out these 18 flops.

10.4 Weaknesses
---------------

The rule leaves the weaknesses below.

- Ring flits carry no check bits, because check bits would change the ring
  ports.
- A corrupted ``FAULT_MASK`` write can mask a later fault.
- A flipped bit in the category field of a clear whose key and node are
  intact clears the wrong category.
- A clear whose address bit 1 flips lands on ``FAULT_MASK`` and masks the
  categories that it meant to clear. The flag stays high, because the clear
  did not act and a mask write never lowers it, and the write response
  carries address 0x01.
- A second event of a category that is raised between the status read and a
  clear naming that category is absorbed by the clear, unless it falls in
  the clear's own cycle. A second lockstep mismatch leaves no log entry to
  show it.
