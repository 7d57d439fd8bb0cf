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
SRAM power views                Groups and attributes of the SRAM Liberty      Equal outside the    ``macro-views``
                                copies against the kit's files                 power groups
Bump feed points                Committed feed points against those of the     Equal                ``bumps-check``
                                grid stage
Frozen pins                     Committed pin file against the pins of the     Equal                ``frozen-pins-check``
                                rebuilt release 1.2 DEF
Hand-off views                  Ports, pin layers and edges, die of the views  Equal                ``check-views``
Hand-off timing                 Every arc and check of every port bit against  Never optimistic     ``check-views``
                                the routed netlist on sign-off's parasitics
Pin table                       Pins of the routed DEF against the SDC         Every port found     ``pin-table``
Grid design point               Sign-off drop scaled to 30% flop toggle, each  At most 3% at 1.25   ``ir-estimate``
                                rail, estimate                                 times
Virus issue order               Warp of each packet in the virus window        Bank order           ``virus-order-selftest``
Documents                       Parser messages of every document in doc/ and  None                 ``rst-check``
                                runs/
Directed mutants                Mutants of the keyed fault clear caught by     Each, or marked      ``directed-mutants``
                                the bench runs                                 equivalent, reason
==============================  =============================================  ===================  ================

``make own-checks`` runs the checks of ``checks.mk`` and ``make
own-checks-selftest`` their self-tests. ``make signoff`` runs the bump and
frozen pin checks ahead of sign-off, and the directed mutants run in CI
(section 4). Simulation runs on the simulator of ``tools/tools.mk`` in four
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

``toggle-rate-two-state`` runs the same window from a random start in two
states (``CHECK_TWO_STATE``), and its activity file feeds the design-point
estimate. The testbench holds both resets for the datasheet's 30 ns at
power-on (``doc/integration.rst``, section 6.2), so each domain has seen the
other's reset before its own ends, and the four-state run of the netlist
leaves no flop unknown in the window (run 84).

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
each 1 um bin as ``build/checks/ir_map/NET_drop.png``, red at the map's worst
drop or at ``--scale-mv`` for maps compared side by side. The five worst
instances at least 10 um apart are outlined in white. It lists the ten worst
instances, leaving out fill, taps and row ends, which draw no current, and
scales the worst drop by 1.25, since static drop is linear in load current.

3.8 SRAM power views and bump feed points
-----------------------------------------

``make macro-views`` writes the copies of the kit's SRAM Liberty that
sign-off reads, without internal power groups and with the cell leakage at
0, and ``scripts/liberty_compare.py`` then parses both files into groups and
attributes and compares them item by item. Any difference outside the power
groups fails, as does a file that ends inside a group or holds text that it
cannot read. ``make bumps-check`` writes the feed points of the grid stage's
DEF with ``scripts/bump_sources.py`` and fails when they differ from
``signoff/bumps.toml``, and the generator fails when a pad covers no whole
M9 strap of its net.

3.9 Grid design point
---------------------

``make ir-estimate`` reads the routed database at TT with sign-off's TT SPEF
(``IR_ESTIMATE_SPEF``) or placement estimates, and the virus SAIF that
``toggle-rate-two-state`` wrote. It solves the grid with the router's static drop
analysis, fed at the points of ``signoff/bumps.toml``, in the three activity
cases of the specification (section 7.6). The ratio of the 30% case to the
virus flops case scales sign-off's worst drop from ``IR_DIR``, and the
result at 1.25 times must stay within 3% on each rail. The ratio to the
virus case is reported for information. Every figure says ``estimate``. The
check also fails when fewer than 90% of the flop outputs are annotated, a
feed point is off its strap, or a step ends without its summary.
``make grid-trial`` runs the same estimate on a routed layout whose grid is
redrawn from a file of ``flow/grid_trials``, with the trial's own virus drop
in place of sign-off's.

3.10 Hand-off timing
--------------------

