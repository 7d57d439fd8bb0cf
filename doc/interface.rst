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

6.1 Categories
--------------

``fault_flag`` is a register that signals four sticky fault categories to the
safety manager. A category is set by the events below and stays set until a
core reset or an accepted ``FAULT_CLEAR`` clears it. Every category is recorded in
``FAULT_STATUS`` whether it is masked or not. A BIST failure is reported in
``BIST_STATUS`` only.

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

6.2 Flag rule
-------------

The flag rises at the edge at which an unmasked category is set, and it is
lowered only by an accepted ``FAULT_CLEAR`` (section 7.2) and by a core reset.
A clear is accepted when its data carries the key 0xC1EA and the node's own
``ring_id``. It names the categories that it clears, and it can also clear the
error log with its count and the corrected-error counts.

In the core cycle in which an accepted clear acts, the categories and the flag
are loaded as given below. ``clear`` is 1 for any accepted clear, whatever it
selects, ``cleared`` is its data bits 3:0, ``raise`` holds the categories
raised in that cycle and ``mask`` is ``FAULT_MASK`` as the core holds it.

::

   categories_next = (categories & ~cleared) | raise
   flag_next       = (flag & ~clear) | |(categories_next & ~mask)

In every other cycle ``clear`` and ``cleared`` are 0, so the flag only rises
or holds. It follows that:

- a raise wins over a clear of the same category in the same cycle;
- a mask bit keeps a category that is raised later off the flag, and clearing
  a mask bit while its category is set raises the flag;
- a mask write never lowers the flag;
- an accepted clear lowers the flag only when no unmasked category is set
  after it, and a masked category that stays set does not hold the flag up at
  a clear.

The key and the node keep an errant or corrupted flit from withdrawing a
fault before the safety manager has acted on it. A clear by category keeps
any category raised after the last ``FAULT_STATUS`` read, a snapshot up to 16
ring cycles old, which matters most for a lockstep mismatch, because it leaves
no error log entry.

6.3 Cases
---------

The table below gives the outcome of the rule in each case that meets a
clear, a mask or a reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Clear and raise of an unmasked category in the same cycle
     - The category is set after the edge and the flag is high.
   * - Clear and raise of a masked category in the same cycle
     - The category is set and shows in ``FAULT_STATUS``. The flag falls unless
       another unmasked category stays set.
   * - Raise of another category between the status read and the clear
     - The clear names only the categories that were read, so the new one stays
       set. If it is unmasked the flag stays high, and the next
       ``FAULT_STATUS`` read shows it.
   * - Mask write and clear merged in one handshake round
     - Both reach the core in the same cycle, and the clear acts with the new
       mask. A category masked by the write no longer holds the flag up, and
       stays set unless the clear names it.
   * - Clear with a wrong key or a wrong node in its data
     - Ignored. The flit returns as a write response with its data, and the
       categories, flag, log and counts are unchanged.
   * - Clear delivered to another node (header node bits flipped)
     - Ignored by that node, because its ``ring_id`` differs from data bits
       11:8.
   * - ``FAULT_MASK`` write that lands on 0x03
     - Ignored, because its bits 31:16 are 0 and not the key. The mask is not
       written, and the response carries address 0x03.
   * - Ring reset alone
     - The masks return to 0 in the node and in the core, a pending clear is
       dropped and the categories are kept, so the flag rises if any category
       is set. It stays high after the masks are written again, until an
       accepted clear.
   * - Core reset alone
     - Categories, flag, error log and all counts are cleared. The shadow
       enters and leaves reset two cycles after the primary, and no category is
       raised for it. A clear written during the reset or within four ring
       cycles after it is dropped. Control words keep reaching the core
       through the reset, so the core uses the kept ``FAULT_MASK`` from the
       first ``core_clk`` edge after ``core_rst_n`` rises, and a category that
       it masks never raises the flag. A ``FAULT_MASK`` write taken in the last
       six ``ring_clk`` cycles of the reset reaches the core within six
       ``ring_clk`` cycles of the write, as in operation.
   * - Memory BIST start
     - ``dec_ready`` falls in both copies, the shadow's two cycles later, so
       the compare sees no difference. Categories and flag are kept, and a
       clear acts as in operation.
   * - Memory BIST run
     - The engines' SRAM reads are not checked by the SEC-DED decoders, so no
       category is raised and nothing is logged. A failure, also one caused by
       injection, shows in ``BIST_STATUS`` only.
   * - Memory BIST end or refusal
     - At the end, scheduling state is cleared in both copies two cycles apart,
       and no category is raised. BIST clears no fault register. A refusal
       clears nothing, logs code 11 in each copy (count 2) and raises no
       category.
   * - Injection, targets 0 and 2
     - One bit is corrected, logged with code 1 or 2 and counted for the
       primary, and raises no category. Two bits raise categories 0011 and
       log code 3 or 4. With no mask set, a clear must name bits 0 and 1 for
       the flag to fall.
   * - Injection, targets 1 and 3
     - The same for the shadow. Two bits raise categories 0101, and a clear
       must name bits 0 and 2.
   * - Injection, target 4
     - Category 0001 when the changed packet reaches the compare, with no log
       entry and no count.
   * - Injection, target 5
     - Categories 0110, or 0111 when the copies' differing counts change a
       ready bit. Each copy logs code 5, so the count is 2.
   * - Scan shift and capture
     - Categories, flag, log, counts, ``FAULT_MASK`` and a pending clear with
       its selection hold chain data, and ``fault_flag`` follows its flop. Both
       resets must be applied with ``test_mode`` at 0 before functional use.
       The core reset clears the fault registers and drops a command taken from
       the chain, and the ring reset returns the masks to 0.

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
full and while the node is in reset. The sender need not hold
``ring_in_valid``.

