=========================
Gavial-DCLS own checks
=========================

1 Design
========

The sign-off command measures most targets of the specification. The targets
that it does not measure, and a few that the team repeats on its own inputs,
are held by the team's own checks in ``scripts/``. Each check is one make
target of ``checks.mk``, prints one ``PASS`` or ``FAIL`` line for every rule
with its figure, and exits non-zero when a rule is missed or the check cannot
run. A missing file, an unparsed line, a crash or a simulation that ends
without its result line is a failure, never a pass. The lines go to
``build/checks/NAME.rpt`` and the whole log to ``build/checks/NAME.log``.

The netlist checks read ``build/flow/final.v`` and the layout checks
``build/flow/final.def``. Until layout has written them, the placed netlist
and DEF stand in, and the check says so in its first line. The clock check
needs a clock tree and reads the final DEF only (``CLOCK_DEF`` names another).

2 Checks
========

The checks, their limits and their make targets are listed below.

==============================  =============================================  ===================  ================
Target                          Figure                                         Limit                Make target
==============================  =============================================  ===================  ================
Scan shift                      Length and parity of each of the 16 chains     As listed in         ``scan-sim``
                                at ``scan_out``                                ``scan_chains.txt``
Unknown values                  Control outputs unknown after reset, netlist   None                 ``xprop-sim``
                                and RTL
Memory BIST                     ``BIST_STATUS`` of a passing run and of two    Exact values         ``bist-sim``
                                injected failures
Virus flop toggle               Average flop toggles per core cycle            At least 30%         ``toggle-rate``
SLVT share                      SLVT cells over logic cells                    At most 28%          ``slvt-share``
Core clock skew                 Latest minus earliest core_clk arrival over    At most 80 ps        ``clock-skew``
                                every sink, SS and FF
Port registers                  Port register arrival off the registers'       At most 62.5 ps      ``clock-skew``
                                mean, SS and FF
Copy separation                 Least distance between a primary and a         At least 5 um        ``separation``
                                shadow cell
Outline                         Die aspect, synthesized area over the core     1.6 within 0.002,    ``outline``
                                                                               53% within 0.5
Static IR drop                  Worst drop of each rail at 1.25 times the      At most 3%           ``ir-map``
                                virus power
==============================  =============================================  ===================  ================

``make own-checks`` runs them all and ``make own-checks-selftest`` runs every
self-test. Simulation runs on the simulator of ``tools/tools.mk`` in four
states from an all-X start, without cell timing. The kit ships typical RVT
cell models only, so each run writes a copy of them under ``build/checks``
for every threshold (R, L and SL names), and the SRAMs take the models in
``macros/``. The layout checks run in OpenROAD with the flow's settings.

3 Method
========

3.1 Scan shift
--------------

With ``test_mode`` and ``scan_en`` high and ``core_clk`` at 10 ns, every
chain shifts a marker (1110), its own index in four bits and 64 alternating
bits. ``scan_out`` is sampled at every falling edge. The chain's length is
the first edge after which the marker shows, and its parity is whether it
shows true or inverted. A chain passes when both equal the chain list and
every later bit follows the pattern. A marker of another chain names the
``scan_in`` that the output follows.

3.2 Unknown values
------------------

Both resets are held for 100 ns. From 50 ns on, by which time five ring_clk
edges have taken the reset into both domains, every readiness output,
``iss_valid``, ``fault_flag``, ``ring_in_ready`` and ``ring_out_valid`` must
be known at every falling core_clk edge. Packet fields must be known while
``iss_valid`` is high and ``ring_out_data`` while ``ring_out_valid`` is high.
Four instructions and reads of ``ID``, ``FAULT_STATUS`` and ``BIST_STATUS``
give packets and flits to look at. The check also requires that the control
outputs start unknown, so that an all-zero start cannot pass unnoticed.

3.3 Memory BIST
---------------

