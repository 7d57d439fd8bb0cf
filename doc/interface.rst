===================================
Gavial-DCLS interface specification
===================================

1 Design
========

Gavial-DCLS is the dual-core-lockstep warp scheduler of one shader-core
quarter. Decoded instructions enter on the west edge, issue packets leave on
the east edge, and a register ring on the south edge configures the block and
reads its status. Two identical scheduler copies take the same inputs. The
primary copy drives every output. The shadow copy runs exactly two core cycles
behind it, and a comparator matches the two and raises ``fault_flag``.

The block is parameterised by ``NUM_WARPS`` (16, legal 12 to 20). ``W`` is
``$clog2(NUM_WARPS)``. Every warp has 32 threads. The figures below are given
for 16 warps where a number is needed.

2 Ports
=======

Every link on the west and east edges is valid/ready. A transfer happens on a
rising ``core_clk`` edge at which valid and ready are both high. A valid, once
raised, need not be held by the sender (the block never requires it), but the
block holds its own ``iss_valid`` and packet stable until the transfer. The
ports are listed in the table below.

========================  =====  ==========  =====================================================
Port                      Dir    Width       Function
========================  =====  ==========  =====================================================
``core_clk``              in     1           Core clock, 1.25 ns
``core_rst_n``            in     1           Core reset, asynchronous, active low
``ring_clk``              in     1           Ring clock, 10 ns, asynchronous to ``core_clk``
``ring_rst_n``            in     1           Ring reset, asynchronous, active low
``dec_valid``             in     1           Decoded instruction offered
``dec_warp``              in     W           Its warp
``dec_instr``             in     56          The instruction (section 4)
``dec_ready``             out    NUM_WARPS   Bit w: warp w can take one more instruction
``iss_valid``             out    1           Issue packet valid
``iss_warp``              out    W           Warp of the packet
``iss_instr``             out    56          Instruction, after correction
``iss_mask``              out    32          Active mask under which it executes
``iss_redirect``          out    1           The instruction is a ``.pop`` that popped a level
``iss_redirect_pc``       out    24          PC at which the warp resumes, 0 without redirect
``iss_ready``             in     1           Consumer accepts the packet
``wb_valid``              in     1           Write-back release offered
``wb_warp``               in     W           Its warp
``wb_reg``                in     6           Register whose write has completed
``wb_ready``              out    1           Release accepted
``br_valid``              in     1           Branch outcome offered
``br_warp``               in     W           Its warp
``br_taken_mask``         in     32          Threads that take the branch
``br_fallthrough_pc``     in     24          PC of the not-taken path
``br_ready``              out    1           Outcome accepted
``fault_flag``            out    1           Lockstep or safety fault, sticky
``ring_in_valid``         in     1           Ring flit offered, on ``ring_clk``
``ring_in_data``          in     46          Flit (section 7)
``ring_in_ready``         out    1           Flit accepted
``ring_out_valid``        out    1           Flit to the next node
``ring_out_data``         out    46          Flit
``ring_out_ready``        in     1           Next node accepts
``ring_id``               in     4           Node number, static
``test_mode``             in     1           Test clocking and reset bypass, static
``scan_en``               in     1           Scan shift enable
``scan_in``               in     16          Scan chain inputs
``scan_out``              out    16          Scan chain outputs
========================  =====  ==========  =====================================================

A warp number at or above ``NUM_WARPS`` on ``dec_warp``, ``wb_warp`` or
``br_warp`` is a protocol error. The transfer is accepted, dropped and logged.
On the west link such a transfer is taken while any bit of ``dec_ready`` is
high.

3 Transfers and readies
=======================

3.1 Ready rules
---------------

Every ready is a register ANDed with the synchronized reset and, where stated,
with the BIST request. No ready is high while the logic behind it is in reset,
and a ready falls in the first cycle in which the synchronized reset or the
BIST request is seen.

=============  ============================================================  ==========================
Ready          High when                                                     Low during BIST
=============  ============================================================  ==========================
``dec_ready``  Warp w holds fewer than ``D`` instructions in its buffer,     From the request to the end
               counting the one accepted in this cycle
