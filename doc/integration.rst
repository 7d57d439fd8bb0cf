=================================
Gavial-DCLS integration datasheet
=================================

1 Block
=======

Gavial-DCLS is the dual-core-lockstep warp scheduler of an ASIL-D automotive
GPU, delivered as one flat ASAP7 hard block, ``gavial_dcls``. The GPU has four
shader cores with four schedulers each, so the chip carries sixteen instances.
Each instance takes decoded instructions on its west edge, issues warp
instructions on its east edge, and is configured and tested over a register
ring on its south edge. The block is built with ``NUM_WARPS`` = 20, so warp
numbers are 5 bits wide and ``dec_ready`` has 20 bits.

The main figures of the delivered layout are listed below for release 1.4,
which sign-off judged in run 84, beside those of releases 1.3 (run 73) and 1.2
(run 46). Release 1.4 keeps the ports, pins, outline and top grid of releases
1.2 and 1.3 and mends the ring node's crossings through a reset of either
domain and the timing of ``scan_en`` in shift mode (release note, section 1).
The runs are listed in ``runs/README.rst``, and run 84 is recorded in
``runs/25_release_1_4.rst``. The figures of releases 1.1 and 1.0 are in the
release note.

==============================  ============================  ============================  ============================
Figure                          Release 1.4 (run 84)          Release 1.3 (run 73)          Release 1.2 (run 46)
==============================  ============================  ============================  ============================
Outline                         183.600 x 114.750 um          183.600 x 114.750 um          183.600 x 114.750 um
                                (21,068 um2)                  (21,068 um2)                  (21,068 um2)
Core clock                      800 MHz (1.25 ns)             800 MHz (1.25 ns)             800 MHz (1.25 ns)
Ring clock                      100 MHz, asynchronous         100 MHz, asynchronous         100 MHz, asynchronous
Throughput                      800 M warp instr./s           800 M warp instr./s           800 M warp instr./s
Issue latency                   6 cycles                      6 cycles                      6 cycles
Fault latency                   4 cycles                      4 cycles                      4 cycles
Worst setup slack, every mode   +60.1 ps (func, SS)           +72.6 ps (func, SS)           +94.4 ps (func, SS)
Worst hold slack, every mode    +16.2 ps (FF)                 +11.5 ps (FF)                 +12.4 ps (capture, FF)
Power, virus window             32.78 mW                      32.70 mW                      36.58 mW (run 48)
Flops                           11,864                        11,861                        11,861
Clock gates                     483 (361 inferred)            482 (360 inferred)            122
Cells, without taps and fill    55,923                        55,561                        61,543
SRAM macros                     Eight 64x64 two-port, two     The same                      The same
                                256x64 single-port
==============================  ============================  ============================  ============================

The worst setup path of release 1.4 runs from ``dec_instr[16]`` into the input
register, and its worst hold path is the scan path from
``u_shadow.u_ibuf.g_head[0].data[46]`` to the scan input of
``u_shadow.u_ibuf.g_head[5].data[41]``, with +16.2 ps at FF in every mode.
Those of release 1.3 ran from ``dec_instr[54]`` into the input register and
along the scan path from ``u_primary.u_ibuf.g_head[0].data[34]`` to
``u_primary.u_ibuf.g_head[8].data[32]`` (+11.5 ps). The worst setup path of
release 1.2 runs from ``dec_warp[1]`` into the input register. The worst hold
path of release 1.2 runs from ``ring_in_data[5]`` to
``u_ring.clear_select_pending[5]``, with +12.4 ps in capture mode and +16.3 ps
in func mode at FF.