``tb/gavial_bist_tb.sv`` drives the block through its ports alone. It
requests BIST over the ring, polls ``BIST_STATUS`` until done, and expects
``0x0000001A``. It then arms injection target 0 (bit 9) and target 2 (bit
61) before two more requests, and expects ``0x00000012`` (primary SRAM 0,
address 0) and ``0x00000092`` (primary SRAM 4, address 0). After each run
``dec_ready`` must have fallen within 16 ring cycles, all readies must be
high again, ``FAULT_STATUS`` must read 0 and ``fault_flag`` must be low.

3.4 Toggle rate
---------------

The project testbench runs ``+test=virus`` on the netlist inside a wrapper
that reads the bench's own measurement flag, which gives the 2,400-cycle
window. A second run writes the toggle count of every net in the design over
that window, a quarter period after its first and last edge. Every register
output net of the netlist is looked up, and the rate is the sum of their
toggles over flops times cycles. The units are told apart by instance path.

3.5 Clock skew and port registers
---------------------------------

The DEF is read with the SS and FF views. Only the clocks, propagated, and
the functional case analysis are applied, without port budgets or derates,
so the arrivals are those of the tree. The newest sign-off SPEF is read if it
is younger than the DEF, otherwise parasitics are estimated from placement
with clock wires as M5, and the check says which. The sinks are every
register that core_clk clocks and every SRAM clock pin, taken by name. The
arrival is the late rising arrival. Port registers are the registers reached
from the core_clk inputs and those that reach the core_clk outputs, and their
mean is that of all core_clk registers.

3.6 Copy separation and outline
-------------------------------

A cell belongs to a copy by the rule of the floorplan check, so buffers and
tree cells count for the copy whose cells they drive. The distance is taken
between cell outlines, exactly, over every pair that could be nearer than
the nearest found so far. The outline check takes the die aspect from the DEF
and the synthesized area from ``build/flow/floorplan.rpt``, and reports the
utilization of the layout itself without holding it to a limit.

3.7 IR maps
-----------

The map reads ``NET.voltage.csv`` of the newest sign-off run under
``build/signoff`` (``IR_DIR`` names another), takes the drop of each pin from
the typical supply of 0.70 V (from 0 V for VSS), and draws the worst drop in
each 1 um bin as ``build/checks/ir_map/NET_drop.png``. It lists the ten worst
instances and scales the worst drop by 1.25, since static drop is linear in
load current.

4 Self-tests
============

Each self-test breaks one thing in a copy of the check's input under
``build/checks/selftest`` and passes only if the check fails on the broken
rule. The cases are listed below.

=========================  ======================================================  ==========================
Make target                Broken input                                            Expected failure
=========================  ======================================================  ==========================
``scan-sim-selftest``      First flops of chains 2 and 9 trade their SI nets       Chains 2 and 9, no other
``xprop-sim-selftest``     Port buffer of ``wb_ready`` loses its input             ``wb_ready`` unknown
``bist-sim-selftest``      Bit 63 of the write data of primary bank 1 tied low     Passing run reads
                                                                                   ``0x00000032``
``toggle-rate-selftest``   Four flops at 25%, at 40%, and one flop missing         25% fails, 40% passes,
                                                                                   missing flop fails
``slvt-share-selftest``    Every third logic cell swapped to SLVT                  33.3% share
``clock-skew-selftest``    Leaf buffer of the input register made BUFx2 and        Skew and port registers
                           moved to the far side of the die                        at SS
``separation-selftest``    A primary flop two rows above the highest shadow cell   0.27 um
``outline-selftest``       Die narrowed by a tenth                                 Aspect 1.44
``ir-map-selftest``        Synthetic rails peaking at 12 mV and 20 mV, and one     2.14% passes, 3.57%
                           unparsed line                                           fails, unparsed line fails
=========================  ======================================================  ==========================

5 Results
=========

RESULTS_TABLE

6 Limits
========

LIMITS_TEXT
