===========================================
Gavial-DCLS scheduler copy, unit datasheets
===========================================

1 Design
========

One scheduler copy, ``sched_copy``, holds six units and the glue between
them. The block instantiates it twice, and both instances are identical, so
every difference between primary and shadow comes from their inputs. All
flops are reset synchronously by the copy's ``rst``. The scheduling state is
also reset by the one-cycle clear at the end of memory BIST, while the BIST
results, the armed injection and the event registers are kept.

The sizes used throughout this document follow from ``NUM_WARPS``.
The table below gives the rules and their values at 16 warps.

==========================  ===============================================================  ========
Size                        Rule                                                             16 warps
==========================  ===============================================================  ========
Warps per instruction SRAM  ``ceil(NUM_WARPS/4)``                                            4
Buffer depth ``D``          ``floor(64 / ceil(NUM_WARPS/4))``                                16
Stack levels ``S``          ``1 + floor(256/NUM_WARPS)``                                     17
Stack SRAM levels per warp  ``S - 1``                                                        16
Depth counter width         ``clog2(S + 1)``                                                 5
Compare vector width        ``(114 + W) + NUM_WARPS + 2 + 32 + (7 + W) + (2 + W) + 2``       187
==========================  ===============================================================  ========

The copy holds 4,440 flops and 48 clock gates at 16 warps. The pipeline of an
instruction to an idle, ready warp is the one of the block specification,
section 3: input register at edge 0, SRAM write at edge 1, read address at
edge 2, read data register at edge 3, corrected head at edge 4, grant
register at edge 5 and output register at edge 6.

2 sched_copy
============

2.1 Function
------------

The top of the copy connects the units, holds the armed error injection,
ranks the error events and assembles the compare vector. Its link ports take
the accept and write views of the west link and the east transfers as
described in the block specification, section 4.

2.2 Error injection
-------------------

A pulse on ``inject_arm`` loads the target group (``inject_ibuf`` or
``inject_stack``) and the 64-bit flip pattern, and replaces any earlier arm.
The pattern is XORed into the write data at the SRAM pins of that group,
behind the BIST multiplexer, so it also reaches the engine's writes. The arm
is cleared by the first edge at which any SRAM of the group is written.

2.3 Error events
----------------

Every error source raises a flag for one cycle, and the event register is
loaded at the end of that cycle. It takes the lowest code raised and its
warp, while the pulses ``corrected``, ``uncorrectable`` and ``stack_fault``
and the protocol flag of the compare vector take every code raised. Several
corrected errors in one cycle give one pulse. The sources are listed below
with the cycle in which each flag is raised.

====  ===============================  ======================  =========================================================
Code  Source                           Warp reported           Flag raised in
====  ===============================  ======================  =========================================================
1     ``instr_buffer`` correction      Lowest bank's warp      Second cycle after the read data register is loaded
2     ``div_stack`` refill correction  Refilled warp           Second cycle after the read data register is loaded
3     ``instr_buffer`` correction      Lowest bank's warp      Second cycle after the read data register is loaded
4     ``div_stack`` refill correction  Refilled warp           Second cycle after the read data register is loaded
5     Input parity                     ``write_warp`` as read  First cycle after the input register is loaded
6     Push or split at depth ``S``     Warp of the operation   Cycle in which the port operation is decided
7     ``.pop`` at depth 0              Warp of the ``.pop``    Cycle in which the port operation is decided
8     Warp at or above ``NUM_WARPS``   The warp number         First cycle after the input register load or the transfer
9     Release that matches no slot     Release warp            First cycle after the transfer
10    Outcome for a warp not waiting   Outcome warp            Cycle in which the queue head is applied
11    BIST refused                     0                       First cycle after the refusal
====  ===============================  ======================  =========================================================

An input word with a parity error is dropped and is not also checked for its
warp range.

2.4 Compare vector
------------------

Every field of the vector is a register output. The layout at 16 warps is
listed below, most significant field first.

=========  ==========================================================
Bits       Field
=========  ==========================================================
186        ``iss_valid``
185:182    ``iss_warp``
181:126    ``iss_instr``
125:94     ``iss_mask``
93         ``iss_redirect``
92:69      ``iss_redirect_pc``
68:53      ``dec_ready`` registers, warp 15 first
52         ``wb_ready`` register
51         ``br_ready`` register
50:19      Signature (section 5.3)
18         Release accepted with a warp below ``NUM_WARPS``
17:14      Its warp
13:8       Its register
7          Outcome applied to a waiting warp
6:3        Its warp
2          The outcome split the warp
1          Uncorrectable pulse (codes 3, 4, 5)
0          Protocol pulse (codes 8, 9, 10)
=========  ==========================================================

The AND with reset and with the BIST request acts on the ports only. The
vector takes the ready registers, which fall at the first edge after the BIST
request (``dec_ready``) or at the start of the run (``wb_ready``,
``br_ready``).

3 instr_buffer
==============

3.1 Function
------------