Port behaviour and registers are defined in the interface specification. This
datasheet gives what the chip needs to place, feed, clock, connect and test
the sixteen instances. Releases 1.4, 1.3 and 1.2 are commits 3699ba3, 2883563
and e6ceb8b. Release 1.4 passed every check of sign-off and met every goal,
and section 12 lists the own check that stays open. The function described
here is that of release 1.4, and the release note gives how earlier releases
differ. Every figure of release 1.4 in this datasheet was measured on the 1.4
layout in run 84, every figure of release 1.3 on the 1.3 layout in run 73, and
every figure of release 1.2 on the 1.2 layout in run 46, unless the text names
another run.

2 Views and placement
=====================

``make views`` writes the hand-off views below into ``build/handoff/``.

=====================================  ==============================================
File                                   Content
=====================================  ==============================================
``gavial_dcls.gds``                    Layout, with the SRAMs as empty cells
``gavial_dcls.lef``                    Abstract, M1 to M9 blocked over the outline
``gavial_dcls.v``                      Routed netlist without fill and tap cells
``gavial_dcls_lvs.v``                  Routed netlist of every cell, with supplies
``gavial_dcls_{SS,FF,TT}.lib``         Timing model of the func mode at each corner
``gavial_dcls_shift_{SS,FF,TT}.lib``   Timing model of the shift mode, which times
                                       the scan ports
``gavial_dcls_{SS,FF,TT}.spef``        Sign-off's extracted parasitics
``gavial_dcls_MODE.sdc``               Constraints of func, mbist, shift and capture,
                                       as read after the clock tree
=====================================  ==============================================

The models are written from the parasitics that sign-off judged, with small
margins (``doc/flow.rst``, section 12). ``make check-views`` holds these
views to each other (ports, pin layers and edges, die, supplies) and every
arc and check of every port bit of the models to the routed netlist timed on
the same parasitics, and fails on any arc that is optimistic, early or late,
at any corner. ``make signoff`` writes the views from the layout that it
signs off and from that sign-off's parasitics. In run 84 the check passed on
all 17 views of release 1.4, and none of the 8,862 arcs and checks of the six
models was optimistic. The shift models carry the setup and hold checks of
``scan_en``.

The abstract blocks every metal layer over the whole outline, so the chip
routes nothing across an instance and reaches it only at its pins. Signal pins
stand on M4 on the west and east edges and on M5 on the south edge. The north
edge has no pins. The supply pins are the block's M9 straps (section 4).

The grid was designed and analysed with the block in R0 only. Every instance
is therefore placed unrotated and unmirrored, and on the phase of the bump
array that section 4 gives.

3 Pins
======

Buses are grouped in the pin table, and the budgets count from the mean clock
arrival at the block's own port registers. The clocks, the resets and
``test_mode`` have no budget. ``test_mode`` is static, and the resets are
asynchronous, so the block's constraints bound them only from the pin to the
registers behind it.

.. include:: pin_table.rst

4 Power grid and bumps
======================

4.1 Supply pins
---------------

The block carries its own grid from the cell rails up to a mesh of 2 um VDD
and VSS straps alternating on M8 (horizontal) and M9 (vertical), each rail
every 6 um over the whole die. Signals route on M2 to M7, and M8 and M9 carry
power only. The M9 straps are the block's supply pins, and the abstract gives
the position of each (section 2). The layers below the mesh are described in
the layout flow document, section 4. The chip must join each bump pad to
every M9 strap of its net that lies wholly under the pad, and feed the pads
from its own grid above the block.

4.2 Bumps above the block
-------------------------

The chip's bumps form one array at a 50 um pitch, VDD and VSS alternating in
both directions, so the nearest bumps of one rail stand 70.7 um apart on the
diagonal. Each bump has a 16 um square pad, which lands on the M9 straps of
its own net that lie wholly under it. The first VDD bump must stand 25 um in
from the block's lower-left corner in x and in y. Eight bumps then fall on
each instance, at the positions below. Sign-off feeds the grid at points on
the M9 straps under each pad (``signoff/bumps.toml``).

