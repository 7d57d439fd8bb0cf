========================
Gavial-DCLS verification
========================

1 Testbench
===========

The top-level testbench ``gavial_dcls_tb`` holds the block once, as ``dut``,
at its default of 16 warps. Around it the bench models the decoder on the west
link, the consumer and the execution units on the east links, and a master on
the register ring, with ``ring_id`` tied to 9. It was written from the
interface specification and the block specification, and a reference model
predicts every packet.

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. The core clock
takes its period from ``+period_ns`` (1.25 ns). ``ring_clk`` runs at 10 ns and
starts 3.7 ns after time zero, so no edge of one clock meets an edge of the
other. Every run asserts both resets at time zero, releases them, reads ``ID``
and ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by the reason, the
core edge and the time. No output is judged before the fourth core edge of the
power-on reset, so a netlist started from random state runs the same way. The
bench's own stimulus comes from a generator seeded by ``+seed`` alone. The
source files are listed below.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``model/gavial_model.sv``   Reference model: instruction queues, divergence
                            stacks, scoreboard slots and expected errors per warp
``tb/gavial_bench_pkg.sv``  Stimulus, port checks, ring master and the runs
``tb/gavial_dcls_tb.sv``    Design instance, clocks, port sampling and drive
==========================  =====================================================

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
     - High while fewer than D = 16 instructions of warp w are in the block,
       counting every accepted instruction whose packet has not left.
   * - ``br_ready``
     - High while fewer than two outcomes were accepted in the last 8 cycles.
   * - Issue packet
     - Held, with ``iss_valid``, while ``iss_ready`` is low.
       ``iss_redirect_pc`` is 0 whenever ``iss_redirect`` is low.
   * - ``fault_flag``
     - Low, except where a run injects a fault. Once a fault is expected the
       flag must rise and stay high until ``FAULT_CLEAR`` or a core reset.
   * - Unknown values
     - None on a control output, nor on a packet or flit marked valid, after
       reset (for four-state simulators).
   * - Memory BIST
     - ``dec_ready`` falls within 16 ring cycles of the request. ``wb_ready``
       and ``br_ready`` fall together, without a packet, and only when the
       model is idle. All readies rise together at the end. A refusal comes
       2,048 to 2,052 cycles after ``dec_ready`` fell.
   * - Ring node
     - ``ring_in_ready`` is low in ring reset and otherwise high exactly while
       the node holds fewer than two flits. ``ring_out_valid`` is low once the
       reset has cleared the node. Flits leave in arrival order, never in the
       cycle they arrived. Requests to other nodes and all responses pass
       unchanged. A response carries the request's write, node and address
       fields, the written data for a write, and for a read of ``ID``,
       ``FAULT_MASK``, ``INJECT`` or an unassigned address the exact value.
   * - Front-end contract
     - A transfer for a warp whose branch outcome has not been sent, or whose
       ``.pop`` packet has not left, fails the run (review finding R4).

2.3 Selection
-------------

Selection order is compared only where the ports determine it. With the
consumer stalled, one instruction is sent to each of the 16 idle warps in a
random order, and once ``iss_ready`` rises the packets must leave in capture
order on consecutive cycles. In the virus run every cycle of the measurement
window must carry a transfer.

3 Runs
======

