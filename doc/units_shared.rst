=========================================
Gavial-DCLS shared units, unit datasheets
=========================================

1 Design
========

The top level ``gavial_dcls`` holds the two scheduler copies and the units
that they share: the west input stage, the east delay to the shadow, the
lockstep comparator, the ring node and the clock and reset unit. The shared
units feed both copies from one set of pins, keep the shadow exactly two core
cycles behind the primary, compare the two, and connect the core domain to the
register ring. Every register has a synchronous reset. Core-domain registers
are reset by the synchronized core reset, or by one of its two delayed copies
where they feed the shadow, and ring-domain registers by the synchronized ring
reset. Two handshake ends are the exceptions: the ring end of the status
handshake, which the synchronized core reset resets (section 6.5), and the
core end of the control handshake with the word that it has taken, which the
synchronized ring reset resets (section 6.4).

The flop counts at 20 warps are listed below, as a synthesized netlist of
the whole block without the clear selection registers holds them.

====================  ====================  ======  ===========
Instance              Module                Flops   Clock gates
====================  ====================  ======  ===========
``u_clk_rst``         ``clock_reset``       4       0
``u_input``           ``input_stage``       226     0
``u_east_delay``      ``east_delay``        188     0
``u_compare``         ``lockstep_compare``  477     0
``u_ring``            ``ring_node``         370     2
Total                                       1,265   2
====================  ====================  ======  ===========

The clear selection registers add 18 flops to ``u_ring`` and the BIST
hiding after a ring reset 3 more, so that it holds 391 in the RTL (section
6.6).

The top itself holds no registers. It decodes the injection controls for
each copy. The primary is armed for its instruction SRAMs by target 0 and for
its stack SRAM by target 2, and the shadow, from the outputs of
``east_delay``, by targets 1 and 3. The flip word is a one-hot word at bit A,
ORed with a one-hot word at bit B when two bits are asked for. The top ties
``scan_out`` low and leaves ``scan_in`` open, because the scan chains are
stitched in layout, and ``scan_en`` reaches only the test enable of the clock
gates.

2 clock_reset
=============

2.1 Function
------------

``clock_reset`` holds the two reset synchronizers and the test clock mux.
Each reset pin passes through its own ``sync_2ff`` on the clock of its
domain, with the synchronizer's own reset tied low. In test mode a mux after
each synchronizer takes the pin instead, so both resets are directly
controllable. The synchronized resets are active high.

The ring domain clock is ``ring_clk`` in functional mode and ``core_clk`` in
test mode. The mux instance is ``u_ring_clock_mux`` (``clock_mux``), whose
select is ``test_mode``. The reset bypasses are ``u_core_reset_mux`` and
``u_ring_reset_mux`` (``reset_mux``).

2.2 Reset timing
----------------

When a reset pin rises, the first synchronizer stage takes the change at
the next rising edge of its clock and the second stage at the edge after.
The ready registers load at the third edge, so every ready rises at the third
rising edge after its reset pin rises, and a transfer offered in that first
cycle is accepted because the logic behind it left reset one edge earlier.
When a reset pin falls, the logic sees the reset after the second edge, and
each ready falls in that cycle because it is ANDed with the synchronized
reset.

The ring node sees the core reset through a further ``sync_2ff`` on the ring
clock (section 7). ``core_rst_n`` must therefore stay low for at least three
``ring_clk`` cycles for the ring node to notice the core reset. A shorter
core reset still clears the core and never produces a false command, but
ring reads during it may return the status from before it.

3 input_stage
=============

3.1 Function
------------

The input stage encodes ``dec_instr`` with ``secded_encode`` at the pins and
forms the even parity of valid and warp at the pins, both ahead of the input
register. The input register captures a transfer only when it is accepted,
which is when ``dec_valid`` and the primary's ``dec_ready`` bit for
``dec_warp`` are both high. The primary takes its accept view
from the pins and its write view from the input register. The shadow takes
its accept view from delay stage 1 and its write view from delay stage 2, so
it sees each transfer exactly two cycles after the primary.

3.2 Pipeline
------------

The stages of one accepted instruction are listed below, with edge 0 as the
capture edge of the block specification, section 3.