``wb_ready``   Always, outside reset and BIST                                From idle to the end
``br_ready``   The branch queue has a free entry after this cycle            From idle to the end
``iss_valid``  A packet is waiting in the output register                    Never raised
=============  ============================================================  ==========================

``iss_valid`` follows the same rule as the readies: it falls in the first
cycle in which the synchronized reset is seen, and the packet is lost with the
reset.

``D`` is the buffer depth of one warp, ``floor(64 / ceil(NUM_WARPS/4))``, 16 at
16 warps. A warp's head register is not counted in ``D``, so a warp holds at most
``D + 1`` instructions in the block before issue.

3.2 Front-end contract
----------------------

The front end sends nothing for a warp past a branch or a ``.pop`` until the
branch outcome has been sent (for a branch) or the ``.pop`` packet has left the
east edge (for a ``.pop``). A warp's buffer therefore never holds wrong-path
instructions, and the block has no flush. The execution units send exactly one
release for every issued instruction that writes a register, and exactly one
outcome for every issued branch. The GPU resets its execution units with the
core domain, so no release or outcome from before a core reset arrives after
it.

4 Instruction format
====================

The 56-bit decoded instruction has the fields below.

=========  =====  ==============================================================
Bits       Name   Meaning
=========  =====  ==============================================================
55:32      pc     Instruction PC
31         wr     Writes register ``dst``
30         rd0    Reads ``src0``
29         rd1    Reads ``src1``
28         rd2    Reads ``src2``
27         br     Branch: the warp waits for its outcome
26         push   Push: fields 23:0 hold the reconvergence PC
25         pop    ``.pop``: return to the top level of the stack
24         spare  Carried to the packet unchanged
23:18      dst    Destination register
17:12      src0   Source register 0
11:6       src1   Source register 1
5:0        src2   Source register 2
=========  =====  ==============================================================

The stack action is decided in the order ``pop``, ``push``, ``br``: an
instruction with ``pop`` set is a ``.pop`` whatever its other bits, and one
with ``push`` and ``br`` set is a push. A push or ``.pop`` reads and writes no
register, whatever ``wr`` and ``rd0`` to ``rd2`` say, because its register
fields are not register numbers.

5 Operation of one warp
=======================

5.1 Instruction buffer
----------------------

The input stage encodes each accepted instruction with a SEC-DED (64,56) code
at the pins and registers it, with one parity bit over valid and warp. In the
next cycle the word is written to SRAM ``warp mod 4`` at the warp's tail. When
the warp's head register is empty and its buffer is not, the oldest entry is
read. The read data is registered at once and its corrected value reaches the
head register in the next cycle. Instructions of one warp leave in the order in
which they arrived.

A corrected single-bit error is counted and logged for that copy only. A
double-bit error is uncorrectable: it raises the copy's uncorrectable category.
An input parity error is uncorrectable in the same way. After an uncorrectable
error the content of later packets is not defined until the next core reset.

5.2 Divergence stack
--------------------

Each warp has an active mask (all ones after reset), a stack depth (0 after
reset) and up to ``S = 1 + floor(256/NUM_WARPS)`` levels (17 at 16 warps). A
level is a 24-bit PC and a 32-bit mask. The top level is held in flops and the
others in the copy's stack SRAM.

==========================  ======================================================  ===============================
Event                       Effect                                                  Issue packet
==========================  ======================================================  ===============================
Push (reconvergence PC R)   Push level {R, active mask}. Mask unchanged             ``iss_mask`` = active mask
Branch issued               Warp waits until its outcome has been applied           ``iss_mask`` = active mask
Outcome T, ``T & A`` is 0   No push, mask unchanged, wait ends                      None
Outcome T, ``T & A`` = A    No push, mask unchanged, wait ends                      None
Outcome T, otherwise        Push level {fall-through PC, ``A & ~T``}, mask =        None
                            ``A & T``, wait ends
``.pop``, depth at least 1  Mask = top level's mask, depth - 1, top refilled        ``iss_mask`` = mask before the
                            from the SRAM                                           pop, ``iss_redirect`` = 1,
                                                                                    ``iss_redirect_pc`` = level's PC