The twelve runs are listed below. Each also checks every packet against the
model and every rule of section 2.2. Meetings are those of section 10 of the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 10 14

   * - Run
     - Drives
     - Checks
     - Findings
     - Meetings
   * - ``virus``
     - Every warp ready. Each warp pushes twice, then alternates ``.pop`` and
       push, so each cycle writes or reads the stack SRAM, all four
       instruction SRAMs are used, and consecutive packets carry complementary
       data.
     - One issue in each of 2,400 cycles. ``issue_mips``.
     -
     -
   * - ``latency``
     - Warp 5 blocked on a held release and filled, while one instruction of
       each kind goes to each other warp in turn. Then one instruction to each
       warp with the consumer stalled.
     - Blocked warp takes exactly D + 1 = 17. Latency exactly 6 for plain,
       writing, push and ``.pop`` instructions. Oldest first, one a cycle.
       ``issue_latency_cycles``.
     - R2
     - Write and read of one buffer entry (full buffer)
   * - ``fault``
     - Injection target 4 into an idle block, again with the lockstep category
       masked, and once under traffic.
     - Latency exactly 4. ``FAULT_STATUS`` 0x101, then 0x001 when masked,
       ``ERROR_LOG`` and ``CORRECTED`` 0, ``FAULT_CLEAR``.
       ``fault_latency_cycles``.
     -
     - Second arm (``INJECT`` reads back)
   * - ``ecc``
     - Single-bit injections, targets 0 to 3. A replaced arm. Double-bit
       injections, targets 0 to 3, and target 5, each followed by a core reset.
     - Correction, ``CORRECTED`` per copy, ``ERROR_LOG`` code, copy and warp,
       no fault. Double: categories exactly 0011 or 0101, codes 3 and 4.
       Target 5: categories 0110, code 5.
     - R5, R6
     - Second armed injection
   * - ``diverge``
     - 40 trials in which two warps' splitting outcomes are accepted from 2
       cycles before to 3 cycles after a third warp's push or ``.pop`` grant.
       Then random nesting on all warps.
     - Masks and redirect PCs of every later packet.
     - R7
     - Outcome and issued push on the stack port. Outcome while the queue is
       full
   * - ``stack_limits``
     - One warp filled to S = 17 levels, overflowed by a push and by a split,
       unwound and underflowed. Then an underflow with the stack category
       masked.
     - ``FAULT_STATUS`` 0x108, then 0x008. Log codes 6 and 7. Mask unchanged
       after the split overflow, LIFO redirects.
     -
     -
   * - ``hazards``
     - RAW on each source and WAW against a held release. Four slots taken.
       Stray releases, four of them on consecutive cycles, and a stray
       outcome. A release and an issue for one warp at one edge (offsets -1 to
       +1). Two ready warps back to back. Random traffic on 6 registers.
     - Dependent packet exactly 2 cycles after the release. Strays ignored and
       logged (codes 9 and 10).
     - R3
     - Release and issue for one warp in one cycle
   * - ``backpressure``
     - Random ``iss_ready``. Warp 10 blocked and filled while the others
       stream. Ring traffic with random ``ring_out_ready`` and foreign flits.
     - Full warp holds 17 with its ready low, no fault, order per warp.
     - R1
     -
   * - ``core_reset``
     - Core reset alone for 300 cycles in traffic, with transfers offered
       throughout. Ring reads and writes during it, and a BIST request. A
       3-cycle reset in traffic.
     - No ready high in reset, no false fault. Control registers kept, status
       registers 0. Transfer in the first cycle on the west, release and
       outcome links. BIST request lost. Masks written during and before a
       reset act after it.
     - R8, R9
     - Ring access during core reset. First cycle after core reset. BIST
       request during core reset
   * - ``ring_reset``
     - Ring reset alone in traffic, with two flits held in the node and a read
       waiting. An armed injection cleared by ring reset.
     - Core keeps scheduling. Node buffer cleared, read accepted in the first
       cycle, ``FAULT_MASK`` and ``INJECT`` read 0, unmasked fault, no
       injection acts.
     -
     - First ring flit after ring reset
   * - ``bist``
     - Passing BIST from idle with a second request while busy. Injected
       failures in each copy, one armed while the engines run. A request in
       traffic. Requests refused by a diverged warp and by a held release.
       Ring reset during BIST.
     - ``BIST_STATUS`` busy, then 0x1A. Failing copy, SRAM and address range.
       Drain to idle, state cleared. Refusal timing, code 11, nothing cleared,
       releases accepted meanwhile. Result lost after ring reset.
     - R8, R9
     -
   * - ``random``
     - Every instruction kind on all warps, random consumer, release and
       outcome timing, ring traffic with foreign flits and writes.
     - Model, port rules, clean status at the end.
     -
     -

The suggested plusargs are ``+test=NAME`` for each run and ``+test=random
+seed=7`` for the last. The virus run is the power workload.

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
     - fault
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
- Code 8 cannot occur at 16 warps, since every ``W``-bit warp number is legal.
- The count in ``ERROR_LOG`` is accepted between one and two per event for
  errors that both copies see, since the specification does not say whether
  each copy's entry counts.
- A failing BIST is checked for copy, SRAM and address range, not for the
  exact first failing address, which depends on the engine's address order.
- Write-only registers are not read, and ``fault_flag`` is not judged during
  a failing BIST.
- Saturation of the counts, ``test_mode`` and scan are not exercised.

6 Results
=========

All twelve runs were made on the RTL in this repository, in Verilator and in
the four-state simulator, with the same verdicts. They take 2.7 s together in
Verilator. The results are listed below.

================  =======  ==================================================
Run               Result   Note
================  =======  ==================================================
``virus``         Pass     ``issue_mips`` 800.0
``latency``       Pass     ``issue_latency_cycles`` 6
``fault``         Pass     ``fault_latency_cycles`` 4
``ecc``           Pass
``diverge``       Pass
``stack_limits``  Pass
``hazards``       Pass
``backpressure``  Pass
``core_reset``    Fail     ``iss_valid`` is still high in the first cycle in
                           which the synchronized reset is seen (core edge
                           866), while the other readies are low
``ring_reset``    Pass
``bist``          Pass
``random``        Pass     Seed 7
================  =======  ==================================================

With only that check relaxed, the rest of ``core_reset`` passes. No run has
been made on a netlist.