``flow/port_reference.tcl`` times the routed netlist with sign-off's SPEF of
one corner and the constraints of one mode in a run of its own, and
writes every arc and check that the timer finds for every port bit, with the
boundary's driving cell left out as in the models. ``check-views`` looks up
each figure in the Liberty model at the same slews and load and fails when a
late delay or a check is smaller than the reference, or an early delay
larger, by more than 0.01 ps. A missing or short table, a missing bit and an
arc without its counterpart fail too.

3.11 Virus order and documents
------------------------------

The testbench's virus run checks that every packet of the measurement
window belongs to the warp after its predecessor's in the bank order
(``doc/verification.rst``, section 2.4). ``make rst-check`` parses every
document of ``doc/`` and ``runs/`` with docutils and fails on any message
from a warning up.

3.12 Directed mutants
---------------------

``scripts/directed_mutants.py`` reads ``tests/mutants/fault_clear.txt``, in
which each mutant replaces one piece of text in one RTL file of
``design.json``. The unchanged design must first pass every bench run of
``design.json``. Each mutant then runs the bench runs, ``fault_clear`` first,
until one fails. A mutant passes when a run catches it, or when it survives
every run and the list marks it as equivalent with a reason. A survivor
without that mark fails, as does a marked mutant that a run catches, a
mutant whose file is not in ``design.json`` or whose old text is not found
exactly once, and a line of the list that cannot be read.

3.13 Frozen pins
----------------

``make frozen-pins-check`` runs ``make release-1-2`` first, then writes the
pins of its DEF with ``scripts/frozen_pins.py`` into
``build/checks/frozen_pins.tcl`` and compares that file, below its four
header lines, with the committed ``flow/frozen_pins.tcl``. Any difference
fails. The script writes one ``place_pin`` line for each signal pin, with
its layer, centre and size, and leaves the supply pins to the grid. It fails
on a DEF without its units, design name or pin section, on a DEF without a
signal pin, and on a pin that is not placed, has other than one shape or is
turned from N.

3.14 Power breakdown and hold loss
----------------------------------

``scripts/power_breakdown.py`` and ``scripts/hold_loss.py`` are analysis
tools of the flow (``doc/flow.rst``, sections 2 and 10) rather than checks,
but like the checks they fail instead of giving a figure from bad input. The
power breakdown fails when the instance table of
the sign-off run is missing or empty, when a line cannot be read, and when
its group sums differ from the run's clock, sequential and combinational
figures by more than 1%. The hold loss fails on an empty table, a line that
cannot be read, no endpoint common to the repair stage and sign-off, and no
endpoint repaired to within 10 ps of the margin.

3.15 Toggle rate from sign-off's activity
-----------------------------------------

``make activity-toggle TOGGLE_RUN=DIR`` reads the pin activity that a
sign-off power run wrote over the virus window (``DIR/activity/activity.tcl``,
transitions per second of every pin) and averages the transitions of every
register output per core cycle of 1.25 ns. ``make signoff`` runs it after
the own checks. It fails when the table or the netlist cannot be read, when
a line of the table cannot be parsed, and when any register output has no
activity. It gave the toggle figure of run 60, where the toggle check's
own four-state run did not finish (11.4%), and it is no substitute for that
check, which stays listed as failed.

4 Self-tests
============

Each self-test breaks one thing in a copy of the check's input under
``build/checks/selftest`` and passes only if the check fails on the broken
rule. The cases are listed below.

=============================  ======================================================  ==========================
Make target                    Broken input                                            Expected failure
=============================  ======================================================  ==========================
``scan-sim-selftest``          First flops of chains 2 and 9 trade their SI nets       Chains 2 and 9, no other
``xprop-sim-selftest``         Port buffer of ``wb_ready`` loses its input             ``wb_ready`` unknown
``bist-sim-selftest``          Bit 63 of the write data of primary bank 1 tied low     Passing run reads
                                                                                       ``0x00000032``
``toggle-rate-selftest``       Four flops at 25%, at 40%, and one flop missing, and    25% fails, 40% passes,
                               a two-state run without its simulator options           missing flop fails,
                                                                                       two-state run fails