``.pop``, depth 0           Underflow: logged, stack category, nothing changes      ``iss_redirect`` = 0
Push or split at depth S    Overflow: logged, stack category, level dropped,        As above
                            mask unchanged
==========================  ======================================================  ===============================

In the table A is the active mask and T the taken mask. An outcome for a warp
that is not waiting for one is a protocol error: it is logged and dropped.

Outcomes enter a two-entry queue and are applied in arrival order. The stack
SRAM has one port. An issued push or ``.pop`` uses it first, and the head of
the queue uses it otherwise. Selection holds back every push and ``.pop``
while the queue is not empty, so the queue always drains. A warp waits after
issuing a ``.pop`` until its refill has ended.

5.3 Scoreboard
--------------

Each warp has four slots, each a valid bit and a destination register. An
issued instruction that writes a register takes the lowest free slot. A
release frees the slot that holds ``wb_reg`` for ``wb_warp``. A release that
matches no slot is a protocol error: it is logged and ignored. A release is
seen by selection in the cycle after it is accepted.

5.4 Selection and issue
-----------------------

A warp is ready when all of the following hold:

- its head register is valid;
- it waits for no branch outcome and no refill;
- no register that the head reads or writes matches a valid slot;
- a slot is free if the head writes a register;
- the head is not a push or ``.pop`` while the branch queue holds an outcome.

Among ready warps the one whose head became valid first is granted, and warps
whose heads became valid in the same cycle go in warp order (lowest first).
The grant empties the head, takes the scoreboard slot and sets the branch or
refill wait at once, so a head is granted exactly once. At most one
instruction is granted a cycle, and a grant is made only while the output can
take the packet. The output holds the packet until ``iss_ready`` and has a
two-entry skid buffer, so ``iss_ready`` may fall at any time without loss.

5.5 Latency and throughput
--------------------------

An instruction for an idle, ready warp is captured at edge 0 and its packet is
on the east edge after edge 6, against the specification's limit of 8 cycles.
With every warp ready and ``iss_ready`` high the block issues one packet every
cycle, 800 M warp instructions a second at 1.25 ns. A mismatch in a primary
packet raises ``fault_flag`` at the fourth edge after that packet appeared on
the east edge, against the limit of 5.

6 Faults
========

``fault_flag`` is a register holding the OR of four sticky categories, each
of which a mask bit can keep off the flag. Every category is also recorded in
``FAULT_STATUS`` whether masked or not, so setting a mask bit later lowers the
flag and clearing it raises the flag again. A BIST failure is reported in
``BIST_STATUS`` only. ``fault_flag`` and the categories are cleared by a core
reset and by the ``FAULT_CLEAR`` command.

===  ===============  ====================================================================
Bit  Category         Raised by
===  ===============  ====================================================================
0    lockstep         Any difference between the delayed primary compare vector and the
                      shadow's
1    uncorrectable P  Double-bit error or input parity error in the primary
2    uncorrectable S  The same in the shadow
3    stack            Overflow or underflow in either copy
===  ===============  ====================================================================

Each copy's compare vector holds its issue output register (valid, warp,
instruction, mask, redirect and redirect PC), its readies, a 32-bit signature
of its scoreboard and stack state, the release and outcome it applied, and its
uncorrectable and protocol error flags. Corrected errors are not in it, so a
corrected error in one copy never raises the flag. An uncorrectable error in
one copy changes that copy's flag, so it raises the lockstep category as well
as its own. Injection target 5 raises both uncorrectable categories, and may
raise the lockstep category too, because the copies count the dropped transfer
under different warps.

7 Register ring
===============

7.1 Flits
---------

The ring runs on ``ring_clk``. A flit is 46 bits.

=====  ========  ===========================================================
Bits   Field     Meaning
=====  ========  ===========================================================
45     response  0 for a request, 1 for a response
44     write     1 for a write
43:40  node      Node addressed
39:32  address   Register address
31:0   data      Write data, or read data in a response
=====  ========  ===========================================================