======  ==================================================
Net     Bump centres over the block (um)
======  ==================================================
VDD     (25, 25), (125, 25), (75, 75), (175, 75)
VSS     (75, 25), (175, 25), (25, 75), (125, 75)
======  ==================================================

The phase holds when the origin of an instance lies a whole number of bump
pitches from the origin of another, with the two numbers (in x and in y)
adding up to an even number. Instances stepped by 200 um in x and 200 um in y
keep the phase, for example. A step of 150 um in y (three pitches) keeps it
only if the row is also shifted by an odd number of pitches in x.

5 Power
=======

5.1 Power at the virus workload
-------------------------------

Power is analysed at the typical corner (0.70 V) on the activity of the
project testbench's virus run, in which every warp is ready and the block
issues one instruction each cycle at 800 MHz. The SRAM power in that analysis
is the specification's: 1.2 mW for each 64x64 macro and 2.0 mW for each
256x64 macro, each figure being the macro's whole power. The kit's SRAM
Liberty models carry power tables of their own (4.3 mW for a 64x64 macro under
the virus load), and sign-off adds the specification's figure to whatever a
macro's Liberty carries. Sign-off therefore reads a copy of the SRAM Liberty
without its power groups (``make macro-views``), so that each macro draws
exactly the specification's figure.

Releases 1.4 and 1.3 are judged over the virus run's measurement window
(589.375 to 3,589.375 ns), in which the workload runs as specified, without
reset, set-up and drain. The table gives release 1.4 (run 84), release 1.3
(run 73) and release 1.2 (run 48, its rebuilt layout) over that window, and
release 1.2 (run 46) over the whole virus run, as it was signed off.

===================================  ==========  ==========  ==========  ==========
Part, power (mW)                     1.4,        1.3,        1.2,        1.2, whole
                                     window      window      window      run
===================================  ==========  ==========  ==========  ==========
Clock network                        3.88        3.75        5.77        5.78
Registers                            7.42        7.46        9.05        8.80
Combinational logic                  7.79        7.82        8.09        7.55
SRAMs, 8 x 1.2 mW and 2 x 2.0 mW     13.69       13.68       13.67       13.66
Total                                32.78       32.70       36.58       35.8
===================================  ==========  ==========  ==========  ==========

In release 1.4, synthesis puts 361 clock gates in front of 1,875 flops that
hold their value through most cycles, the clock tree has 1,408 buffers and
hold repair pads with 1,672 cells. Release 1.3 had 360
gates over 1,870 flops, a tree of 1,348 buffers and 1,492 hold cells, and
release 1.2 2,405 tree buffers and 4,187 hold cells. The clock network of
1.4 draws 0.13 mW more than that of 1.3, and its tree aims at 60 ps of slew
at the registers (``doc/flow.rst``, section 9). Leakage is 0.02 mW of
the total in every release. The
virus run reaches 11.4% flop toggle in every release, not the 30% of the
specification (section 12), so a workload with more toggle would draw more.
The grid is sized for 30% flop toggle by estimate (specification, section
7.6), at which release 1.2 would draw about 66 mW (65.9 mW in run 46, method
in ``runs/14_design_point.rst``) release 1.3 about 59 mW (58.76 mW in run
73) and release 1.4 about 59 mW (59.05 mW in run 84).

Run 22 was made before sign-off read the copy. It added the specification's
figures to the models' own tables, analysed 72.0 mW (53.7 mW of it SRAM) and
is superseded for power and IR drop.

5.2 Current and static drop per rail
------------------------------------

The block has one supply, VDD with its ground VSS, and each rail carries the
whole current. The figures of release 1.4 (run 84), release 1.3 (run 73)
and release 1.2 (run 46) are listed below, and run 41 gave the figures of
1.2 for release 1.1 at the precision shown. The drop is the block's own, from ideal sources at the
pads, and the 1.25 times figure is the own IR map's scaling of it. The
design point is the estimate of section 7.6 of the specification, sign-off's
drop scaled to 30% flop toggle, at 1.25 times. The specification's limits
are 2.4% at the virus power and 3% at 1.25 times.