``slvt-share-selftest``        Every third logic cell swapped to SLVT                  33.3% share
``clock-skew-selftest``        Leaf buffer of the input register made BUFx2 and        Skew and port registers
                               moved to the far side of the die                        at SS
``separation-selftest``        A primary flop two rows above the highest shadow cell   0.27 um
``outline-selftest``           Die narrowed by a tenth                                 Aspect 1.44
``ir-map-selftest``            Synthetic rails peaking at 12 mV and 20 mV, and one     2.14% passes, 3.57%
                               unparsed line                                           fails, unparsed line fails
``macro-views-selftest``       One table index changed, one pin direction flipped,     Each fails
                               one pin renamed, the file cut short, and the kit's
                               file with its power
``bumps-check-selftest``       A feed point dropped from the committed file, and the   Both fail
                               M9 straps under one pad taken out of the grid
``pin-table-selftest``         DEF cut inside PINS, an unknown pin field, a delay      Each fails
                               without its clock, a port missing from the DEF
``ir-estimate-selftest``       SAIF under a wrong scope, SAIF without flop outputs,    Each fails
                               a feed point off the straps, an unparsed summary, a
                               design point at 4.17%
``check-views-selftest``       The broken views of ``runs/12_views.rst``, the models   Each fails
                               of release 1.0, one late arc cut by 3%, a reference
                               table missing, cut short or without a bit
``rst-check-selftest``         A broken simple table, a broken grid table and an       Each fails
                               unknown role
``virus-order-selftest``       The bank read arbiter replaced by a fixed turn of six   Virus run fails on its
                               cycles                                                  order
``directed-mutants-selftest``  A mutant that changes nothing                           Fails as a survivor
``frozen-pins-selftest``       A pin without placement, a pin turned FS and a DEF      Each fails, the good pin
                               without pins, beside one good pin                       gives its ``place_pin``
                                                                                       line
``power-tools-selftest``       An instance table that misses the clock tree's 1 mW,    Each fails, the good
                               a line cut short, hold tables with no common            activity reads 10.0%
                               endpoint, a slack that is not a number, an activity
                               table that misses a register and one with a rate
                               that is not a number, beside one good table
=============================  ======================================================  ==========================

``make ci`` runs the 15 items below and fails when any one fails.

==============================  ==========================================================
Make target                     Content
==============================  ==========================================================
``signoff-bench``               Sign-off's lock, design, bench, coverage and mutant checks
                                on the RTL
``directed-mutants``            Directed mutants of the keyed fault clear (section 3.12)
``directed-mutants-selftest``   Its self-test
``ci-flow``                     Flow checks, floorplan check and equivalence of the placed
                                design (``doc/flow.rst``, section 2)
``signoff-early``               Sign-off's early checks (constraints and taps) on the
                                placed DEF, every mode and corner
``check-floorplan-selftest``    Floorplan check on broken layouts
``checks-selftest``             Flow checks on broken constraints and layouts
``macro-views-selftest``        SRAM power views
``bumps-check``                 Bump feed points against the grid stage
``bumps-check-selftest``        Its self-test
``rst-check``                   Documents
``rst-check-selftest``          Its self-test
``virus-order-selftest``        Virus issue order
``power-tools-selftest``        Power breakdown, hold loss and activity toggle
``frozen-pins-selftest``        Frozen pin file writer
==============================  ==========================================================

The self-tests of the checks in ``checks.mk`` and of ``check-views``,
``pin-table`` and ``ir-estimate`` run outside CI, and so does
``frozen-pins-check``, which needs the rebuilt 1.2 layout.

5 Results
=========

The own checks of ``make signoff`` on a clean clone of commit fb97cce, the
layout of release 1.4 (run 84), are listed below beside those of release 1.3
(run 73). The clock check read the SPEF of that run's sign-off, and the IR
map and the estimate its ``ir`` output.

=========================  ======  ==============================================  ==================================
Make target                Result  Figure, release 1.4 (run 84)                    Release 1.3 (run 73)
=========================  ======  ==============================================  ==================================
``scan-sim``               Pass    16 chains as listed, 756 and 755 flops in       Pass, band 642 (0) and 641 (1)
                                   each copy, 643 (1) and 643 (1) in the band
