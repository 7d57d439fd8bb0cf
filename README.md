# Gavial-DCLS

Gavial-DCLS is the dual-core-lockstep warp scheduler of an ASIL-D automotive
GPU, one flat ASAP7 block (`gavial_dcls`) at 800 MHz, of which the chip
carries sixteen instances. A primary scheduler and a shadow copy running two
cycles behind take the same decoded instructions on the west edge. Each copy
holds 20 resident warps of 32 threads, with an instruction buffer in four
64x64 two-port SRAMs, a divergence stack in one 256x64 SRAM, a four-slot
scoreboard per warp and oldest-ready selection that issues one warp
instruction per cycle on the east edge. A comparator matches the delayed
primary against the shadow and raises `fault_flag`. A register ring on its
own clock sets fault masks, error injection and memory BIST. A raised fault
is withdrawn only by a keyed clear of its category (interface
specification, sections 6 and 7.2).

![Floorplan of release 1.4 (run 84)](runs/floorplan.png)

The picture shows the layout of release 1.4 without its routing and power
mesh: the primary copy in the north half, the shadow in the south half, the
common band between them with the input stage, ring node, east delay and
comparator, each copy's four instruction SRAMs in two facing pairs along its
outer edge in the west, and its stack SRAM in the east. The routed layout is
`runs/final.png`.

## Status

Release 1.4 is commit 3699ba3 (`doc/release.rst`). It keeps the ports,
pins, pin order, outline and top power grid of releases 1.2 and 1.3 in a new
layout and mends three faults of release 1.3:

- status words keep crossing through a ring reset, so status reads from the
  first ring cycle after it show the core's present values, and
  `BIST_STATUS` is hidden until the second status word taken after it;
- control words keep crossing through a core reset, so the core uses a
  `FAULT_MASK` written in the reset from the first cycle after it;
- `scan_en` is timed in shift mode with the 4.5 ns budget of the scan
  ports, and the shift timing models carry its checks.

