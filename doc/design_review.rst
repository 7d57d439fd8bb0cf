=========================
Gavial-DCLS design review
=========================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part in
it. Each finding gives a failing case worked through the plan, its severity,
the change made, and the run or test that covers it. Run names are those of
the testbench (doc/verification.rst) and of the flow (runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An instruction for a full warp waited in the input stage while the
       shadow's delay line was fed from the west handshake. The shadow wrote it
       two cycles later into a buffer that was still full, a later instruction
       overtook it in the primary only, and the copies diverged.
     - High
     - One ready per warp. Nothing waits in the input stage, and the delay line
       is fed from the input register.
     - ``backpressure``: one warp filled while the others stream, no fault,
       order checked against the model
   * - R2
     - With one ready, a full warp whose load took 400 cycles held every other
       warp, and an idle warp missed the 8-cycle latency.
     - Medium
     - Per-warp readies, as R1.
     - ``latency``: idle-warp latency with another warp full and blocked
   * - R3
     - The grant register took warp A at edge 5, but A's head stayed valid until
       edge 6, so A was granted twice.
     - High
     - The grant edge empties the head, takes the slot and sets the waits.
     - ``hazards``: back-to-back issue of two ready warps, packet by packet
   * - R4
     - Instructions buffered past a divergent branch or a ``.pop`` issued on the
       wrong path, and nothing could flush them.
     - Medium
     - Front-end contract in the interface specification, section 3.2.
     - Bench assertion on every run: no instruction for a warp that waits on an
       outcome or redirect
   * - R5
     - A corrected error in one copy changed that copy's corrected flag in the
       compare vector and raised a false fault.
     - Low
     - Corrected errors go to the copy's log only.
     - ``ecc``: single-bit flip in one copy, corrected, logged, no fault
   * - R6
     - An upset in the shared input register was encoded into a clean code word
       for both copies, so no fault was raised.
     - High
     - Encoding at the pins, ahead of the register, and parity over valid and
       warp checked by each copy.
     - ``ecc``: injection target 5 flips a warp bit, fault flag rises
   * - R7
     - A push issued in the cycle that another warp's splitting outcome arrived,
       both needed the single stack port, and the displaced level was lost.
     - High
     - Two-entry outcome queue, issued push or ``.pop`` first, push and ``.pop``
       held back while the queue is not empty, ``br_ready`` low when full.
     - ``diverge``: splitting outcomes in the cycles of push and ``.pop``
       issues, checked against the model
   * - R8
     - A BIST start reached both copies on one edge, so the comparator matched
       "no packet" against the primary's last two packets.
     - High
     - Reset, BIST and configuration reach the shadow through the same
       two-cycle delay as the data.
     - ``core_reset`` and ``bist``: reset and BIST request in mid-traffic, no
       false fault
   * - R9
     - ``dec_ready`` was still high in the cycle the synchronized reset was
       seen, so a transfer was accepted and then cleared. BIST dropped accepted
       instructions and stale releases freed new slots.
     - High
     - Every ready is ANDed with the synchronized reset and BIST request. BIST
       starts only when the copy is idle, and is refused after 2,048 cycles.
     - ``core_reset``: no ready high in reset, transfer in the first cycle after
       it. ``bist``: request in mid-traffic
   * - R10
     - The compare vector was about 275 bits a copy, not 160.
     - Medium
     - The redirect mask left the packet and corrected errors left the vector,
       187 bits a copy at 16 warps.
     - Congestion map of the placed design at the comparator (runs/)
   * - R11
     - Reading the 50 um bump pitch as each rail's own grid doubled the bumps,
       and the drop estimate rose from 1.3% to 2.6%.
     - Medium
     - One 50 um array, VDD and VSS alternating, is assumed.
     - IR analysis with sources at those bumps only, before and after repair
       (runs 28 and 27)
   * - R12
     - Sixteen chains balanced to one flop cannot each stay in one region.
     - Low
     - Chains are balanced within each region, and the longest sets the shift
       time.
     - Floorplan check and the shift simulation report every chain's length
   * - R13
     - A tree within the 80 ps skew can still put port registers 70 ps from the
       mean, beyond sign-off's 62.5 ps.
     - Low
     - Port registers are also held within 5% of the period of the mean
       arrival.
     - Skew script, both figures
   * - R14
     - The limits set ``cells`` to 100,000, so synthesis may reach 150,000
       cells before the size check fails.
     - None
     - No change. The 50,000 is an estimate, ``NUM_WARPS`` is set from the
       first synthesis, and synthesis settings alone move the count by half.
     - Cell count of the first synthesis in runs/

2 Second review
===============

A second reading of the plan found the cases below. Each is kept here with
what was done about it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A warp diverged, the buffers ran empty and a BIST request found the copy
       idle. The March test overwrote the stack and the end of BIST cleared the
       masks, so the deferred threads were lost in both copies alike.
     - High
     - Idle also needs every stack empty with a full mask, and no branch or
       refill wait. Otherwise the request waits and is refused.
     - ``bist``: a request while a warp stays diverged is refused
   * - C2
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) puts the ring flops on
       ``core_clk``, so the handshake words become same-clock paths that no
       sign-off mode times.
     - Medium
     - A ``capture`` mode is added to the constraints, the flow's repair and
       sign-off. The locked limits now define it (10 ns, 35 ps and 8 ps,
       4.5 ns on every functional, ring and scan port), and the constraints
       meet them.
     - Sign-off timing in mode ``capture``
   * - C3
     - Repair or clock buffers of one copy could be placed in the common band
       next to cells of the other copy, while the distance between regions
       still read 11 um.
     - High
     - Every cell of a copy, buffers included, stays in its own region. The
       band holds shared logic only, and separation is measured cell to cell.
     - Floorplan check on the placed design
   * - C4
     - A BIST request lowered ``wb_ready`` and ``br_ready`` at once, so the
       release that idle waited for could never arrive, and every request with
       a write pending was refused.
     - High
     - A request lowers ``dec_ready`` only. Releases and outcomes are accepted
       until the copy is idle.
     - ``bist``: request in mid-traffic with writes pending
   * - C5
     - The ring had no ready, so a flit forwarded while this node was still in
       reset was lost and the ring master waited forever.
     - High
     - ``ring_in_ready`` and ``ring_out_ready`` added, low in reset, with a
       two-entry flit buffer.
     - ``ring_reset``: ring access in the first cycle after the reset
   * - C6
     - The held state (heads, masks, top levels, slots) changes in one warp per
       cycle, so even with every changing register alternating the average flop
       toggle is about 25%, below the required 30%.
     - Medium
     - Open. The register budget of the specification (section 7.5) bounds
       the average at 17.9%, and at 14.8% for a push or ``.pop`` every cycle.
       The virus run, rebuilt to that budget, measures 11.4% on the final
       netlist (run 41), and the figure stays in signoff/pending. The grid
       is sized for 30% by estimate (specification, section 7.6), and
       ``make signoff`` holds that estimate to the drop limit.
     - Toggle script on the virus run