A request whose node equals ``ring_id`` is consumed and leaves as a response
with the same write, node and address fields. A read response carries the
register's value. A write response carries the written data. An address that
holds no register reads as 0 and ignores writes. Every other flit passes
unchanged. A flit leaves on ``ring_out`` at the earliest one ``ring_clk`` cycle
after it was accepted, and flits leave in the order in which they arrived. The
node buffers two flits, and ``ring_in_ready`` is low while both entries are
full and while the node is in reset.

7.2 Registers
-------------

The registers are 32 bits wide. Status registers show a snapshot of the core
domain taken at most 16 ``ring_clk`` cycles before the read. Commands and
control registers reach the core through a handshake, so a written value takes
effect in the core within 16 ``ring_clk`` cycles. Fields not listed read as 0.

=======  ============  ======  =================================================================
Address  Name          Access  Fields
=======  ============  ======  =================================================================
0x00     ID            RO      [31:16] 0x4744, [15:8] version 1, [7:0] ``NUM_WARPS``
0x01     FAULT_MASK    RW      [3:0] 1 keeps that category off ``fault_flag`` (reset 0)
0x02     FAULT_STATUS  RO      [3:0] sticky categories, [8] ``fault_flag``
0x03     FAULT_CLEAR   WO      Any write clears ``fault_flag``, the categories, the error log
                               and the corrected-error counts
0x04     INJECT        RW      [2:0] target, [8:3] bit A, [14:9] bit B, [15] two bits; a write
                               with [31] set arms one injection ([31] reads 0)
0x05     BIST_CTRL     WO      A write with [0] set requests memory BIST
0x06     BIST_STATUS   RO      [0] busy, [1] done, [2] refused, [3] primary pass, [4] shadow
                               pass, [7:5] primary failing SRAM, [15:8] primary first failing
                               address, [18:16] shadow failing SRAM, [26:19] shadow first
                               failing address
0x07     ERROR_LOG     RO      First error since the last clear: [0] valid, [4:1] code,
                               [5] copy (1 = shadow), [10:6] warp, [31:16] count of logged
                               errors, saturating
0x08     CORRECTED     RO      [15:0] primary corrected errors, [31:16] shadow, saturating
=======  ============  ======  =================================================================

Each copy logs its own errors, so an error that both copies see (a parity or
protocol error) is counted twice. The count rises by one for each copy that
logs in a cycle, however many errors that copy saw in it. When errors are logged in the same cycle the
lower code is kept, and the primary's entry before the shadow's. The warp field
is that of the instruction, release or outcome concerned; for code 5 it is the
warp field as received, and for code 11 it is 0. ``BIST_STATUS`` fields other
than busy, done and refused read 0 until a BIST has ended, and the failing
SRAM and address read 0 for a copy that passed. The first failing address is
that of the first read, in test order, that returned wrong data, the lowest
SRAM number first within one cycle. Write-only registers read as 0. ``ID`` is
a constant and reads the same during a core reset.

The error codes are listed below. A failing SRAM is numbered 0 to 3 for the
instruction SRAMs and 4 for the stack SRAM.

====  ==========================================
Code  Error
====  ==========================================
1     Corrected error, instruction buffer
2     Corrected error, stack
3     Uncorrectable error, instruction buffer
4     Uncorrectable error, stack
5     Input parity error
6     Stack overflow
7     Stack underflow
8     Warp number out of range
9     Release that matches no slot
10    Outcome for a warp that waits for none
11    BIST request refused
====  ==========================================

7.3 Error injection
-------------------

One armed injection acts once, on the next event of its target after the arm
reaches the core. Bit A and bit B index the 64-bit code word. With "two bits"
set both are flipped, otherwise only A.

======  =============================================================================
Target  Event
======  =============================================================================
0       Next write to the primary's instruction SRAMs (every bank written that cycle)
1       Next write to the shadow's instruction SRAMs
2       Next write to the primary's stack SRAM
3       Next write to the shadow's stack SRAM
4       Next instruction in the shadow's input delay line: data bit ``A mod 56`` is
        flipped together with its check bits, so the shadow holds a valid code word
        of other data and only the comparator can see it
