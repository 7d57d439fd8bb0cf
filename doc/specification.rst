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
floorplan, power and test.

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
shift      10 ns        not used    ``test_mode`` = 1, ``scan_en`` = 1
mbist      1.25 ns      10 ns       ``test_mode`` = 0, ``scan_en`` = 0, BIST select 1
capture    10 ns        not used    ``test_mode`` = 1, ``scan_en`` = 0
=========  ===========  ==========  =============================================

The capture mode times the scan capture cycle. The ring flops are then clocked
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

Standard cells have M1 and M2 rails. M5 and M6 straps join the rails and the
macros' M4 pins, and M7 straps carry current down from a mesh on M8 and M9.
Signals route on M1 to M7. The bumps form one array at a 50 um pitch, VDD and
VSS alternating in a checkerboard, so each rail's nearest bumps are 70.7 um
apart diagonally. The first VDD bump sits 25 um in from the die's lower-left
corner in x and y, and the chip places every instance on that phase. Each bump
is modelled as source points on the M9 straps under a 16 um square pad.

Static IR drop must stay within 3% at 1.25 times the virus power. Static drop
is linear in load current, so the drop at the virus power itself is held to
3% / 1.25 = 2.4%. SRAM power for the analysis is 1.2 mW for each 64x64 macro
and 2.0 mW for each 256x64 macro at 800 MHz. Hot spots are expected at the
comparator, the selection multiplexers and the macros, and are cleared by
local straps, via arrays and spread clock buffers, never by lowering the
workload.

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