3 Late change review
====================

The keyed, per-category fault clear of release 1.2 was reviewed as a change
to the signed-off release 1.1, to be built as a functional ECO on its routed
layout. The cases found are below, each with what was done about it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A corrupted ``FAULT_CLEAR`` still withdrew a fault. A clear whose node
       bit flipped cleared another instance, and a ``FAULT_MASK`` write whose
       address bit 1 flipped became a clear, before the safety manager had
       acted.
     - High
     - A clear acts only with the key 0xC1EA and the node's own ``ring_id``
       in its data. The ring itself stays unprotected, because check bits on
       the flits would change the ring ports, and it stays listed as a
       weakness.
     - ``+test=fault_clear`` bench cases (wrong key, wrong node, mask write
       on the clear address), run 46, and the directed mutants of the key and
       node compares (``make directed-mutants``)
   * - E2
     - A clear erased a category raised after the last ``FAULT_STATUS`` read,
       which the safety manager had never seen. A lockstep mismatch leaves no
       log entry, so the fault was lost without a trace.
     - High
     - Write 1 to clear by category. The flag falls only when no unmasked
       category is left set, and a mask write never lowers it.
     - ``+test=fault_clear`` bench case of a raise between the status read
       and the clear, in mid-traffic, run 46, and the directed mutants of the
       category selection (``make directed-mutants``)
   * - E3
     - The testbench and checks of release 1.1 expect a mask write to lower
       the flag and any write to 0x03 to clear everything, so they contradict
       the change.
     - Medium
     - The RTL, the model and the testbench carry the rule, and
       ``design.json`` runs ``fault_clear`` in place of ``fault``.
     - Bench, gate-level simulation, equivalence and RTL checks of the 1.2
       sign-off configuration, all passed in run 46. ``make release-1-2``
       rebuilds that release from its commit
   * - E4
     - The plan took it that only the touched nets are rerouted. The router
       also moves neighbouring nets and clock trunks, so the skew and
       port-register figures of release 1.1 need not hold.
     - Medium
     - ``nets_rerouted`` was bounded from a first ECO trial, and the skew and
       port-register scripts ran again on the ECO's layout.
     - Sign-off of release 1.2 (run 46): 1,171 nets rerouted against 838
       touched, skew 59.5 ps and port registers 28.2 ps at SS.
       ``make release-1-2`` rebuilds that layout