``xprop-sim``              Pass    0 unknown outputs at 291 falling edges, 26 of   Pass
                                   27 control bits unknown at the start
``bist-sim``               Pass    ``BIST_STATUS`` 0x1A, 0x12 and 0x92 as          Pass
                                   expected
``toggle-rate``            Fail    Bench passed, 0 unknown flops, 11.4% of         Fail, the four-state run stopped
                                   11,864 flops                                    at 148.125 ns, no figure
``toggle-rate-two-state``  Fail    Bench passed, 0 unknown flops, 11.4% of         Fail, 11.4% of 11,861 flops
                                   11,864 flops
``slvt-share``             Pass    0.0% of 55,923 logic cells                      Pass, 0.0% of 55,551
``clock-skew``             Pass    Skew 75.4 ps (SS) and 44.9 ps (FF), port        Fail, 80.5 ps and 45.0 ps,
                                   registers 37.9 ps and 20.9 ps off the mean,     28.9 ps and 15.8 ps
                                   sign-off SPEF
``separation``             Pass    11.07 um                                        Pass, 11.07 um
``outline``                Pass    Aspect 1.6000, 52.6% at synthesis               Pass, 52.6%
``ir-map``                 Pass    1.43% (VDD) and 1.31% (VSS) at 1.25 times       Pass, 1.50% and 1.25% at 1.25
                                   32.78 mW                                        times 32.70 mW
``check-views``            Pass    None of 8,862 arcs and checks optimistic        Pass, 0 of 8,850 optimistic
``ir-estimate``            Pass    1.83% (VDD) and 1.80% (VSS) at 1.25 times       Pass, 2.15% (VDD) and 1.77% (VSS)
=========================  ======  ==============================================  ==================================

The base grid's map (run 28) read 3.18% (VDD) and 2.86% (VSS) at 1.25 times
its power, and the 1.0 grid's design point 2.77% and 3.13% (run 34). The
maps before and after each repair are in ``runs/ir/``
(``runs/10_power_grid.rst`` and ``runs/14_design_point.rst``).

The toggle rate misses the specification's 30%. The breakdown below shows
why: the copies hold most of the flops in per-warp state (buffers, heads,
stacks and scoreboard), and a warp's state changes only when that warp is
written or granted, while the 20 warps share one issue a cycle. The
specification's register budget (section 7.5) bounds the average at 17.9%.
The figures are those of the four-state run of release 1.4 (run 84).

===============  ======  ==========
Unit             Flops   Toggle
===============  ======  ==========
Primary          5,289   7.2%
Shadow           5,289   7.2%
Input stage      226     84.2%
Comparator       477     52.1%
Ring             391     0.1%
East delay       188     76.6%
Clock and reset  4       0.0%
===============  ======  ==========

6 Limits
========

The points below are not covered or rest on assumptions.

- The IR map takes the columns of OpenROAD's voltage file (instance, X and
  Y location, voltage) by name and fails on any other layout, and it assumes
  the typical supply of 0.70 V.
- The flow writes no SPEF. The clock check takes a sign-off SPEF only when
  it is younger than the DEF, and estimates wires from placement otherwise.
  Its arrivals carry no derate, and they differ by a few ps from those of
  the flow's clock report, which takes the middle of the derated early and
  late arrivals.
- The scan check shifts only. Capture through the functional logic is not
  simulated.
- The BIST bench fixes the first failing address at 0. A failure at a later
  address needs an arm timed into a gap of the test and is left to the
  project testbench.
- Simulation uses the kit's zero-delay models, so the unknown-value check
  carries their pessimism and no timing.
- The two-state toggle run starts from one random state (seed 1) and shows
  no unknown, so it cannot find a register that is used before its reset.
- A flop that is unknown for part of the toggle window counts only its
  known transitions. The runs of release 1.4 have none (run 84).

- The power estimate of a trial (``flow/power_estimate.tcl``) has no
  self-test. Its figures rest on placement parasitics and on the activity of
  a sign-off run of the same synthesized netlist.
