================================
Runs 23 to 25: virus flop toggle
================================

1 Cause
=======

The virus run measured 6.3% average flop toggle on the final netlist against
the specification's 30%. Its data alternated from one packet to the next, but
with 20 warps in round-robin order every warp received the same polarity in
every round, so the heads, the bank read registers and the top levels were
loaded with the value they already held. The pushes and pops wrote no
register, and the release and outcome links carried random idle values.

The toggle budget of the specification (section 7.5) bounds every register
group of the final netlist by the flops that one cycle of the workload can
change. The per-warp state changes for one or two warps a cycle, and the skid
entries, error, injection and BIST registers cannot change at all. The sum
is 2,118 changes a cycle over 11,843 flops (17.9%), and 1,754 (14.8%) for a
workload with a push or ``.pop`` in every cycle. No stimulus can reach 30%
on these registers.

2 Attempts
==========

Run 23 made every instruction a branch that writes a register, so that a
release and an outcome were accepted in every cycle. Outcomes took all or no
lanes in turn, with complementary fall-through PCs, and idle payloads were
complemented every cycle. The warps were sent bank by bank, and the data
polarity flipped from one warp to the next and from one round to the next.
The scoreboard and the outcome queue came alive, but the stack SRAM was never
accessed and the top levels, the stack port and the redirect fields stood
still, because a push or ``.pop`` cannot write a register. It measured 8.3%
and breaks the virus definition, so it was not kept.

Run 24 checked what the script counts. A census of the final netlist by the
kit's Liberty found 11,843 flip-flops (all SDFH) and 122 clock gates, the
same flops that the script takes. The output nets of all 11,843 flops were
dumped from the netlist simulation of run 25 and their transitions counted
over the script's window by a scratch counter that is not kept in the
repository. Every net matched the activity file, 3,232,640 toggles in all. A
three-flop netlist toggling every cycle, every second cycle and never gave
100, 50 and 0 toggles over 100 cycles through the simulator's activity file,
which the script read as 50.0%. The count is right and the script is
unchanged. Its self-test passes its three cases.

Run 25 follows the budget. Every warp is split once before the window, even
positions of the bank order taking the even lanes and odd positions the odd
lanes, with a zero fall-through PC, and is left two levels deep. In the
window each warp alternates push and ``.pop`` in opposite phase to its
neighbours, and a push (``0xFFFFFFFDFFFFFF``) is the exact complement of a
``.pop`` (``0x00000002000000``). Each warp's top level then swaps between the
pushed level and the split level, and the output register sees complementary
instruction, mask, redirect and PC from one packet to the next. Idle release
and outcome payloads are complemented every cycle. The stack SRAM is written
or read and all four instruction SRAMs are used in every cycle, and one
packet issues every cycle (``issue_mips`` 800.0, no gap).

====  ==============================================  ========  =========  =========
Run   Virus stream                                    Toggle    Primary    Changes a
                                                                unit       cycle
====  ==============================================  ========  =========  =========
22    Push and ``.pop``, polarity by packet           6.3%      3.2%       751
23    Register-writing branches, release and outcome  8.3%      5.3%       986
      every cycle
25    Push and ``.pop`` by bank order, one split per  11.4%     7.2%       1,347
      warp, idle payloads complemented
====  ==============================================  ========  =========  =========

The main register groups are compared with their budget below, in changes a
cycle over both copies.

=========================  =======  =======  =======  ======
Group                      Run 22   Run 23   Run 25   Budget
=========================  =======  =======  =======  ======
Heads                          3.0    104.0    112.0     112
Bank read registers            1.6    112.0    128.0     128
Output register              137.0    102.6    221.7     236
Top levels                     0.0      0.0    112.0     112
Outcome queue                  0.0    110.2      0.0     248
Stack port register           61.9      0.0     66.5     148
Stack read register           28.0      0.0      3.6     128
Input register, delay        188.1    167.4    190.2     210
East delay, link stages       72.5    125.4    144.0     148
Compare delay                154.0    135.0    248.3     306
All groups                   751.0    985.8  1,346.9   2,118
=========================  =======  =======  =======  ======

The stack read register stays low in run 25 because every ``.pop`` reads a
split level, and the warps that pop in one cycle and two cycles later share
their lanes. Giving them opposite lanes would cost as much on the output
register's mask as it gains. The script's lines of run 25:

.. code-block:: text

   PASS  toggle-rate: virus run on the netlist           exit code 0, BENCH PASS
   info  toggle-rate: window                             589.375 to 3589.375 ns, 2400 core cycles
   info  toggle-rate: unit primary                         5289 flops     916720 toggles    7.2%
   info  toggle-rate: unit input stage                      226 flops     456480 toggles   84.2%
   info  toggle-rate: unit comparator                       477 flops     595920 toggles   52.1%
   info  toggle-rate: unit east delay                       188 flops     345600 toggles   76.6%
   FAIL  toggle-rate: average flop toggle rate           11.4% of 11843 flops over 2400 cycles (at least 30%)

The final netlist was rebuilt while the runs were made. The three streams
gave the same figures on both netlists, which hold the same 11,843 flops.

3 Bench checks
==============

Sign-off's bench, coverage and mutant checks were run on the testbench with
the stream of run 25. All twelve runs pass, with ``issue_mips`` 800,
``issue_latency_cycles`` 6 and ``fault_latency_cycles`` 4. Coverage is 100%
of lines (780) and 99.7% of branches (306 of 307), and 29 of 30 mutants over
all modules and 20 of 20 in control logic are caught, as before. The
``ecc`` run's stack sweep keeps the former push and ``.pop`` stream. The
virus and ``ecc`` runs also pass at 12, 13, 16 and 17 warps in a copy
outside the repository.

4 Power and IR drop
===================

Sign-off's power and IR analysis takes its activity from the virus run, so
every power and IR figure from run 27 on uses the stream of run 25. The
block then draws 35.8 mW, of which 13.7 mW are the specified SRAM power,
against 31.9 mW for the former stream at the specified SRAM power in run 21
(an earlier layout). The drop is recorded in ``runs/10_power_grid.rst``.

5 Issue order
=============

The stream stays in phase only while the packets leave in bank order, one
instruction of each warp a round. The virus run now fails when a packet in
its window is not of the warp that follows the previous one in the bank order
(verification plan, section 2.4). The check was run on the RTL and on copies
of the RTL with a changed arbitration. Selection by lowest warp number instead
of age, selection of the youngest head, and a bank read arbiter that serves
its warps in a fixed turn of five cycles left the stream's packets
unchanged, since the heads are loaded in the order sent. The youngest-first
copy differs only in the set-up before the stream, and the other two give
the same 2,740 packets as the RTL. A bank read arbiter with a fixed turn of six
cycles delays the refills unevenly, and the packets then leave out of bank
order at full rate. The run passed on that copy before the check and now
fails:

.. code-block:: text

   BENCH FAIL virus order: warp 2 issued after warp 1 in round 1 of the window, bank order gives warp 5 (test virus, core edge 496, 619.375 ns)

The two cases are compared below over the 2,400 packets of the window, with
the bench before the check.

==============  ==============================  =================  ==================  ===============
Read arbiter    Virus run                       Virus run          Bits changed a      Complementary
                before the check                with the check     packet on the       instruction
                                                                   issue port          pairs
==============  ==============================  =================  ==================  ===============
RTL             Pass, ``issue_mips`` 800.0      Pass               108.9               2,279 of 2,399
Six-cycle turn  Pass, ``issue_mips`` 800.0      Fail, virus order  92.8                1,960 of 2,399
==============  ==============================  =================  ==================  ===============

The port figures count the bits of instruction, mask, redirect and PC that
change from one packet to the next, taken from the bench's trace in
Verilator. They stand in for the flop toggle, which was not measured on the
changed copy.

``make virus-order-selftest`` writes the six-cycle copy of
``rtl/instr_buffer.v`` at run time and makes the virus run on it and on the
RTL in the four-state simulator, in about 3 s. With the check it reports:

.. code-block:: text

   PASS  virus run passes on the RTL
   PASS  time-slot bank arbiter fails on the virus order

With the bench before the check it reports
``FAIL  virus run passed with a time-slot bank arbiter`` and exits 1.

With the check, all twelve runs pass on the RTL in sign-off's bench check
(16 of 16 items, ``issue_mips`` 800, ``issue_latency_cycles`` 6,
``fault_latency_cycles`` 4) and in the four-state simulator, and the virus
and ``ecc`` runs pass at 12, 13, 16 and 17 warps in copies of the RTL and
model. Sign-off's mutant check still catches 29 of 30 mutants over all
modules and 20 of 20 in control logic, the same survivor left, and none of
them first fails in the virus run.

6 Open
======

- The toggle target stays failed at 11.4%, below the budget's 17.9%, and
  stands in signoff/pending with the budget's bound as its cause.
- Ring traffic was not added to the virus. The ring node's flops change at
  most once in eight core cycles, which the budget puts at 0.4% at most.
- The issue order is checked at the ports only. The flop toggle of a netlist
  with a changed arbitration was not measured.
- Three injection flops are partly unknown in the window of the netlist
  simulation (eleven in run 23).