=======  ====  ===========  =====  ===================  ================  ====================
Release  Rail  Current      Bumps  Drop, virus power    Drop, 1.25 times  Design point, 1.25x
=======  ====  ===========  =====  ===================  ================  ====================
1.4      VDD   46.8 mA      4      1.15% (8.0 mV)       1.43%             1.83% (estimate)
1.4      VSS   46.8 mA      4      1.05% (7.3 mV)       1.31%             1.80% (estimate)
1.3      VDD   46.7 mA      4      1.20% (8.4 mV)       1.50%             2.15% (estimate)
1.3      VSS   46.7 mA      4      1.00% (7.0 mV)       1.25%             1.77% (estimate)
1.2      VDD   51.1 mA      4      1.17% (8.2 mV)       1.46%             1.97% (estimate)
1.2      VSS   51.1 mA      4      1.08% (7.6 mV)       1.35%             1.87% (estimate)
=======  ====  ===========  =====  ===================  ================  ====================

The current of release 1.4 is the 32.78 mW over the virus window at 0.70 V,
so each bump carries about 12 mA. The VDD drop of release 1.3 was 0.2 mV
above that of release 1.2 although the block drew less, and the cause of
that rise was not analysed. In every release the worst spots of both rails at the virus power are the SRAM
clock buffers at the west end of the SRAM rows, the farthest loads from their
rails' bumps, at (11.1 to 11.3, 111.5) um on VDD and (11.3 to 11.4, 3.8) um
on VSS. At the design point of release 1.2 they are the stack read register
and its logic along the east pin edge of the primary's stack SRAM, at (132 to
135, 90) um. Drop above the pads (package and chip redistribution) is not in
these figures, and the chip must share the specification's limit between its
levels with this block's own drop in mind.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks and the modes in which they run are listed below.

============  ==========================  ==========================================
Clock         Period                      Notes
============  ==========================  ==========================================
``core_clk``  1.25 ns in func and mbist,  Clocks both copies, the band and the
              10 ns in shift and capture  SRAMs, and the ring domain in test mode
``ring_clk``  10 ns in func and mbist     Any phase relation to ``core_clk``. Held
                                          low by the tester in test mode
============  ==========================  ==========================================

The block is timed with 35 ps of setup and 8 ps of hold uncertainty on every
clock. In release 1.4 its ``core_clk`` tree reaches the sinks 296 ps to
371 ps after the pin at SS and 160 ps to 205 ps at FF (run 84, own script),
in release 1.3 292 ps to 372 ps and 161 ps to 206 ps, and in releases 1.2
and 1.1 287 ps to 347 ps at SS and 156 ps to 197 ps at FF. The skew at SS
over every sink, SRAM clock pins included, is 75.4 ps in release 1.4 by the
own script and 73.7 ps by sign-off, 80.5 ps and 73.8 ps in release 1.3, and
59.5 ps in release 1.2 (run 46). The largest clock slew at a register pin
is 46.0 ps at TT by sign-off (limit 60 ps). From release 1.3 on the flops
behind the inferred clock gates are clocked through a gate from a
leaf of the tree, and the gates have ``scan_en`` on their test enable. The port budgets of section 3 count
from the mean arrival at the port registers, so the chip's timing of the
links uses the timing models of section 2, which carry the insertion delay.

6.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and either
may be asserted alone. Each passes through its own two-flop synchronizer in
the block, so the chip needs no reset synchronizer. The readies rise at the
third rising edge of their clock after the reset input rises.

A reset must be held for at least three cycles of the slower clock, 30 ns at
the ring clock's 10 ns. The synchronized reset of each domain reaches the
other domain through a further two-flop synchronizer, and a shorter reset may
not be seen there. At power-on both resets are asserted together and held for
this minimum, so that the core domain sees the ring reset, which resets the
core end of the control word, before its own reset ends. A core reset shorter
than this can also leave in ``FAULT_STATUS`` a stack underflow that the shadow
raised just before its own reset, since the shadow runs two cycles behind the
primary.