7.2 Registers
-------------

The registers are 32 bits wide. Status registers show a snapshot of the core
domain taken at most 16 ``ring_clk`` cycles before the read. Commands and
control registers reach the core through a handshake, so a written value takes
effect in the core within 16 ``ring_clk`` cycles. Fields not listed read as 0.

=======  ============  ======  =================================================================
Address  Name          Access  Fields
=======  ============  ======  =================================================================
0x00     ID            RO      [31:16] 0x4744, [15:8] version 2, [7:0] ``NUM_WARPS``
0x01     FAULT_MASK    RW      [3:0] 1 keeps that category off ``fault_flag`` when it is raised
                               later (reset 0). A write never lowers the flag
0x02     FAULT_STATUS  RO      [3:0] sticky categories, [8] ``fault_flag``
0x03     FAULT_CLEAR   WO      Clear of the categories, log and counts that it names, accepted
                               with the key and node below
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

The fields of a ``FAULT_CLEAR`` write are listed below. A write is accepted
only when both the key and the node match, and any other write to 0x03 is
ignored. Its flit still returns as a write response carrying its data, as for
every consumed write.

=====  ==========  ========================================================
Bits   Field       Meaning
=====  ==========  ========================================================
31:16  key         Must be 0xC1EA
15:12              Ignored, written as 0
11:8   node        Must equal the node's own ``ring_id``
7:6                Ignored, written as 0
5      corrected   1 clears both corrected-error counts
4      log         1 clears the error log and its count
3:0    categories  1 clears that category (write 1 to clear)
=====  ==========  ========================================================

For example, node 5 clears the lockstep and uncorrectable P categories and
the error log with the value 0xC1EA0513. A clear of the log keeps an error
logged in the cycle in which the clear acts, so the count restarts at the
number of copies that logged in that cycle. A clear of the corrected counts
likewise keeps a corrected error of that cycle. Accepted
clears written within one handshake round merge into one, and their
selections are ORed.

Each copy logs its own errors, so an error that both copies see (a parity or
protocol error) is counted twice. The count rises by one for each copy that
logs in a cycle, however many errors that copy saw in it. Within one copy the
lower code is kept, and when both copies log in the same cycle the primary's
entry is kept. The warp field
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
6, 7    No event; an arm cancels an armed injection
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
both domains see it. A core reset alone clears every core register: buffers,
heads, stacks, scoreboard, queues, the issue output, the fault categories and
flag, the error log and counters, and any BIST in progress. The shadow enters
and leaves reset two cycles after the primary. The ring registers are kept,
and control words carrying them keep reaching the core through the reset, so
the core leaves the reset with them. Ring reads during a core reset are
answered: control registers return their values and status registers return 0
from four ``ring_clk`` cycles after ``core_rst_n`` falls. A command (an
accepted ``FAULT_CLEAR``, ``BIST_CTRL`` or an arm of ``INJECT``) that is
written during a core reset, or within four ``ring_clk`` cycles after it ends,
is not acted on, and one written five or more ``ring_clk`` cycles after
``core_rst_n`` rises is acted on. Commands written within one handshake round
(about four ``ring_clk`` cycles) of each other merge into one.

A ring reset alone clears the ring registers and the node's flit buffer, and
a pending clear is dropped. While the core sees the ring in reset, both copies
return to the defaults (no mask, no injection armed) and the core keeps
scheduling. The fault categories are kept, so the flag rises if any of them is
set, and it stays high after the masks are written again until an accepted
clear. A BIST in progress runs to its end, and its result is lost.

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

``wb_ready`` and ``br_ready`` then fall within two cycles and stay low for
2,564 cycles, and each copy runs a March C- test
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
                                               reaches the core within six ``ring_clk``
                                               cycles, and the core uses it from the end of
                                               the reset.
Ring flit in the first cycle after a ring      Accepted (``ring_in_ready`` is high), as in
reset                                          section 8.
Transfer in the first cycle after a core       Accepted on every west and east link.
reset
BIST request during a core reset               Not kept: the request is lost with the core
                                               state, and ``BIST_STATUS`` reads 0.
Second armed injection before the first acted  Replaces the first.
Clear and raise of one category in a cycle     The raise wins, and the category stays set
                                               (section 6.3).
=============================================  ================================================