=====  ==================  ===================================================
Edge   Register            Used by
=====  ==================  ===================================================
0      Input register      Primary write view, SRAM write at edge 1
1      Delay stage 1       Shadow accept view, counted at edge 2
2      Delay stage 2       Shadow write view, SRAM write at edge 3
=====  ==================  ===================================================

Valid, warp and parity of the input register are the accepted transfer's
and are zero in a cycle without a transfer, so the parity always covers the
register's contents. The 64-bit code word is loaded in every cycle without an
enable, because a late west pin cannot drive 64 enables within its 500 ps
budget. The copies ignore it while valid is low. The delay stages load the
code word only behind a valid instruction.

Each delay stage is reset by the copy of the core reset that travels beside
it (stage 1 by the reset one cycle late, stage 2 by the shadow's reset), so
a stage is cleared exactly while the part of the shadow that it feeds is in
reset.

3.3 Warps above NUM_WARPS
-------------------------

At 12 to 15 or 17 to 20 warps a warp number can exceed ``NUM_WARPS``. Such a
warp has no ready bit, and the input stage takes it whenever any bit of
``dec_ready`` is high, which is never the case in reset or from a BIST request
on. The copies find the range error in the write view, then drop and log the
transfer. At 16 warps every warp number is in range.

3.4 Injection, targets 4 and 5
------------------------------

An arm pulse loads the target and bit ``A mod 56`` (target 4) or ``A mod W``
(target 5), and replaces any earlier arm, also one of another target.

Target 4 acts on the next valid instruction that moves from the input
register into delay stage 1. Its code word is XORed with
``secded_encode`` of a one-hot word at data bit ``A mod 56``, which flips the
data bit together with its check bits. The shadow then holds a valid code
word of other data, and only the comparator sees the difference.

Target 5 acts on the next accepted transfer. The input register takes the
warp with bit ``A mod W`` flipped and the parity formed from the unflipped
warp, so both copies see a parity error. The shadow counts the accepted
transfer under the flipped warp from delay stage 1, while the primary counts
it under the pin warp. The lockstep category is therefore also raised if that
difference in buffer occupancy later changes a ready bit.

3.5 Registers
-------------

The register groups are listed below.

======================  ==========================================  =====
Group                   Contents                                    Flops
======================  ==========================================  =====
Input register          Valid, warp, parity, code word              70
Delay stage 1           As the input register                       70
Delay stage 2           As the input register                       70
Injection               Two arm bits, data bit index, warp flip     12
======================  ==========================================  =====

4 east_delay
============

4.1 Function
------------

``east_delay`` delays everything that the shadow must see two cycles after
the primary, apart from the west link. The primary takes releases, outcomes
and ``iss_ready`` from the pins, the synchronized core reset from
``clock_reset``, and the BIST request and injection controls from the ring
node. The shadow takes all of them from stage 2 of this unit. A release or
outcome enters stage 1 as accepted by the primary (valid ANDed with the
primary's ready), and the shadow ANDs it with its own ready again, which is
the same value two cycles later.

4.2 Contents
------------

The contents of each stage are listed below.

==================================================  =====
Part                                                Bits
==================================================  =====
Accepted release (valid, warp, register)            11
Accepted outcome (valid, warp, taken mask, PC)      61
``iss_ready``                                       1
BIST request pulse                                  1
Injection arm, target, bit A, bit B, two bits       17
Total per stage                                     91
==================================================  =====

The core reset passes through two further flops without a reset of their
own (``reset_delayed`` one cycle late, ``shadow_reset`` two cycles late).
Stage 1 is reset by the core reset and stage 2 by ``reset_delayed``, so
both stages follow the reset that reaches the shadow beside them. The
injection target of both stages resets to 7, the core's default (section
6.4). The unit holds 2 x 91 + 2 = 184 flops.

5 lockstep_compare
==================

5.1 Function
------------

The comparator delays the primary's compare vector by two cycles, XORs it
with the shadow's, and raises the four sticky fault categories of the
interface specification, section 6. It also keeps the error log and the
corrected-error counters that ``ERROR_LOG`` and ``CORRECTED`` show.

5.2 Pipeline
------------

The primary's output register is loaded at edge 6 and the shadow's at edge 8.
The comparator stages are listed below.

=====  ==============================================================
Edge   Register
=====  ==============================================================
7      Primary vector, delay 1 (187 bits)
8      Primary vector, delay 2 (187 bits)
9      XOR with the shadow vector and OR of each group of 8 bits
       (24 group registers)
10     Categories and ``fault_flag``
=====  ==============================================================

The OR tree over the 187 difference bits is split across edges 9 and 10,
because the wires from both copies and the whole tree would not fit in one
cycle. A mismatch in a primary packet therefore raises ``fault_flag`` at the
fourth edge after the packet appeared on the east edge, as measured in
simulation.

5.3 Compare enable
------------------

No separate enable exists. Delay 1 is reset by the core reset, delay 2 by the
reset one cycle late and the group registers by the shadow's reset. A
primary vector taken while the primary was in reset therefore reaches the
compare as zeros in exactly the cycle in which the group registers are held
clear by the shadow's reset. Every pair of cycles in which both copies run
is compared, including the last two cycles of the shadow before a reset and
its first cycle after one. BIST needs no special handling, because the
request reaches the shadow two cycles after the primary like every other
input.

5.4 Categories and flag
-----------------------

The categories are raised as listed below. An accepted ``FAULT_CLEAR``
clears the categories that ``fault_clear_select[3:0]`` names, and an event in
the same cycle as the clear is kept.

========  ===============  ===================================================
Bit       Category         Raised by
========  ===============  ===================================================
0         lockstep         Any group register set
1         uncorrectable P  ``uncorrectable`` pulse of the primary
2         uncorrectable S  ``uncorrectable`` pulse of the shadow
3         stack            ``stack_fault`` pulse of either copy
========  ===============  ===================================================

``fault_flag`` is a register. It keeps its value, except in the cycle of the
``fault_clear`` pulse, and is ORed with the next categories under the
inverted mask. A mask bit therefore keeps a category raised later off the
flag, clearing a mask bit while its category is set raises the flag, and a
mask write never lowers it. An accepted clear lowers the flag only when no
unmasked category is set after it.

5.5 Error log and counters
--------------------------

Every ``event_valid`` pulse of either copy is logged. An error that both
copies see, such as an input parity error or a protocol error, is therefore
logged once by each copy and counted twice. The log keeps the first entry
after a clear, and the primary's when both copies log in one cycle. The
count adds one or two a cycle and saturates at 65,535. Each corrected-error
counter adds one for each ``corrected`` pulse of its copy and saturates at
65,535, so two corrected errors of one copy in one cycle count once.

A core reset clears the log and the counters. An accepted clear clears the
log and its count when ``fault_clear_select[4]`` is set, and both
corrected-error counters when ``fault_clear_select[5]`` is set. An error of
the clear's own cycle is kept, so the count restarts at the number of copies
that logged in that cycle, and a corrected counter at 1 if its copy
corrected an error in it.

5.6 Registers
-------------

The register groups are listed below at 16 warps.

==========================  =====
Group                       Flops
==========================  =====
Primary vector, delay 1     187
Primary vector, delay 2     187
Group registers             24
Categories and flag         5
Error log entry             11
Error count                 16
Corrected counters          32
==========================  =====

6 ring_node
===========

6.1 Function
------------

The ring node holds the flit path and the registers of the ring domain, and
the crossings between the ring and core domains. Control reaches the core as
one word and status returns as one word. Each word is qualified by a toggle
that crosses through ``sync_2ff``, the receiver takes the word in the cycle
after it sees the toggle change, and the sender holds the word until the
toggle has come back.

6.2 Flit path
-------------

A flit is accepted into a two-entry buffer whose head drives ``ring_out``
directly, so a flit leaves at the earliest one ``ring_clk`` cycle after it was
accepted, and flits leave in arrival order. A request addressed to
``ring_id`` is turned into its response as it enters the buffer, with the
read value or the written data, and its write takes effect at that edge.
``ring_in_ready`` is a register that is high while the buffer will have a
free entry in the next cycle, ANDed with the inverted synchronized ring
reset. It is reset low, so it rises at the third ring edge after
``ring_rst_n`` rises.

6.3 Registers and commands
--------------------------

The register map is the one of the interface specification, section 7.2.
``FAULT_MASK`` and the 16 configuration bits of ``INJECT`` are ring-domain
registers. A write to ``FAULT_CLEAR`` with the key 0xC1EA in bits 31:16 and
``ring_id`` in bits 11:8, a write to ``BIST_CTRL`` with bit 0 set and a write
to ``INJECT`` with bit 31 set each set a pending bit. Such a clear also ORs
its data bits 5:0 into ``clear_select_pending``, and any other write to
``FAULT_CLEAR`` sets nothing. A command written while the ring node sees the core in
reset, or in the two ring cycles after, is dropped, and a ring reset drops a
pending command.
Reads of ``FAULT_STATUS``, ``BIST_STATUS``, ``ERROR_LOG`` and ``CORRECTED``
return the status snapshot (section 6.5).

6.4 Control word, ring to core
------------------------------

The control word holds the mask, the injection configuration, the clear
selection (``control_clear_select``) and one toggle per command. It is loaded
again as soon as the last one has been acknowledged, and each load flips the
toggle of every pending command, so commands written between two loads merge
into one, and the selections of merged clears are ORed. An arm takes the
``INJECT`` value of the load that carries it.

The core side takes the word in the cycle after its toggle changes and turns
each changed command toggle into a one-cycle pulse (``fault_clear``,
``bist_request``, ``inject_arm``). ``clear_select_pulse`` takes the clear
selection at the same edge as ``fault_clear`` and drives
``fault_clear_select``, so the mask and the clear of one word reach the
comparator in the same cycle.

Both ends of the control handshake, and the word that the core side has taken,
are reset by the ring reset alone, the core end by its synchronized copy
(``ring_in_reset``). Words therefore keep crossing through a core reset: the
core side goes on taking them and recording their command toggles, while the
core reset holds the command pulses at 0 and the ring side drops commands
written while it sees the core in reset and in the two ring cycles after. The
core thus uses the kept ``FAULT_MASK`` and injection configuration from the
first ``core_clk`` edge after ``core_rst_n`` rises, and a command from before
or during a core reset is never acted on. While the core sees the ring in
reset, the core side returns to its defaults: mask 0 and injection target 7,
which names no target. The first word taken after a ring reset only records
the command toggles, while its configuration takes effect at once. The
datasheet's 30 ns reset minimum with both resets asserted together at power-on
lets the core see the ring reset before its own reset ends, so the core side
is reset before the core first runs. When the core starts to see the ring in
reset it pulses ``inject_arm`` with target 7, which cancels an armed injection
in both copies and in the input stage.

A handshake round takes about 3.5 ``ring_clk`` cycles, so a written value
reaches the core within 6 ``ring_clk`` cycles. Simulation measured 4.

6.5 Status word, core to ring
-----------------------------

The status word is listed below. The core side loads it into a clock-gated
hold register whenever the last word has been acknowledged, and the ring
side takes it into a clock-gated snapshot register.

==========  ====================================================================
Bits        Contents
==========  ====================================================================
3:0         Fault categories
4           ``fault_flag``
31:5        ``BIST_STATUS`` bits 26:0
42:32       Error log entry (valid, code, copy, warp)
58:43       Error count
74:59       Primary corrected count
90:75       Shadow corrected count
==========  ====================================================================

``BIST_STATUS`` shows busy as the OR of both copies, done and refused as the
AND of both copies, and each copy's pass bit, failing SRAM and first failing
address. It is shown only from a BIST request accepted while the primary was
not busy, and reads 0 after a core reset and after the core has seen a ring
reset, so the result of a BIST that a ring reset interrupted is lost.

The snapshot is cleared while the ring node sees the core in reset, so status
reads return 0 during a core reset. A core value reaches the snapshot within
about 4 ``ring_clk`` cycles (3 to 5 in simulation), so a snapshot is at most
about 7 ``ring_clk`` cycles old when read. Both ends of the status handshake
are reset by the core reset alone, the ring end by the synchronized copy, so
words keep crossing through a ring reset and a read in the first cycle after
it shows the core's present values.

The core drops the BIST result within four core cycles of the ring reset,
before the ring side's first cycle in reset. Of the words taken from that
cycle on, only the first can have been loaded earlier, so ``BIST_STATUS``
reads 0 from the first cycle of a ring reset until the second such word is
in the snapshot (``bist_hidden_takes``).

6.6 Registers
-------------

The register groups are listed below. The RTL holds 391 flops, 18 of them in
``clear_select_pending``, ``control_clear_select`` and ``clear_select_pulse``.

==========================================  ======  =====
Group                                       Domain  Flops
==========================================  ======  =====
Mask, injection, pending, clear selection   Ring    29
Flit buffer, valid bits, ready register     Ring    95
Control word and its toggle                 Ring    30
Status snapshot and acknowledge             Ring    92
BIST hiding after a ring reset              Ring    3
Synchronizers (core reset, control          Ring    6
acknowledge, status toggle)
Core reset tail (command drop)              Ring    2
Control receive, first-word flag            Core    25
Command pulses and selection, reset edge    Core    10
BIST status valid                           Core    1
Status hold and its toggle                  Core    92
Synchronizers (ring reset, control          Core    6
toggle, status acknowledge)
==========================================  ======  =====

7 Clock-domain crossings
========================

Every crossing between ``core_clk`` and the ring domain clock is listed
below. No other signal crosses.

=============================  =============  ====================================
Signal                         Direction      Scheme
=============================  =============  ====================================
``core_rst_n`` pin             Pin to core    Reset synchronizer, ``sync_2ff``
``ring_rst_n`` pin             Pin to ring    Reset synchronizer, ``sync_2ff``
Synchronized core reset        Core to ring   ``sync_2ff``
Synchronized ring reset        Ring to core   ``sync_2ff``
Control toggle                 Ring to core   ``sync_2ff``
Control word (29 bits)         Ring to core   Qualified by the control toggle
Control acknowledge            Core to ring   ``sync_2ff``
Status toggle                  Core to ring   ``sync_2ff``
Status word (91 bits)          Core to ring   Qualified by the status toggle
Status acknowledge             Ring to core   ``sync_2ff``
=============================  =============  ====================================

A qualified word is stable from at least two edges of the receiving clock
before it is taken, so its paths need only arrive within one core period,
which the constraints bound with a maximum delay. The receiver takes a word
whenever the synchronized toggle differs from its acknowledge, and the sender
loads a new word whenever the acknowledge equals its toggle. The control
handshake is reset by the ring reset on both sides and the status handshake
by the core reset on both sides, each far end by the synchronized copy, so
neither side of a handshake waits on a word held while the other side is in
reset, and both keep crossing through a reset of the other domain.

8 Wrappers
==========

``sync_2ff`` holds two flops with a synchronous active-high reset that clears
both. ``clock_gate`` holds one ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``. ``clock_mux`` is built from an inverter and an ``AO22x2``
because the library has no multiplexer cell. Its select must only change
while both clocks are stopped, which holds for ``test_mode``.
``reset_mux`` takes a reset pin in test mode and its synchronized copy
otherwise. It is built from three inverters and an ``AO22x2``, so that
``test_mode`` held low blocks the pin at one gate input. When synthesis built
the same mux, it chose one complex gate with a consensus term, through which
the raw pin still reached the registers in functional mode.

9 Timing
========

Each unit was synthesized alone at the slow corner with regular threshold
cells and a 1.25 ns core clock. The west pins of the input stage had their
500 ps budget and other inputs none, and the ring node had its 10 ns ring
clock and the one-core-period bound on its crossings. The results, before
layout and repair, are listed below.

====================  ==============  ===============================================
Unit                  Worst slack     Path
====================  ==============  ===============================================
``input_stage``       +136 ps         Target 4 flip word into delay stage 1
``input_stage``       +154 ps         ``dec_instr`` pin through the encoder
``input_stage``       +213 ps         ``dec_warp`` pin through the ready mux
``east_delay``        +576 ps         Delayed reset into stage 2
``lockstep_compare``  +31 ps          16-bit saturating corrected-error counter
``ring_node``         +296 ps         Core reset into the command pulses
====================  ==============  ===============================================

The only path split across cycles in these units is the compare OR tree
(section 5.2). The counters are the deepest logic, at 17 cell levels.