A core reset alone clears every core register, the fault flag and any BIST in
progress, and keeps the ring registers. Control words carrying them keep
reaching the core through the reset, so the core uses the kept masks and
injection configuration from the first cycle after it. A command written over
the ring during a core reset, or within four ring cycles after it, is not
acted on. A ring reset alone returns the masks and injection to their
defaults, drops a pending clear and leaves the core scheduling. The fault
categories are kept, so the flag rises if any of them is set, and it stays
high until an accepted clear. A BIST in progress runs to its end, and its
result is lost. Status reads from the first ring cycle after a ring reset show
the core's categories, flag, log and counts, and ``BIST_STATUS`` reads 0.

In test mode the synchronizers are bypassed, and the tester changes the resets
only while the clock is stopped.

7 Links and front-end contract
==============================

The west and east links are valid/ready and are registered inside the block on
both sides of each transfer, so they can abut the decoder and the execution
units directly. A transfer happens at a rising ``core_clk`` edge at which valid
and ready are both high. The block never requires a valid to be held, and it
holds its own ``iss_valid`` and packet until the transfer. ``iss_ready`` may
fall at any time without loss.

The block relies on the rules below, and the chip must keep them. They are
defined in the interface specification, section 3.2.

- The decoder sends nothing for a warp past a branch until the branch outcome
  has been sent, and nothing past a ``.pop`` until the ``.pop`` packet has left
  the east edge. The block has no flush.
- The execution units send exactly one release for every issued instruction
  that writes a register, and exactly one outcome for every issued branch.
- The execution units are reset with the core domain, so that no release or
  outcome from before a core reset arrives after it.

A warp number of 20 to 31 on ``dec_warp``, ``wb_warp`` or ``br_warp`` is a
protocol error. The transfer is accepted, dropped and logged, and raises no
fault.

8 Register ring
===============

``ring_id`` is tied at chip level to a number that is unique on the ring. The
field is 4 bits wide, so one ring holds at most sixteen nodes, and a ring of all
sixteen instances uses every number. A flit is 46 bits: response, write, node,
8-bit register address and 32-bit data.

The behaviour of a node is listed below.

============================  ====================================================
Item                          Behaviour
============================  ====================================================
Latency                       A flit leaves at the earliest one ``ring_clk`` cycle
                              (10 ns) after it was accepted, in arrival order
Buffer                        Two flits
``ring_in_ready``             Low while both entries are full and while the node
                              is in reset
``ring_out_ready``            Stalls the node's output, so it must be connected
                              to the next node
Request to this node          Consumed and returned as a response
Control register write        Acts in the core within 16 ``ring_clk`` cycles
Status register read          Shows the core at most 16 ``ring_clk`` cycles earlier
============================  ====================================================

A request therefore needs at least one ring cycle for each node it passes on
the way to its node and back to the master. The registers (``ID``,
``FAULT_MASK``, ``FAULT_STATUS``, ``FAULT_CLEAR``, ``INJECT``, ``BIST_CTRL``,
``BIST_STATUS``, ``ERROR_LOG`` and ``CORRECTED``) are defined in the interface
specification, section 7.2. ``ID`` reads 0x47440214 at 20 warps.

9 Fault flag
============

9.1 Categories
--------------