The buffer checks the input word, writes it to SRAM ``warp mod 4`` at the
warp's tail, reads the oldest entry when the warp's head is empty, corrects
it and loads the head. Warp ``w`` owns entries ``(w div 4) * D`` to
``(w div 4) * D + D - 1`` of its SRAM. It also counts the readies and
multiplexes the granted head for the output register and the stack.

3.2 Pipeline
------------

A word in the input register is written at the next edge when its parity is
good and its warp is below ``NUM_WARPS``. A warp requests a read when its
fill count is not zero, its head is empty and no read of its own is in
flight. Each SRAM serves one request a cycle, chosen round-robin among its
warps, and the read address is captured at the next edge. The read data
register is loaded at every edge from the SRAM output, and the corrected
word is loaded into the head one edge later. The head is emptied at the
grant edge, so one warp can issue at most once every four cycles.

``dec_ready[w]`` is high when the fill count after this edge, plus a
transfer accepted for ``w`` at this edge, is below ``D``. Because the fill
count is raised by the write and not by the transfer, a word dropped for
parity frees its place at once.

3.3 Registers
-------------

The register groups at 16 warps are listed below.

=================================================  =====
Group                                              Flops
=================================================  =====
Tail, read pointer, fill count per warp            208
Ready, read in flight (two stages), head valid     64
Head registers, one clock gate a warp              896
Read data registers                                256
Round-robin state                                  16
Correction results and warps                       10
Total                                              1,450
=================================================  =====

3.4 Paths split across cycles
-----------------------------

The correction flags of the four decoders, and the warp of the lowest bank
that raised one, are registered before they reach the event logic. The
syndrome, the weight test and the bank priority use most of the cycle, and
the event ranking would not fit behind them.

4 div_stack
===========

4.1 Function
------------

The stack unit holds every warp's active mask, depth and top level in flops,
the levels below the top in the stack SRAM, and the two-entry outcome queue.
Warp ``w`` owns SRAM addresses ``w * (S - 1)`` to ``w * (S - 1) + S - 2``,
and level ``k`` of a warp (1 at the bottom) lies at offset ``k - 1``. A
level word holds the PC in data bits 55:32 and the mask in bits 31:0, coded
as in section 9. The unit also holds the branch and refill waits, which the
grant sets at the grant edge.

4.2 Pipeline
------------

The port operation is decided in the cycle after the grant edge. A granted
push or ``.pop`` takes it, and otherwise the head of the queue is applied.
The masks, top levels, depths and waits change at the next edge, and the
SRAM access is made one edge later from the port register. A push or split
at depth 1 or more writes the old top level. A ``.pop`` at depth 2 or more
reads the level below, which reaches the read data register one edge after
the read and the top level, corrected, one edge after that. The refill wait
therefore ends four edges after the grant, or one edge after it for a
``.pop`` at depth 0 or 1.

An outcome for a warp that waits for none is dropped at the head of the
queue without using the port. ``br_ready`` is high when an entry is free
after this edge, counting an outcome accepted at this edge. A warp number at
or above ``NUM_WARPS`` is accepted and dropped.

4.3 Registers
-------------

The register groups at 16 warps are listed below.

=================================================  =====
Group                                              Flops
=================================================  =====
Active masks, one clock gate a warp                512
Top levels, one clock gate a warp                  896
Depths                                             80
Branch and refill waits, refill stages             80
Outcome queue and ready                            123
Port register                                      74
Read data register                                 64
Applied outcome, range error, refill results       17
Total                                              1,846
=================================================  =====

4.4 Paths split across cycles
-----------------------------

The port register splits the encoder from the SRAM. The path from the grant
register through the one-hot multiplexer of the top levels and the encoder
would otherwise end at the SRAM data pins, behind the BIST multiplexer and
the injection XOR, with the SRAM setup and its derate. The SRAM access is
made one cycle after the state change. Later port operations pass through the
same register, so they stay in order. As in the instruction buffer, the
refill correction flags are registered before they are logged.

5 scoreboard
============

5.1 Function
------------

The scoreboard holds four slots a warp, each a valid bit and a destination
register. It tells selection, for every head, whether no source or
destination that the head uses matches a valid slot and whether a slot is
free when the head writes. A push or ``.pop`` uses no register. A granted
head that writes takes the lowest slot that was free before the grant edge.
An accepted release clears the matching slot at the accept edge, so
selection sees it in the next cycle.

5.2 Registers
-------------

The register groups at 16 warps are listed below.

=================================================  =====
Group                                              Flops
=================================================  =====
Slots                                              448
Signature                                          32
Applied release, per-warp hit flags, range error   28
Ready                                              1
Total                                              509
=================================================  =====

5.3 Signature
-------------

Each warp contributes 35 bits, from the most significant: refill wait,
branch wait, depth (5 bits), then slot 3 to slot 0, each as its valid bit
followed by its register. Warp 0 takes bits 34:0 of the 560-bit state, warp
1 bits 69:35, and so on. Signature bit ``i`` is the XOR of every state bit
``j`` with ``j mod 32 = i``, registered.

5.4 Paths split across cycles
-----------------------------

The release arrives 600 ps into the cycle on the primary. Only the slot
compare and clear are made behind it. The per-warp hit flags are registered,
and the miss (code 9) is decided from them in the next cycle, to keep the
64-input OR off the input path.

