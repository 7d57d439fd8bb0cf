===============================================
Run 32: test deliverables on the final netlist
===============================================

1 Scan shift
============

Both checks ran inside ``make signoff`` on a clean clone of the release
commit (run 32), on the final netlist of the released layout
(``build/flow/final.v``).

``test_mode`` and ``scan_en`` are held high and ``core_clk`` runs at 10 ns.
Every chain shifts a marker (1110), its index in four bits and 64 alternating
bits, and ``scan_out`` is sampled at every falling edge. The check prints the
length of each chain, which is the first edge after which the marker shows,
and its parity, which is whether the marker shows true or inverted. The
lengths agree with the chain list that the route stage traced in the netlist
(``build/flow/scan_chains_final.txt``), and their sum, 11,843, equals the
flops that scan insertion replaced (``build/flow/scan_insert.rpt``).

========  =======  ======  ======  ======
Chains    Region   Flops   Parity  Result
========  =======  ======  ======  ======
0 to 3    Primary  756     0       Pass
4 to 6    Primary  755     1       Pass
7 to 10   Shadow   756     0       Pass
11 to 13  Shadow   755     1       Pass
14        Band     633     1       Pass
15        Band     632     0       Pass
========  =======  ======  ======  ======

.. code-block:: text

   info  scan-sim: netlist                            build/flow/final.v
   PASS  scan-sim: simulation ran                     exit code 0, 828 shift cycles at 10 ns
   PASS  scan-sim: chain  0 (primary)                 756 flops, parity 0 (listed 756, 0)
   PASS  scan-sim: chain  4 (primary)                 755 flops, parity 1 (listed 755, 1)
   PASS  scan-sim: chain 14 (band)                    633 flops, parity 1 (listed 633, 1)
   scan-sim: 0 failed

On the netlist of run 22 the simulator's output showed each chain unknown
until its own length had been shifted, since the flops start unknown, and
then the marker. Chain 0 showed 755 unknown bits and then
``1110000000101010...``, and chain 4, of parity 1, 754 and then the inverted
marker, ``0001101110101010...``.

The longest chain, 756 flops, sets the shift time at 100 MHz, as below.

======================================  ====================  ==========
Operation                               Cycles at 10 ns       Time
======================================  ====================  ==========
One load or one unload                  756                   7.56 us
One pattern, unload overlapping load    757 (one capture)     7.57 us
N patterns with the last unload         757 N + 756           7.57 N us
                                                              + 7.56 us
This check (chain, index and tail)      828                   8.28 us
======================================  ====================  ==========

2 Memory BIST
=============

The BIST bench drove the same netlist through its ports alone, over the ring
with ``ring_id`` 9.

The bench requests BIST, polls ``BIST_STATUS`` until done and expects a pass.
It then arms injection target 0 (bit 9, the primary's instruction SRAMs) and
target 2 (bit 61, the primary's stack SRAM) before two more requests. After
each run ``dec_ready`` must have fallen within 16 ring cycles, every ready must
be high again, and ``FAULT_STATUS`` and ``fault_flag`` must be clear. All 16
checks passed.

===================  ===============  =====  =================================
Run                  ``BIST_STATUS``  Polls  Meaning
===================  ===============  =====  =================================
Passing              0x0000001A       26     Done, primary and shadow pass
Injection target 0   0x00000012       26     Primary fails, SRAM 0, address 0
Injection target 2   0x00000092       26     Primary fails, SRAM 4, address 0
===================  ===============  =====  =================================

.. code-block:: text

   PASS  bist-sim: ID                                 47440114 (expected 47440114)
   PASS  bist-sim: passing BIST: BIST_STATUS          0000001a (expected 0000001a) after 26 polls
   PASS  bist-sim: injection target 0: BIST_STATUS    00000012 (expected 00000012) after 26 polls
   PASS  bist-sim: injection target 2: BIST_STATUS    00000092 (expected 00000092) after 26 polls
   PASS  bist-sim: injection target 2: fault_flag low 0
   PASS  bist-sim: bench ended                        0 failed, 16 checks, exit code 0

3 Unchecked
===========

Both runs repeat the figures of run 22 on the released netlist. The points
below were not checked.

- Capture through the functional logic was not simulated, and no ATPG patterns
  or fault coverage exist, so the pattern count is not known. The shift times
  assume that ``scan_en`` changes within one cycle, as its 4.5 ns budget in the
  shift constraints allows.
- The simulation uses the kit's zero-delay cell models, so it checks the
  chain order and parity but no shift timing. Shift timing is judged by
  sign-off in the shift mode (run 32).
- The BIST bench fixes the first failing address at 0, and checks failures in
  the primary only.
