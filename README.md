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

![Floorplan of release 1.3 (run 73)](runs/floorplan.png)

The picture shows the layout of release 1.3 without its routing and power
mesh: the primary copy in the north half, the shadow in the south half, the
common band between them with the input stage, ring node, east delay and
comparator, each copy's four instruction SRAMs in two facing pairs along its
outer edge in the west, and its stack SRAM in the east. The routed layout is
`runs/final.png`.

## Status

Release 1.3 is commit 2883563 (`doc/release.rst`), a power recovery
re-spin of release 1.2. It has the function, ports, pins, outline and top
power grid of release 1.2 in a new layout. Synthesis infers clock gates on
the registers' existing enables (360 gates over 1,870 flops, none in the
compare unit or the input stage), the clock tree is built with the gated
flops on its leaves and evened by skew, placement and repair price power,
and hold repair uses the kit's delay cells with a margin set from the
measured loss between repair and sign-off. Over the virus run's measurement
window the block draws 32.70 mW, 89.4% of the 36.58 mW of release 1.2 on the
same window.

`make signoff` on a clean clone of commit 371328e (run 73) rebuilt release
1.2 from its release commit, built the re-spin from the main sources and ran
the whole sign-off of `gavial_dcls_lp`. Every check of the sign-off command
passed in every mode (func, shift, mbist, capture) at SS, TT and FF, the
frozen comparison of ports, pins, pin order, outline and the M8, M9 and V8
grid with the rebuilt 1.2 layout included, and every goal was met: power
32.70 mW (at most 32.9), setup +72.6 ps (at least 25), hold +11.5 ps (at
least 10). The goals check failed only on the power row that
`signoff/pending` still held, and commit 2883563 took that row out and
recorded the run's figures in `runs/signoff.csv`.
`signoff run signoff/gavial_dcls_lp.toml --release` on the same clone at
2883563 (run 74) then gave SIGNOFF PASS: all 30 checks passed under the
release bars, the record check within 2% of the figures of run 73 among them
(18 of 18).
Every figure below comes from run 73 unless its row names another.

Open, and listed in `signoff/pending`:

- The virus flop toggle rate, 11.4% against the specification's 30%. The
  register budget of the specification (section 7.5) bounds any workload on
  these registers at 17.9%.
- The own toggle check's four-state virus run on the netlist stops at
  148.125 ns on unknown `dec_ready` bits. The testbench holds the core reset
  for 15.6 ns, under the 30 ns of the datasheet, so the ring reset reaches
  the core domain after the core reset has ended, and an inferred clock gate
  of the ring node takes an unknown enable that silicon resolves either way.
  The testbench is locked, so the run stays failed. A two-state run of the
  same window from a random start passes the bench and gives the toggle
  figure and the activity of the design-point estimate
  (`runs/23_power_closure.rst`).
- The own skew script reads 80.5 ps at SS against the specification's
  80 ps. Sign-off's clocks check passes with 73.8 ps.

The records are `runs/24_release_1_3.rst` (sign-off and release bars of
1.3), `runs/23_power_closure.rst` (the power trials that closed the goal and
the cause of the four-state toggle failure, runs 63 to 72),
`runs/22_release_1_3.rst` and `runs/21_power_recovery.rst` (the first
layout of the re-spin, runs 48 to 62) and the earlier records listed in
`runs/README.rst`.

Releases 1.2 (commit e6ceb8b, run 46), 1.1 (commit ad36ff4, run 41) and
1.0 (commit 12899cd, run 32) stay rebuildable from their commits
(`make release-1-2`, `release-1-1`, `release-1-0`). The release note keeps
the figures of all four.

## Targets and results

Each figure names the run that produced it (`runs/README.rst`). The 1.2
column gives release 1.2 (run 46, or run 48 for power over the window).
Figures of 1.2 were not measured again unless run 48 is named. The release
note (`doc/release.rst`, section 2) lists the main figures of releases 1.3,
1.2, 1.1 (run 41) and 1.0 (run 32) side by side.

| Target | Limit | Result, release 1.3 | 1.2 | Run |
|---|---|---|---|---|
| Setup slack, every mode, with 5% OCV | 25 ps or more (goal) | +72.6 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | +94.4 ps | 73 |
| Hold slack, every mode and corner | 10 ps or more (goal) | +11.5 ps at FF (sign-off) | +12.4 ps | 73 |
| Power over the virus window, 589.375 to 3,589.375 ns | 32.9 mW (goal) | 32.70 mW (sign-off) | 36.58 mW (run 48) | 73 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | 800 | 73 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | 6 | 73 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | 4 | 73 |
| Core clock skew, SRAM clock pins included | 80 ps | 80.5 ps at SS (open) and 45.0 ps at FF (own script, sign-off SPEF); sign-off's clocks check reads 73.8 ps | 59.5 ps at SS | 73 |
| Port registers from mean arrival | 62.5 ps | 28.9 ps at SS (own script); sign-off's clocks check reads 38.0 ps | 28.2 ps | 73 |
| Static IR drop at the virus power | 2.4% a rail | 1.20% VDD (8.4 mV), 1.00% VSS (7.0 mV) (sign-off) | 1.17% VDD, 1.08% VSS | 73 |
| Static IR drop at 1.25 times the virus power | 3% a rail | 1.50% VDD, 1.25% VSS (own script) | 1.46% VDD, 1.35% VSS | 73 |
| Static IR drop at 1.25 times the design point (30% flop toggle) | 3% a rail | 2.15% VDD, 1.77% VSS (estimate, own script) | 1.97% VDD, 1.87% VSS | 73 |
| SLVT share | 28% of cells | 0% | 0% | 73 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | 11.07 um | 73 |
| Outline and utilization | 1.6:1, frozen at 183.60 x 114.75 um | 183.60 x 114.75 um (21,068 um2), 1.600, 52.6% at synthesis (52.9% at freeze) | 52.9% | 73 |
| Cells | about 50,000 (ceiling 100,000) | 48,780 synthesized, 55,561 after layout | 49,969 | 73 |
| Virus flop toggle | 30% a cycle | 11.4% (open, bound 17.9%) | 11.4% | 73 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 100% and 99.7% | 73 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30, one more equivalent) and 100% (20 of 20); directed mutants of the keyed clear in `make ci` | 97% and 100% | 73 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16, longest 756 flops | 16 of 16 | 73 |
| Memory BIST on the final netlist | pass and injected failure | 0x1A, 0x12 and 0x92 as expected | as expected | 73 |
| Hand-off views agree, models never optimistic | every rule | `check-views` passes, 0 of 8,850 arcs and checks optimistic | passes | 73 |
| Frozen ports, pins, pin order, outline, M8, M9, V8 | as release 1.2 | sign-off frozen check, 7 of 7 | | 73 |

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
order on a reordering bank arbiter. It took 18 minutes at 8 threads on a
clean clone of commit 4460211 with an empty home directory (15 of 15). `.ci/run` installs the Debian package
`python3-docutils` when it is missing.

`make signoff` rebuilds every result from a clean checkout: release 1.2
from its release commit (`make release-1-2`, in `build/release/1.2`), the
check of the frozen pin table against it, the re-spin's layout from the
main sources, the whole sign-off of `gavial_dcls_lp` (`SIGNOFF_FLAGS=--record`
records its figures), then the hand-off views from that run's parasitics,
the own checks (among them the two-state virus run that feeds the estimate),
the view check and the drop estimate at the grid's design point. It fails
while any of them fails. On a clean clone it took 97 minutes at 8 threads
(run 73). The views go to `build/handoff`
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
| `rtl/` | Verilog of the block with the function of release 1.2, one module per file |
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