``fault_flag`` is a register that signals four sticky categories, and it is
routed to the chip's safety manager. A mismatch in a primary packet raises
it at the fourth edge after that packet appeared on the east edge (run 46,
as in run 41, against the specification's 5). The categories are listed
below.

===  ===============  ==============================================================
Bit  Category         Raised by
===  ===============  ==============================================================
0    lockstep         Any difference between the delayed primary and the shadow
1    uncorrectable P  Double-bit error or input parity error in the primary
2    uncorrectable S  The same in the shadow
3    stack            Overflow or underflow in either copy
===  ===============  ==============================================================

``FAULT_MASK`` (reset 0) keeps a category that is raised later off the flag
and stays at 0 in operation. ``FAULT_STATUS`` shows every category, masked or
not, and the flag in bit 8. A corrected single-bit error is counted in
``CORRECTED`` and never raises the flag.

9.2 Clear rule
--------------

The flag is lowered only by a core reset and by an accepted write to
``FAULT_CLEAR`` (0x03). A clear is accepted when its bits 31:16 hold the key
0xC1EA and its bits 11:8 the instance's own ``ring_id``, and any other write
to 0x03 is ignored. Bits 3:0 name the categories to clear, bit 4 clears the
error log and its count, and bit 5 clears both corrected-error counts
(interface specification, section 7.2). A category that a clear does not
name stays set, also when it is masked.

An accepted clear lowers the flag only when no unmasked category is left set
after it, and a category raised in the clear's own cycle stays set. A mask
write never lowers the flag, and a ring reset, which returns the masks to 0,
raises it if any category is set. A clear written during a core reset or
within four ring cycles after it is dropped. Clears written within one
handshake round (about four ring cycles) merge into one, and their selections
are ORed. The interface specification, section 6.3, gives the outcome of
every case.

The version field of ``ID`` (bits 15:8) reads 2 and identifies this rule,
so software can check it before it clears a fault.

9.3 Reading and clearing a fault
--------------------------------

The safety manager reads and clears a fault in the steps below.

====  ===========================================================================
Step  Action
====  ===========================================================================
1     Read ``FAULT_STATUS`` (0x02). Bits 3:0 give the categories and bit 8 the
      flag.
2     Read ``ERROR_LOG`` (0x07) if the code, copy and warp of the first error
      are wanted, and ``CORRECTED`` (0x08) if the counts are.
3     Handle the categories, then write ``FAULT_CLEAR`` (0x03) with 0xC1EA in
      bits 31:16, the instance's own ``ring_id`` in bits 11:8 and exactly the
      handled categories in bits 3:0. Set bit 4 only if the log was read and
      bit 5 only if the counts were read.
4     Wait at least 32 ring cycles after the write response, then read
      ``FAULT_STATUS`` again. A category that is still set was raised after
      step 1, or was not named, and the flag stays high while any unmasked
      category is set. Handle it from step 2.
====  ===========================================================================

For example, instance 9 clears a lockstep fault alone, without its log or
counts, with 0xC1EA0901. The wait in step 4 is the 16 ring cycles in which
the clear reaches the core and the 16 in which the status snapshot follows
it. The write response of step 3 carries address 0x03. A response with
another address shows that the write landed on another register, and
software then reads ``FAULT_MASK`` back, because a clear that lands on 0x01
masks the categories that it named.

10 Scan test
============

10.1 Test mode and chains
-------------------------

``test_mode`` is tied to 0 in functional use. With ``test_mode`` at 1 the ring
domain runs on ``core_clk`` through the block's clock mux, both reset
synchronizers are bypassed and ``ring_clk`` is held low. Every flop is a scan
flop on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each inside
one region. ``scan_en`` at 1 shifts every chain once a ``core_clk`` cycle at
10 ns, and clock gates take ``scan_en`` on their test enable, so every gated
register shifts.

The scan flop has only an inverted output, so data inverts at every flop. A
chain of parity 1 shows at ``scan_out`` the complement of what entered at
``scan_in``, and a chain of parity 0 shows it true. The chains of the final
netlist are listed below, as measured by the shift simulation of each
release (runs 84, 60 and 46).

========  =======  =====  ======  =====  ======  =====  ======
Chains    Region   1.4    Parity  1.3    Parity  1.2    Parity
                   flops  1.4     flops  1.3     flops  1.2
========  =======  =====  ======  =====  ======  =====  ======
0 to 3    Primary  756    0       756    0       756    0
4 to 6    Primary  755    1       755    1       755    1
7 to 10   Shadow   756    0       756    0       756    0
11 to 13  Shadow   755    1       755    1       755    1
14        Band     643    1       642    0       649    1
15        Band     643    1       641    1       634    0
========  =======  =====  ======  =====  ======  =====  ======

The chains hold 11,864 flops in release 1.4, 11,861 in releases 1.3 and
1.2 and 11,843 in release 1.1. The order of every chain, flop by flop from
``scan_in``, is written to
``scan_chains_final.txt`` beside the routed layout, in ``build/flow/`` for
the main flow and in ``build/release/1.2/build/eco/`` for release 1.2 as
``make release-1-2`` rebuilds it.

10.2 Shift and capture
----------------------

The longest chain, 756 flops in every release, sets the shift time. One load
takes 756 cycles, 7.56 us at 100 MHz. The unload of one pattern overlaps the
load of the next, so a pattern costs 757 cycles (756 shifts and one capture
cycle) when ``scan_en`` changes within one cycle, and N patterns take
757 N + 756 cycles with the last unload.
The shorter chains take leading pad bits. ``scan_en`` is timed in shift
mode from its pin to every SE pin and clock-gate test enable within the
4.5 ns budget of the scan ports, and the shift timing models carry its
setup and hold checks.

For capture, ``scan_en`` falls and one ``core_clk`` cycle of 10 ns captures
through the functional logic, with the ring domain on ``core_clk`` as in
shift. The tester applies the functional inputs and strobes the functional
outputs and ``scan_out`` within 4.5 ns of that cycle. Sign-off times the
capture mode at every corner (runs 84, 73 and 46). Capture through the logic
has not been simulated in any release, and no ATPG patterns are delivered
(section 12).

Shift and capture leave chain data in every fault register and in
``FAULT_MASK``, and ``fault_flag`` follows its flop meanwhile, so the safety
manager must ignore the flag while ``test_mode`` is 1. Both resets must be
applied with ``test_mode`` at 0 before functional use. The core reset clears
the fault registers and drops a command taken from the chain, and the ring
reset returns the masks to 0.

11 Memory BIST
==============

Memory BIST covers all ten SRAMs with a March C- test at core speed, each
copy's engine testing its own five. It runs through the ring in the steps
below.

====  ===========================================================================
Step  Action
====  ===========================================================================
1     Write 1 to ``BIST_CTRL`` (0x05). ``dec_ready`` falls at once.
2     The copy goes on issuing and accepting releases and outcomes until it is
      idle. ``wb_ready`` and ``br_ready`` then fall, and the test runs.
3     Poll ``BIST_STATUS`` (0x06) until bit 1 (done) is set.
4     Read the result. The readies rise again and all scheduling state is
      cleared.
====  ===========================================================================

The test makes 10 operations on each of 256 addresses, about 2,560 core cycles
(3.2 us) after the copy is idle. A request that has not found the copy idle
within 2,048 core cycles of the ``dec_ready`` fall is refused, and nothing is
cleared. The front end should therefore stop sending and let the warps drain
before it requests BIST.

The results of the final netlist are listed below. Run 46 gave them on the
1.2 netlist, as run 41 did on the 1.1 netlist. A BIST failure is reported in
``BIST_STATUS`` only, and ``FAULT_STATUS`` and ``fault_flag`` stay clear.

==========================  ===============  ==================================
Case                        ``BIST_STATUS``  Meaning
==========================  ===============  ==================================
Passing run                 0x0000001A       Done, primary and shadow pass
Injection target 0, bit 9   0x00000012       Primary fails, SRAM 0, address 0
Injection target 2, bit 61  0x00000092       Primary fails, SRAM 4, address 0
==========================  ===============  ==================================

An armed injection of targets 0 to 3 acts on the engine's next write and makes
the test fail, so the failure path can be exercised at start-up as well.

12 Limits and open items
========================

Release 1.4 passed every check of the sign-off command and met every goal
in the whole run of run 84, and the release bars passed on the same layout
at the release commit (run 85). One own check misses on its layout and
stands on ``signoff/pending``. Release 1.3 was signed off by runs 73 and 74, and release 1.2 by runs 46
and 47.

==============================  ==============================================  ======  ===
Item                            Figure                                          Limit   Run
==============================  ==============================================  ======  ===
Virus flop toggle rate, 1.4     11.4% of 11,864 flops over 2,400 cycles         30%     84
                                (four-state and two-state runs, sign-off's
                                activity)
Virus flop toggle rate, 1.3     11.4% of 11,861 flops over 2,400 cycles         30%     73
Virus flop toggle rate, 1.2     11.4% of 11,861 flops over 2,400 cycles         30%     46
==============================  ==============================================  ======  ===

The toggle rate misses because most flops hold per-warp state, which changes
only in the one warp that is written or granted in a cycle. The register
budget of the specification (section 7.5) bounds any workload at 17.9%. The
grid is sized for 30% by estimate instead, and that estimate passes its bar
in releases 1.4, 1.3, 1.2 and 1.1 (section 5.2), but it is not a sign-off
figure.

The points below are not covered by any run of these releases.

- Scan capture through the functional logic is not simulated, and no ATPG
  patterns or fault coverage exist. Only shifting is checked on the netlist.
- The netlist BIST run checks failures at address 0 only.
- The grid is analysed in R0 only, with ideal sources at the pads and without
  the package.
- The SRAM power figures are the specification's, not measured, and the SRAM
  timing views are typical only, which the constraints cover with a 10%
  derate.
- A reset shorter than three ring cycles is not checked (section 6.2).
- The timing models are held to the router's timer on sign-off's
  parasitics, not to sign-off's own port reports. Only twelve ports of the
  1.2 layout were compared with sign-off, in func mode at SS and FF, and
  none had less slack in sign-off than in the router's timer
  (``runs/19_view_reference.rst``).
- The margins of the models were sized on the 1.0 layout, and the hold
  margin rose from 12 ps to 14 ps on the 1.3 layout, whose residual on the
  hold check of ``dec_instr[7]`` at SS was 13.1 ps (run 60, the first 1.3
  layout). The 12 ps margin
  covered a residual on ``dec_instr`` of up to 9.7 ps on the 1.0
  layout (``runs/15_views_signoff_parasitics.rst``) and 3.65 ps on the 1.2
  layout (bit 32, rising, func FF). On the 1.2 layout the residual arises
  because the model writer leaves out hold paths that run from a full
  adder's carry output into its sum output. The flow was not changed, and
  the 1.0 residual was not traced.
- No chip-level route has reached the pins through the abstract, and no LVS
  deck ran on the LVS netlist (the kit has none; sign-off traced the GDS).

Run 46 checked the clear rule. Its ``fault_clear`` run passed on the RTL and
in gate simulation of the synthesized and the final netlist from four start
states, and the memory BIST simulation read ``ID`` version 2 on the final
netlist. The router's timer gives the flag's path to ``fault_flag`` +290.3 ps
at SS (``runs/20_release_1_2.rst``). The rule leaves the weaknesses below
(specification, section 10.4).

- Ring flits carry no check bits, because check bits would change the ring
  ports.
- A corrupted ``FAULT_MASK`` write can mask a later fault, and a clear
  that lands on ``FAULT_MASK`` masks the categories that it named.
- A flipped bit in the category field of a clear whose key and node are
  intact clears the wrong category.
- A second event of a category between the status read and a clear that
  names it is absorbed by the clear. A lockstep mismatch leaves no log entry
  to show it.