4 Power re-spin review
======================

Release 1.3 takes the function of release 1.2 to a new layout at lower
power, inside the released outline and with the released pins and top grid.
The cases found in the plan of that re-spin are below, each with what was
done about it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Gating or isolating the compare path can hide a fault. With the
       compare limited to packet cycles, a flip in the east delay that sends
       the shadow's release to another warp is flagged only when a packet of
       that warp differs.
     - High
     - The compare vector, its delay lines and the comparator are never
       gated or isolated (``u_compare`` is excluded from clock gating).
       Gates are inferred from existing enables only, each serves one copy,
       and no RTL changed.
     - Sign-off's equivalence of the re-spin's netlist with the RTL that
       holds the 1.2 function, and the bench's fault runs on the RTL and on
       the re-spin's netlists, runs 60, 73 and 84 (release 1.4). ``make equivalence`` proves the placed
       gated netlist against the RTL with the synthesis stages (exit 0)
   * - P2
     - Power averaged over the whole virus run counts reset, set-up and
       drain, so an enable that acts only there lowers the figure without
       lowering the power at the specified workload.
     - Medium
     - Power is judged over the virus run's measurement window (589.375 to
       3,589.375 ns) in the locked limits, for the 1.2 baseline and the
       re-spin alike. The toggle figure is measured again and stays listed.
     - Sign-off's power check on the rebuilt 1.2 layout (run 48, 36.58 mW)
       and on the released re-spin (run 73, 32.70 mW) and release 1.4
       (run 84, 32.78 mW). The toggle figure, 11.4%, comes from the own
       four-state and two-state runs and from sign-off's activity of run 84
       (``make activity-toggle``); in run 73 the four-state run failed on
       the testbench's short power-on reset, which the bench of release 1.4
       no longer has
   * - P3
     - Folding 1.2 into the main sources breaks the rebuild of release 1.2,
       whose patch no longer applies, and the 1.1 start layout would be built
       with the re-spin's flow settings.
     - Medium
     - Releases 1.0 to 1.2 are rebuilt from their release commits exported
       into ``build/release``, each with that tree's own make, and the
       re-spin's frozen start is the 1.2 layout built that way.
     - ``make release-1-2`` within ``make signoff`` on a clean clone, whose
       ``final.def`` equals the released one (runs 60 and 73), and
       ``make release-1-2-record``, record 9 of 9 (run 49)
   * - P4
     - A frozen outline and 53% utilization cannot both hold, because the
       gates remove hold multiplexers and the flow would draw a smaller die.
     - Low
     - The outline stays as fixed at RTL freeze (``frozen_die``), the
       re-spin's utilization is reported beside the freeze figure, and
       nothing is added to restore it.
     - Sign-off's frozen check (7 of 7) and the own ``outline`` check, runs
       73 and 84: 183.60 x 114.75 um, 52.6% against 52.9% at freeze
   * - P5
     - A bare positive hold slack gives margin away, since chip-level flat
       timing reads hold inside a block 4 to 6 ps worse, and an ECO can
       cost more.
     - Medium
     - Sign-off's hold slack must stay at least 10 ps and setup at least
       25 ps in every mode and corner (goals of the locked limits), and the
       hold repair margin is set from the worst measured loss (20 ps).
     - Sign-off's slack figures against the goals, run 73: setup +72.6 ps,
       hold +11.5 ps; run 84 (release 1.4): setup +60.1 ps, hold +16.2 ps. ``make hold-loss`` on run 51 measured 9.7 ps