`make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of commit
fb97cce with an empty home directory (run 84, 45 minutes) rebuilt release
1.2 from its release commit, built release 1.4 from the main sources and
ran the whole sign-off of `gavial_dcls_lp`: SIGNOFF PASS, every check in
every mode (func, shift, mbist, capture) at SS, TT and FF, the frozen
comparison with the rebuilt 1.2 layout included, and every goal met: power
32.78 mW (at most 32.9), setup +60.1 ps (at least 25), hold +16.2 ps (at
least 10). Commit 3699ba3 recorded its figures in `runs/signoff.csv` and
changes no layout input. `signoff run signoff/gavial_dcls_lp.toml --release`
on a clean clone of 3699ba3, on the same layout (run 85, 25 minutes), then
gave SIGNOFF PASS under the release bars: 30 checks, the lock check (3 of 3)
and the record check within 2% of the figures of run 84 (18 of 18) among
them.
Every figure below comes from run 84 unless its row names another.

Open, and listed in `signoff/pending`:

- The virus flop toggle rate, 11.4% of 11,864 flops against the
  specification's 30%. The register budget of the specification (section
  7.5) bounds any workload on these registers at 17.9%.

The own toggle check's four-state virus run and the own skew script, open at
release 1.3, pass on release 1.4 (the bench now holds both resets for the
datasheet's 30 ns at power-on; skew 75.4 ps at SS against 80 ps).
Mutant 95 of sign-off's control draw, in the BIST hiding after a ring
reset, survives, and the verification plan (`doc/verification.rst`,
section 6) gives the reason.

The records are `runs/25_release_1_4.rst` (runs 75 to 87: the three mends,
the clock tree's slew aims, sign-off and release bars of 1.4),
`runs/24_release_1_3.rst` and `runs/23_power_closure.rst` (release 1.3)
and the earlier records listed in `runs/README.rst`.

Releases 1.3 (commit 2883563, run 73), 1.2 (commit e6ceb8b, run 46), 1.1
(commit ad36ff4, run 41) and 1.0 (commit 12899cd, run 32) stay rebuildable
from their commits: `make signoff` on a clone of 2883563 for 1.3, and
`make release-1-2`, `release-1-1` and `release-1-0` from this tree. The
functional ECO of release 1.2 (the patches and ECO stages of that tree's
`eco/`) runs only within `make release-1-2`, at commit e6ceb8b. The timing
ECO stage (`make eco`, `flow/eco.tcl`), which the 1.4 layout does not need,
stays in the tree outside `make signoff` and CI; its one run (run 17) is
recorded at commit 3cfee0e. The release note keeps the
figures of all five.

## Targets and results

Each figure names the run that produced it (`runs/README.rst`). The 1.3
column gives release 1.3 (run 73); its figures were not measured again. The
release note (`doc/release.rst`, section 2) lists the main figures of
releases 1.4, 1.3, 1.2 (run 46), 1.1 (run 41) and, in its section 5, 1.0
(run 32).

| Target | Limit | Result, release 1.4 | 1.3 | Run |
|---|---|---|---|---|
| Setup slack, every mode, with 5% OCV | 25 ps or more (goal) | +60.1 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | +72.6 ps | 84 |
| Hold slack, every mode and corner | 10 ps or more (goal) | +16.2 ps at FF (sign-off) | +11.5 ps | 84 |
| Power over the virus window, 589.375 to 3,589.375 ns | 32.9 mW (goal) | 32.78 mW (sign-off) | 32.70 mW | 84 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | 800 | 84 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | 6 | 84 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | 4 | 84 |
| Core clock skew, SRAM clock pins included | 80 ps | 75.4 ps at SS and 44.9 ps at FF (own script, sign-off SPEF); sign-off's clocks check reads 73.7 ps | 80.5 ps at SS (open) | 84 |
| Port registers from mean arrival | 62.5 ps | 37.9 ps at SS (own script); sign-off's clocks check reads 36.4 ps | 28.9 ps | 84 |
| Clock slew at register pins | 60 ps | 46.0 ps at TT (sign-off) | not recorded | 84 |
| Static IR drop at the virus power | 2.4% a rail | 1.15% VDD (8.0 mV), 1.05% VSS (7.3 mV) (sign-off) | 1.20% VDD, 1.00% VSS | 84 |
| Static IR drop at 1.25 times the virus power | 3% a rail | 1.43% VDD, 1.31% VSS (own script) | 1.50% VDD, 1.25% VSS | 84 |
| Static IR drop at 1.25 times the design point (30% flop toggle) | 3% a rail | 1.83% VDD, 1.80% VSS (estimate, own script) | 2.15% VDD, 1.77% VSS | 84 |
| SLVT share | 28% of cells | 0% | 0% | 84 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | 11.07 um | 84 |
| Outline and utilization | 1.6:1, frozen at 183.60 x 114.75 um | 183.60 x 114.75 um (21,068 um2), 1.600, 52.6% at synthesis (52.9% at freeze) | 52.6% | 84 |
| Cells | about 50,000 (ceiling 100,000) | 48,809 synthesized, 55,923 after layout | 48,780 and 55,561 | 84 |
| Virus flop toggle | 30% a cycle | 11.4% of 11,864 flops (open, bound 17.9%) | 11.4% | 84 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 100% and 99.7% | 84 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30, one more equivalent) and 95% (19 of 20); directed mutants of the keyed clear in `make ci` | 97% and 100% | 84 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16, longest 756 flops | 16 of 16 | 84 |
| Memory BIST on the final netlist | pass and injected failure | 0x1A, 0x12 and 0x92 as expected | as expected | 84 |
| Hand-off views agree, models never optimistic | every rule | `check-views` passes, 0 of 8,862 arcs and checks optimistic | passes, 0 of 8,850 | 84 |
| Frozen ports, pins, pin order, outline, M8, M9, V8 | as release 1.2 | sign-off frozen check, 7 of 7 | 7 of 7 | 84 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and its mutants of `gavial_dcls_lp`, the directed mutants of the
keyed fault clear, then the flow through placement with its checks, the
equivalence proof of the placed, clock-gated netlist against the RTL, the
early sign-off run on the placed DEF, the self-tests of the project's own
checks, the frozen pin table and the power tools, the SRAM power views
against the kit's files, the bump feed points against the grid, the parser
check of every document in `doc/` and `runs/`, and the virus run's issue
order on a reordering bank arbiter. It took 10 minutes at 8 threads on a
clean clone of commit 25b77fa, the record of release 1.4, with an empty home
directory (15 of 15, run 87), and 9 minutes on fb97cce, the signed-off
sources (run 86). The commits after 25b77fa change only documents. `.ci/run` installs the
Debian package `python3-docutils` when it is missing.

`make signoff` rebuilds every result from a clean checkout: release 1.2
from its release commit (`make release-1-2`, in `build/release/1.2`), the
check of the frozen pin table against it, the layout of release 1.4 from
the main sources, the whole sign-off of `gavial_dcls_lp` (`SIGNOFF_FLAGS=--record`
records its figures), then the hand-off views from that run's parasitics,
the own checks (among them the two-state virus run that feeds the estimate),
the view check and the drop estimate at the grid's design point. It fails
while any of them fails. On a clean clone it took 45 minutes at 8 threads
(run 84). The views go to `build/handoff`
(GDS, abstract LEF, Liberty of func and shift at SS, TT and FF, the
simulation and LVS netlists, sign-off's SPEF at three corners and the SDC of
every mode).

The released layouts rebuild from their commits, each exported into
`build/release/VERSION` and built with that tree's own make:
`make release-1-0`, `make release-1-1` and `make release-1-2`, and
`make release-1-2-record` holds the rebuilt 1.2 layout to its recorded
figures. A checkout without the history (a shallow clone) fails these
targets with a message. `make power-breakdown POWER_RUN=DIR` takes the
power of a sign-off run apart by group, kind of cell and unit, and
`make hold-loss HOLD_SPEF_DIR=DIR` measures the hold slack lost between the
repair stage and sign-off. `make activity-toggle TOGGLE_RUN=DIR` gives the
flop toggle rate of the virus window from a sign-off run's activity, and
`make signoff` runs it last.

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `build/` may be a link to a cache folder; every result rebuilds
from the checkout with one make call.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block with the function of release 1.4, one module per file |
| `macros/` | Simulation models of the two SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC for the modes func, shift, mbist and capture, and for synthesis |
| `flow/` | Tcl flow, one script per stage, the frozen pin table, hand-off views and the drop estimate |
| `tools/` | Tool commands, synthesis script, tool versions |
| `scripts/` | Own checks, view check, pin table, power breakdown, hold loss, bump feed points, GDS merge, pictures |
| `signoff/` | Sign-off configuration, locked limits, bump points, pending list |
| `doc/` | Specification, interface, integration datasheet, design review, flow, checks, verification, release note |
| `runs/` | Table of runs, their records, layout pictures and IR maps |
| `tests/` | Broken inputs for the self-tests of the own checks, directed mutants |