6 issue_select
==============

6.1 Function
------------

A warp is ready when its head is valid, it waits for no outcome and no
refill, the scoreboard clears it, and its head is not a push or ``.pop``
while the outcome queue holds an entry. The oldest ready head is granted,
heads loaded in the same cycle going in warp order, and only while the
issue stage can take the packet. The grant register holds the granted warp
as a one-hot vector.

6.2 Age matrix
--------------

For every pair ``v < u`` one flop holds whether the head of ``v`` became
valid before the head of ``u``. It is set when the head of ``u`` loads and
cleared when the head of ``v`` loads alone. A warp is blocked when any ready
warp is older, and the grant is the ready warp that no other blocks.

6.3 Registers
-------------

The register groups at 16 warps are listed below.

=================================================  =====
Group                                              Flops
=================================================  =====
Age matrix                                         120
Grant register                                     16
Total                                              136
=================================================  =====

The path from the head registers through the register compares, the ready
terms and the age matrix to the head valid, slot and wait flops is the
longest in the copy, and it is kept in one cycle as the specification
requires.

7 issue_stage
=============

7.1 Function
------------

The output register and the two skid entries form a three-entry shift
queue whose first entry drives the east link. The packet of the grant
register enters at the next edge. The packet in the output register is held
until ``iss_ready``, and ``iss_ready`` only moves the queue, so it may fall
in any cycle.

7.2 Grant condition
-------------------

A grant is allowed when the queue holds at most two packets and, if it holds
two, the grant register is empty. The condition is taken from registers
only, so ``iss_ready`` stays out of the selection path. With ``iss_ready``
high the condition holds every cycle, and one packet leaves every cycle.

7.3 Registers
-------------

The three entries hold 117 bits each and a valid bit, 354 flops at 16
warps.

8 mbist_engine
==============

8.1 Function
------------

The engine waits for the copy to be idle after a request, runs March C- over
the four instruction SRAMs and the stack SRAM in parallel, records the
result and clears the scheduling state. The copy is idle when the unit idle
terms of the interface specification, section 9, hold and, in addition, the
input register, the reads in flight, the grant register and the stack port
register are empty.

8.2 Sequence
------------

The states and their effect on the readies are listed below.

=====  =====================================================  ==========================================
State  Action                                                 Readies low
=====  =====================================================  ==========================================
IDLE   A request starts WAIT and clears the last result       None
WAIT   Idle starts RUN, and 2,048 cycles without idle refuse  ``dec_ready``
RUN    March elements, then two cycles for the last compare   ``dec_ready``, ``wb_ready``, ``br_ready``
CLEAR  One cycle that resets the scheduling state             All
=====  =====================================================  ==========================================

The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
up(r0), over addresses 0 to 255, one operation a cycle, with data words of
all zeros and all ones. The instruction SRAMs take part only at addresses
below 64. RUN lasts 2,562 cycles. The register ``bist_select`` is high in
RUN and switches the SRAM input multiplexers to the engine.

8.3 Compare and result
----------------------

A read is compared two edges after its address edge, against the read data
registers of the instruction buffer and the stack. The first failing
compare records the SRAM (0 to 3 instruction, 4 stack, lowest first when
several fail together) and its address. ``bist_done`` and ``bist_pass`` are
set at the end of CLEAR, ``bist_refused`` with the refusal, and all three
stay until the next accepted request or reset.

The engine holds 65 flops.

9 SEC-DED code
==============

``secded_encode`` and ``secded_decode`` implement an extended Hamming
(64,56) code, XOR-linear with no constant terms. The code word layout is
listed below.

=======  ==========================================================
Bits     Content
=======  ==========================================================
55:0     Data
62:56    Check bits 6 to 0
63       Overall parity, so that the XOR of all 64 bits is 0
=======  ==========================================================

Each data bit has a seven-bit column. Data bits 0 to 20 take the columns of
weight two and bits 21 to 55 the columns of weight three, each set in rising
numeric order (bit 0 has column 3, bit 1 column 5, bit 21 column 7). Check
bit ``j`` is the XOR of the data bits whose column has bit ``j`` set. The
decoder forms the syndrome and the parity of all 64 bits and classifies the
word as listed below.

==========  ===================  ==================================
Parity      Syndrome             Result
==========  ===================  ==================================
Even        0                    Clean
Odd         Weight 0 to 3        Corrected (data, check or parity)
Odd         Weight 4 or more     Uncorrectable
Even        Not 0                Uncorrectable
==========  ===================  ==================================

10 SRAM wrappers and models
===========================

``sram_2p_64x64`` ties both clocks of ``fakeregfile_64x64`` to ``clk`` and
its write mask to all ones. ``sram_sp_256x64`` passes its ports to
``fakeram_256x64``. The models in ``macros/`` have exactly the pins of the
kit's LEF views and are used in simulation only. Both register the read
data inside the model at the read edge and hold it until the next read,
and a write of the single-port model leaves the read data unchanged. Both
are taken to have active-high enables, and a read and a write of one
address at one edge are not defined.