5       Next instruction in the input register: warp bit ``A mod W`` is flipped after
        the parity was formed, so both copies see a parity error
======  =============================================================================

Targets 1 and 3 act on the shadow's copy of the same write as targets 0 and 2
would in the primary, because the arm reaches the shadow two cycles later. In
memory BIST, targets 0 to 3 act on the engine's writes and make the test fail.

8 Resets
========

Each reset passes through its own two-flop synchronizer. ``test_mode`` bypasses
both. Readies rise at the third rising edge of their clock after the reset
input rises (two synchronizer stages and the ready register), and a transfer
offered in that first cycle is accepted.

A reset must be held for at least three cycles of the slower clock, so that
both domains see it. A core reset alone clears every core register: buffers, heads, stacks,
scoreboard, queues, the issue output, the fault flag, the error log and
counters, and any BIST in progress. The shadow enters and leaves reset two
cycles after the primary. The ring registers are kept and are sent to the core
again when the core reset ends. Ring reads during a core reset are answered:
control registers return their values and status registers return 0. A
command (``FAULT_CLEAR``, ``BIST_CTRL`` or an arm of ``INJECT``) that is
written during a core reset, or within four ``ring_clk`` cycles after it ends,
is not acted on. Commands written within one handshake round (about four
``ring_clk`` cycles) of each other merge into one.

A ring reset alone clears the ring registers and the node's flit buffer. While
the core sees the ring in reset, both copies return to the defaults (no mask,
no injection armed) and the core keeps scheduling. A BIST in progress runs to
its end, and its result is lost.

9 Memory BIST
=============

A BIST request lowers ``dec_ready`` at once. The copy goes on issuing,
accepting releases and accepting branch outcomes until it is idle, which is
when all of the following hold in the primary:

- every buffer, head register, the output register and skid buffer, and the
  branch queue are empty;
- no scoreboard slot is valid;
- every warp's stack depth is 0 and its active mask is all ones;
- no warp waits for an outcome or a refill.

``wb_ready`` and ``br_ready`` then fall, and each copy runs a March C- test
over its five SRAMs at core speed, the shadow's starting two cycles after the
primary's. When both have ended, all scheduling state is cleared, the readies
rise, and ``BIST_STATUS`` shows done, pass or fail and the first failing
address of each copy. A request that has not found the copy idle within 2,048
core cycles, counted from the cycle in which ``dec_ready`` falls, is refused: the readies rise again, nothing is cleared, and
``BIST_STATUS`` shows refused. A request while BIST is busy is ignored.

10 Meetings on one resource
===========================

The cases below are the ones in which two requests meet on one address or
resource, with the outcome of each.

=============================================  ================================================
Meeting                                        Outcome
=============================================  ================================================
Release and issue for the same warp in one     Both act at that edge. The issued instruction
cycle                                          takes the lowest slot that was free before the
                                               edge, and the release frees its slot. An
                                               instruction that needed the released slot
                                               issues one cycle later at the earliest.
Outcome at the queue head and an issued push   The push or ``.pop`` takes the port and the
or ``.pop`` on the stack port                  outcome waits. It cannot wait long, because no
                                               further push or ``.pop`` is granted while the
                                               queue holds an outcome.
Outcome accepted while the queue is full       Cannot happen: ``br_ready`` is low.
Write and read of one instruction-buffer       Cannot happen: an entry is read only after the
entry                                          edge that wrote it, and written again only after
                                               it was read.
Two warps whose heads became valid in the      Lower warp number first.
same cycle
Ring access during a core reset                Answered as in section 8. A write is kept and
                                               reaches the core when the reset ends.
Ring flit in the first cycle after a ring      Accepted (``ring_in_ready`` is high), as in
reset                                          section 8.
Transfer in the first cycle after a core       Accepted on every west and east link.
reset
BIST request during a core reset               Not kept: the request is lost with the core
                                               state, and ``BIST_STATUS`` reads 0.
Second armed injection before the first acted  Replaces the first.
=============================================  ================================================
