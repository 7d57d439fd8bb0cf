========================
Gavial-DCLS verification
========================

1 Testbench
===========

The top-level testbench ``gavial_dcls_tb`` holds the block once, as ``dut``,
at the design's default of 20 warps. Around it the bench models the decoder on
the west link, the consumer and the execution units on the east links, and a
master on the register ring, with ``ring_id`` tied to 9. It was written from
the interface specification and the block specification, and a reference
model predicts every packet.

Every size the bench uses follows from the localparam ``NUM_WARPS`` of the
model. The sizes at 20 warps are listed below.

============================  ==================================  ========
Size                          Rule                                20 warps
============================  ==================================  ========
Warp number width ``W``       ``$clog2(NUM_WARPS)``               5
Buffer depth ``D``            ``floor(64 / ceil(NUM_WARPS/4))``   12
Stack levels ``S``            ``1 + floor(256/NUM_WARPS)``        13
Warp numbers out of range     ``NUM_WARPS`` to ``2**W - 1``       20 to 31
============================  ==================================  ========

The design is instantiated without parameters, because the bench must not
override them. ``ID`` is read at power-on, so a model sized differently from
the design fails every run at once.

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. The core
clock takes its period from ``+period_ns`` (1.25 ns). ``ring_clk`` runs at 10
ns and starts 3.7 ns after time zero, so no edge of one clock meets an edge of
the other. Every run asserts both resets at time zero, holds each for the
datasheet's 30 ns minimum (24 core cycles and six ring cycles), releases them,
reads ``ID`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by
the reason, the core edge and the time. No output is judged before the fourth
core edge of the power-on reset, so a netlist started from random state runs
the same way. The bench's own stimulus comes from a generator seeded by
``+seed`` alone. The source files are listed below.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``model/gavial_model.sv``   Reference model: instruction queues, divergence
                            stacks, scoreboard slots and expected errors per warp
``tb/gavial_bench_pkg.sv``  Stimulus, port checks, ring master and the runs
``tb/gavial_dcls_tb.sv``    Design instance, clocks, port sampling and drive
==========================  =====================================================

The model keeps one object per warp in a fixed array. Every queue method and
element store on such an object goes through a local handle, because
Verilator applies them to a copy when the handle comes from a bounds-checked
index, which is the case for every warp count that is not a power of two.

2 Checking method
=================

2.1 Packets
-----------

Every instruction accepted on the west link is queued in the model for its
warp. A packet is checked at the edge after which it first stands on the east
edge, against the oldest instruction of its warp. Warp, instruction, mask,
redirect and redirect PC must match exactly. The model applies each push,
split, ``.pop``, overflow and underflow as in section 5.2 of the interface
specification, when the packet appears or the outcome is accepted, and records
the error codes it expects. Packets of different warps are compared only in
order within each warp, since their interleaving depends on timing.

A release accepted at edge k frees its slot for a packet that first appears
after edge k + 2, since selection sees it in the next cycle and the output
register follows the grant. A packet that reads or writes a register of a slot
still live at that edge, or that writes while four slots are live, fails the
run. With the consumer stalled, a packet may have been granted earlier than
its appearance shows, so the check is then a bound.

A transfer for a warp number out of range is taken as accepted on the west
link while any bit of ``dec_ready`` is high, and on the other links by their
ready. The model drops it and records code 8.

2.2 Rules checked in every cycle
--------------------------------

The rules below are checked on the ports in every core or ring cycle in which
they are defined.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Subject
     - Rule
   * - Core reset
     - ``dec_ready``, ``wb_ready``, ``br_ready`` and ``iss_valid`` are low from
       the second edge after ``core_rst_n`` falls to the third edge after it
       rises. A transfer offered in the first cycle after that is accepted.
   * - ``wb_ready``
     - High outside reset and memory BIST.
   * - ``dec_ready[w]``
     - High while fewer than D instructions of warp w are in the block,
       counting every accepted instruction whose packet has not left.
   * - ``br_ready``
     - High while fewer than two outcomes were accepted in the last 8 cycles.
   * - Issue packet
     - Held, with ``iss_valid``, while ``iss_ready`` is low.
       ``iss_redirect_pc`` is 0 whenever ``iss_redirect`` is low.
   * - ``fault_flag``
     - Low, except where a run raises a category on purpose. Once a fault is
       expected the flag must rise and stay high until an accepted
       ``FAULT_CLEAR`` or a core reset. It may fall only within 17 ring
       cycles after the node takes an accepted clear, or at a core reset,
       and never at a mask write. It is low from the first edge at which the
       synchronized core reset acts until the reset ends. A failing memory
       BIST leaves it low.
   * - Unknown values
     - None on a control output, nor on a packet or flit marked valid, after
       reset (for four-state simulators).
   * - Memory BIST
     - ``dec_ready`` falls within 16 ring cycles of the request. ``wb_ready``
       and ``br_ready`` fall together, without a packet, and only when the
       model is idle. All readies rise together at the end. A refused request
       keeps ``dec_ready`` low for exactly 2,048 cycles, from the cycle in
       which it fell.
   * - Ring node
     - ``ring_in_ready`` is low in ring reset and otherwise high exactly while
       the node holds fewer than two flits. ``ring_out_valid`` is low once the
       reset has cleared the node. Flits leave in arrival order, never in the
       cycle they arrived. Requests to other nodes and all responses pass
       unchanged. A response carries the request's write, node and address
       fields, the written data for a write, and for a read of ``ID``,
       ``FAULT_MASK``, ``INJECT``, ``FAULT_CLEAR``, ``BIST_CTRL`` or an
       unassigned address the exact value.
   * - Front-end contract
     - A transfer for a warp whose branch outcome has not been sent, or whose
       ``.pop`` packet has not left, fails the run (review finding R4).

2.3 Error log and status
------------------------

Both copies see every error of codes 5 to 11, so ``ERROR_LOG`` must count
exactly two for each, and its entry must be the primary's (copy 0) with the
warp of the instruction, release or outcome, or 0 for code 11. For a parity
error from injection target 5 that is the warp as received, the sent warp
with bit ``A mod W`` flipped. A corrected error counts once, for the copy that
saw it. Fields not listed in the register map must read 0.

``BIST_STATUS`` is compared in full. The expected values are listed below.

===============================================  ==============  ========================
Case                                             Value           Run
===============================================  ==============  ========================
First BIST after reset, running                  ``0x00000001``  ``bist``
Passed                                           ``0x0000001A``  ``bist``
Primary instruction SRAMs, first write flipped   ``0x00000012``  ``bist``
Shadow stack SRAM, first write flipped           ``0x0004000A``  ``bist``
Primary instruction SRAMs, write at 63 flipped   ``0x00003F12``  ``bist``
Refused, no BIST ended since the core reset      ``0x00000004``  ``bist``
Core reset, request in reset, or ring reset      ``0x00000000``  ``bist``, ``core_reset``
===============================================  ==============  ========================

2.4 Selection
-------------

Selection order is compared only where the ports determine it. With the
consumer stalled, one instruction is sent to each idle warp in a random
order, and once ``iss_ready`` rises the packets must leave in capture order on
consecutive cycles. In the virus run every cycle of the measurement window
must carry a transfer.

The virus stream sends one instruction a cycle in bank order, and a warp's
previous packet has left a round before its next instruction arrives. Each
head is therefore loaded a fixed time after capture, in the order sent, and
oldest-first selection issues the packets in that order. A round is
``NUM_WARPS`` consecutive issue slots. In the measurement window every packet
must be of the warp that follows the previous packet's warp in the bank
order, so every round carries exactly one instruction of each warp. The
stream's toggle depends on this order, because the stream puts neighbours in
the bank order in opposite phase.

3 Runs
======

The tests are listed below; the twelve runs at the end of this section hold
them. Each also checks every packet against the model and every rule of
section 2. Meetings are those of section 10 of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 10 14

   * - Run
     - Drives
     - Checks
     - Findings
     - Meetings
   * - ``virus``
     - Every warp ready, sent bank by bank. Each warp is split once,
       neighbours in that order taking opposite lanes, then alternates push
       and ``.pop`` in opposite phase to its neighbours, a push being the
       complement of a ``.pop``. Every cycle writes or reads the stack SRAM,
       all four instruction SRAMs are used, and idle release and outcome
       payloads flip every cycle.
     - One issue in each of 2,400 cycles, in bank order. ``issue_mips``.
     -
     -
   * - ``latency``
     - Warp 5 blocked on a held release and filled, while one instruction of
       each kind goes to each other warp in turn. Then one instruction to each
       warp with the consumer stalled.
     - Blocked warp takes exactly D + 1 = 13. Latency exactly 6 for plain,
       writing, push and ``.pop`` instructions. Oldest first, one a cycle.
       ``issue_latency_cycles``.
     - R2
     - Write and read of one buffer entry (full buffer)
   * - ``fault_clear``
     - Injection target 4 into an idle block, the lockstep category masked
       while raised, then a clear that selects nothing, then unmasked. Again
       with the category masked beforehand, and once under traffic. Then the
       clear cases of section 7 in mid-traffic.
     - Latency exactly 4. ``FAULT_STATUS`` 0x101 and the flag high while
       masked, 0x001 and the flag low after the clear, 0x101 when unmasked. ``ERROR_LOG`` and ``CORRECTED`` 0. In the clear cases,
       categories, flag, ``ERROR_LOG`` and ``CORRECTED`` against the model.
       ``fault_latency_cycles``.
     - E1, E2
     - Second arm (``INJECT`` reads back). Clear and raise of one category
       in a cycle
   * - ``ecc``
     - Single-bit injections, targets 0 to 3. A replaced arm. Double-bit
       injections, targets 0 to 3, and target 5, each masked in two steps,
       cleared by a clear that selects nothing and unmasked, then followed by
       a core reset. Then each of the 64 code word bits flipped once in every
       instruction SRAM bank and every stack SRAM of both copies (640 arms, 16
       ring cycles apart), under traffic that writes the target every few
       cycles.
     - Correction, ``CORRECTED`` per copy, ``ERROR_LOG`` code, copy and warp,
       no fault. Double: categories exactly 0011 or 0101, codes 3 and 4, the
       flag high through both mask writes, low after the clear and high again
       when unmasked.
       Target 5: categories 0110, code 5 under the flipped warp, count 2.
       Sweep: packets, restored masks after unwinding, ``CORRECTED`` 320 per
       copy, log count 640, no fault.
     - R5, R6
     - Second armed injection
   * - ``diverge``
     - 40 trials in which two warps' splitting outcomes are accepted from 2
       cycles before to 3 cycles after a third warp's push or ``.pop`` grant.
       Two nested splits for every warp, the inner queued with lanes 30 and
       0 to 7, unwound. Then random nesting on all warps.
     - Masks and redirect PCs of every later packet.
     - R7
     - Outcome and issued push on the stack port. Outcome while the queue is
       full
   * - ``stack_limits``
     - One warp filled to S = 13 levels, overflowed by a push and by a split,
       unwound and underflowed. Then an underflow with the stack category
       masked.
     - ``FAULT_STATUS`` 0x108, then 0x008. Log codes 6 and 7, count 6. Mask
       unchanged after the split overflow, LIFO redirects.
     -
     -
   * - ``hazards``
     - RAW on each source and WAW against a held release. Four slots taken.
       Every slot of every warp against a head that uses its register as
       destination or as one of the three sources. Stray releases, four of
       them on consecutive cycles, and a stray outcome. A release and an issue for one warp at one edge (offsets -1 to
       +1). Two ready warps back to back. Random traffic on 6 registers. Then
       for warps 20, 31 and one between: a ``.pop``, a write and a branch, a
       release and an outcome.
     - Dependent packet exactly 2 cycles after the release, also for every
       slot and field. Strays ignored and
       logged (codes 9 and 10, count 16). Out of range: all five accepted, no
       packet, code 8 with the warp number and count 10, ``FAULT_STATUS`` 0,
       and the warp 16 lower keeps its held slot and its outcome wait.
     - R3
     - Release and issue for one warp in one cycle
   * - ``backpressure``
     - Random ``iss_ready``. Warp 10 blocked and filled while the others
       stream. Ring traffic with random ``ring_out_ready`` and foreign flits.
     - Full warp holds 13 with its ready low, no fault, order per warp.
     - R1
     -
   * - ``core_reset``
     - Core reset alone for 300 cycles in traffic, entered with the consumer
       stalled, with transfers offered throughout. Ring reads and writes
       during it, a BIST request and an injection arm. ``BIST_CTRL``, an
       ``INJECT`` arm and a keyed ``FAULT_CLEAR`` taken by the node 1.5, 2.5
       and 3.5 ring cycles after ``core_rst_n`` rises. A 3-cycle reset in
       traffic.
       Resets of 1, 2 and 4 ring cycles 0 to 5 cycles after an underflow.
     - A packet stood on the east edge when the reset was seen. No ready high
       in reset, no false fault. ``ID`` and control registers kept, status and
       write-only registers 0. Transfer in the first cycle on the west, release
       and outcome links. No command acts: ``BIST_STATUS`` and ``CORRECTED``
       0, log kept. Masks written during and before a reset act after it.
     - R8, R9
     - Ring access during core reset. First cycle after core reset. BIST
       request during core reset
   * - ``core_reset_mask``
     - ``FAULT_MASK`` written 8 or 12 ring cycles into a core reset of 24 or
       40 ring cycles, from 0x8 to 0x0 and from 0x0 to 0x8, two cases each.
       A ``.pop`` at depth 0 offered from the reset, for the first cycle
       after it.
     - The write response returns and ``FAULT_MASK`` reads the written value
       in the reset. The ``.pop`` is accepted within two cycles of the
       readies. Unmasked, ``fault_flag`` rises at most four edges after the
       packet and holds, ``FAULT_STATUS`` 0x108; masked, it never rises,
       ``FAULT_STATUS`` 0x008.
     - R8, R9
     - Ring access during core reset. First cycle after core reset
   * - ``ring_reset``
     - Ring reset alone in traffic, with two flits held in the node and a read
       waiting. An armed injection cleared by ring reset. Both resets released
       in test mode, then functional mode again through both resets.
     - Core keeps scheduling. Node buffer cleared, read accepted in the first
       cycle, ``FAULT_MASK`` and ``INJECT`` read 0, unmasked fault, no
       injection acts. In test mode ``ring_in_ready`` and the core readies
       rise at the first core edge after their reset pin.
     -
     - First ring flit after ring reset
   * - ``ring_status``
     - Resets of 3 to 6 ring cycles after an underflow, a corrected
       injection and a passing BIST, with reads of every status register
       queued in reset and taken back to back from the first cycle after it,
       each register first once. A 38-cycle reset with the stack category
       masked and a stray release logged four ring cycles into it.
     - Every read equals the model's status: categories and flag, log entry
       with its count, corrected counts, and ``BIST_STATUS`` 0. The flag
       rises once the masks return to 0, and the stray release is counted.
     -
     - First status read after ring reset
   * - ``bist``
     - Passing BIST from idle with a second request while busy. Injected
       failures in each copy, on the first write, in two gaps between
       instruction SRAM writes, and one armed while the engines run. Requests
       refused by a diverged warp and by a held release. A request in
       traffic. Ring reset during BIST.
     - ``BIST_STATUS`` as in section 2.3, and for the stack SRAM failure
       copy and SRAM. Flag low and ``FAULT_STATUS`` 0 after failures. Drain
       to idle, state cleared. Refusal timing, code 11 with warp 0, count 2
       each, nothing cleared, releases accepted meanwhile. Result lost after
       ring reset.
     - R8, R9
     -
   * - ``random``
     - Every instruction kind on all warps, random consumer, release and
       outcome timing, ring traffic with foreign flits and writes.
     - Model, port rules, clean status at the end.
     -
     -

The runs are the plusargs of ``design.json``, ``+test=NAME`` for each and
``+test=random +seed=7`` for the last. The list holds twelve runs, the most
that sign-off takes, so ``fault_clear`` starts with the sequence of
``+test=fault``, which the bench keeps as a run outside the list, and two runs
chain two tests after one power-on (``+test=core_reset:core_reset_mask``
and ``+test=ring_reset:ring_status``). The virus run is the power workload.

4 Figures
=========

Three runs print a figure as ``FIGURE name value``. They are defined below,
with the value measured on the RTL in this repository.

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 8 8 8

   * - Figure
     - Run
     - Definition
     - Limit
     - Plan
     - RTL
   * - ``issue_mips``
     - virus
     - Packets per ns over the 2,400-cycle window, times 1,000
     - >= 800
     - 800
     - 800.0
   * - ``issue_latency_cycles``
     - latency
     - Worst, over idle warps, of core edges from the capture edge to the edge
       after which the packet stands on the east edge
     - <= 8
     - 6
     - 6
   * - ``fault_latency_cycles``
     - fault_clear
     - Core edges from the edge after which the mismatching primary packet
       stands on the east edge to the edge after which ``fault_flag`` is high
     - <= 5
     - 4
     - 4

The runs fail on a latency other than the plan's, not only on one over the
limit, because the interface specification states 6 and 4 as the block's
values.

5 Limits
========

The points below are not checked, or are checked more loosely than the
specification states.

- Two warps whose heads became valid in the same cycle cannot be told apart
  from the ports, so the lower-warp-first rule is not checked.
- The refill and outcome-application delays are not specified, so
  ``dec_ready`` and ``br_ready`` are checked as bounds and the exact fill is
  checked only for a warp blocked by a held release.
- Code 8 cannot occur when ``NUM_WARPS`` is a power of two, and the hazards
  run then leaves it out. The bench offers an out-of-range instruction only
  while every warp can take one, because the specification does not say
  whether such a transfer is accepted while every bit of ``dec_ready`` is low.
- The specification does not say whether two errors that one copy raises in
  one cycle count once or twice, nor which entry is kept when the two copies
  log different codes in one cycle. The first-cycle strays of the core reset
  run are accepted with a count of four or six, and the second case is not
  checked.
- After a double-bit error a second log entry is allowed, since later content
  is not defined.
- The first failing address is checked exactly where the test order fixes
  it. The address 63 cases take their timing from section 8.2 of the unit
  datasheets (one operation a cycle, instruction SRAMs below address 64), and
  a flip armed while the stack SRAM runs is checked for copy and SRAM only.
- Whether the pass and failure fields of an earlier BIST survive a later
  refused request is not specified, so ``BIST_STATUS`` is read exactly only
  after refusals with no BIST ended since the core reset.
- Commands are checked not to act when taken within four ring cycles after
  ``core_rst_n`` rises. Because the reset reaches the ring domain through a
  synchronizer, the node also drops a command taken up to about 4.25 ring
  cycles after the rise, and that margin is not checked.
- In test mode only the reset bypass and the ring clock are checked, through
  the readies. Flits, shifting and scan are not exercised, nor is the
  saturation of the counts.
- A core reset shorter than the three ring cycles of interface section 8
  can leave an underflow that the shadow raised just before its own reset
  in ``FAULT_STATUS`` (0x108, ``fault_flag`` high, log code 7 for the
  shadow), because the comparator's categories follow the primary's reset
  and the shadow's error pulses arrive two cycles later. This was seen on
  the RTL with resets of 1 and 2 cycles 3 and 4 cycles after the underflow.
  The specification does not say whether a reset under three cycles must
  drop such an error, and these cases are not checked.

6 Results
=========

At 20 warps eleven runs first failed with packet mismatches. The model lost
queued instructions, because Verilator applied ``push_back`` on a warp's queue
to a copy when the warp object came from a bounds-checked index (any warp count
that is not a power of two). With the model fixed, the new checks found two
deviations of the RTL from the interface specification, which were fixed.

=================================================  ==============================  ==============================
Deviation                                          Before                          After
=================================================  ==============================  ==============================
BIST refusal, cycles from the ``dec_ready`` fall   2,049                           2,048
Commands taken after ``core_rst_n`` rises          Acted on from 2.3 ring cycles   Dropped up to 4.2 ring cycles
=================================================  ==============================  ==============================

Sign-off's bench check of run 84 passed all twelve runs at 20 warps on the
RTL, model and testbench in ``rtl/``, ``model/`` and ``tb/``, and recorded
the figures in ``runs/signoff.csv``. The results are listed below.

================  =======  ==================================================
Run               Result   Note
================  =======  ==================================================
``virus``         Pass     ``issue_mips`` 800
``latency``       Pass     ``issue_latency_cycles`` 6
``fault_clear``   Pass     ``fault_latency_cycles`` 4
``ecc``           Pass
``diverge``       Pass
``stack_limits``  Pass
``hazards``       Pass
``backpressure``  Pass
``core_reset``    Pass     Chained with ``core_reset_mask``
``ring_reset``    Pass     Chained with ``ring_status``
``bist``          Pass
``random``        Pass     Seed 7
================  =======  ==================================================

In the same run every run passed in sign-off's gate simulation of the
synthesized and the final netlist from four start states (24 of 24).

Before the RTL carried the keyed clear, the runs, with ``fault`` in place of
``fault_clear``, passed at 20 warps in Verilator and in the four-state
simulator. They took about 10 s together in Verilator, half of it in
``ecc``. They also passed at 12 to 19 warps, with the model's localparam and
the design's parameter set together in a copy outside the repository, and at
20 warps with seeds 2 to 10. No result at other warp counts or seeds is
recorded for the present runs.

Of the mutants drawn by the sign-off (runs 83 and 84), 29 of 30 over all modules and 19 of 20
in control logic are caught. A first draw caught 23 and 19, and the slot,
decoder and test mode checks were added for its six survivors that a port
can show. One of the two later survivors removed the reset of a copy's error
event register. The ``core_reset`` run now resets the block 0 to 5 cycles
after an underflow is captured, with resets of 1, 2 and 4 ring cycles, and a
1-cycle reset that reaches the primary in the cycle in which it decides the
underflow catches it. The survivor left cuts lane 30 of the accumulated mask
in the outcome queue's warp multiplexer. That term is the OR of the lower
warps' masks and is selected only while a higher warp is at the queue head,
when it is zero, so no port can show the cut. The ``diverge`` run queues a
mask with lane 30 set for every warp without catching it, and the sign-off's
equivalence search did not prove it either, so it stays listed as a
survivor.

The control survivor sets the count of hidden status words to 3 instead of
2 when a ring reset starts without a take, so ``BIST_STATUS`` stays 0 for one
more status word (about 4 ring cycles) after a ring reset. By the
handshake's timing at the block's clock periods, the second word taken from
the reset's first cycle on is loaded within about two status rounds of that
cycle, before a BIST request written after the reset can reach the core, so
its BIST field is 0 and hiding it changes no read. This argument was not
checked by a simulation, and the sign-off's equivalence search, which takes
the clocks as unrelated, did not prove it, so it stays listed as a survivor.

7 Keyed fault clear
===================

7.1 Clear cases
---------------

The model follows the clear rule of the interface specification (section
6.2) one core edge at a time. After the sequence of ``+test=fault``, the run
``fault_clear`` checks the cases below against it in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and check
   * - Clear and raise in one cycle
     - A clear of the stack category placed -1 to 3 cycles from its raise,
       masked and unmasked, the flag compared with the model every cycle.
   * - Raise between read and clear
     - Stack category raised after the ``FAULT_STATUS`` read. It survives a
       clear of the categories read.
   * - Merges
     - Mask write and clear in one handshake round, both orders, and two
       clears whose selections are ORed.
   * - Ignored writes
     - Each of the 16 key bits and 4 node bits flipped, a write without a key,
       clears addressed to other nodes, and a clear with the ignored bits set,
       which acts.
   * - Injection
     - Targets 0 to 4 in traffic, each followed by a selective clear (counts,
       log, categories, lockstep alone), and target 5 on a quiet block.
   * - BIST
     - Requested in traffic with faults pending, one category cleared while
       it runs.
   * - Ring reset alone
     - A clear pending at the reset is dropped, the masks return to 0, the
       flag rises and the categories are kept.
   * - Core reset alone
     - Everything is cleared and the masks are kept. A clear taken within
       four ring cycles after the reset is dropped.
   * - Drop window
     - Two clears swept across the end of the drop window after a core reset,
       the first naming the stack category and the second only lockstep. The
       stack category stays set whenever the first was dropped.

The other runs meet the rule as listed below.

- ``ecc``, ``stack_limits``, ``hazards``, ``core_reset``, ``ring_reset`` and
  ``bist`` clear between their cases with the keyed full clear 0xC1EA093F
  (node 9, every selection bit).
- The double-bit and target 5 cases of ``ecc`` hold the flag high through two
  mask writes and lower it with a clear that selects nothing.
- ``core_reset`` drops a keyed clear that the node takes 3.5 ring cycles after
  ``core_rst_n`` rises, and the ring monitor of every run counts only a keyed
  clear for node 9 as a command.
- Every run reads ``ID`` version 2, as does the memory BIST bench of the own
  checks.

7.2 Directed mutants
--------------------

Sign-off's draw of 50 mutants for release 1.2 landed on none of the clear
logic, apart from the corrected-count adder, which ``fault_clear`` caught.
``make directed-mutants`` therefore runs the 22 mutants of
``tests/mutants/fault_clear.txt`` through the runs of ``design.json``,
``fault_clear`` first, in the four-state simulator. The mutant that drops the
command gating of the selection pulse is marked equivalent, because a pending
selection is never set without a pending clear, so every control word whose
selection is not zero also flips the clear toggle. When release 1.2 was
checked, the same list on the same sources gave 21 mutants caught, all by
``fault_clear``. ``make directed-mutants-selftest`` sees the check fail on a
mutant that changes nothing. Both targets run in CI.

The bench does not cover scan shift and capture, which the own scan scripts
cover on the netlist. The weaknesses that the rule keeps (ring flits without
check bits, a corrupted ``FAULT_MASK`` write, a flipped category bit in a
clear, a clear that lands on ``FAULT_MASK``) are not tested. The drop
window's end is checked at one release phase of the reset only.
