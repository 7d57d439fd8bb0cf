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

![Floorplan of release 1.3 (run 60)](runs/floorplan.png)

The picture shows the layout of release 1.3 without its routing and power
mesh: the primary copy in the north half, the shadow in the south half, the
common band between them with the input stage, ring node, east delay and
comparator, each copy's four instruction SRAMs in two facing pairs along its
outer edge in the west, and its stack SRAM in the east. The routed layout is
`runs/final.png`.

## Status

Release 1.3 is commit ec3563e (`doc/release.rst`), a power
recovery re-spin of release 1.2. It has the function, ports, pins, outline
and top power grid of release 1.2 in a new layout. Synthesis infers clock
gates on the registers' existing enables (360 gates over 1,870 flops, none
in the compare unit or the input stage), the clock tree is built with the
gated flops on its leaves, and the hold margin is set from the measured loss
between repair and sign-off. Over the virus run's measurement window the
block draws 33.02 mW, against 36.58 mW for release 1.2 on the same window.

`make signoff` on a clean clone of commit 81cf119 (run 60) rebuilt release
1.2 from its release commit, built the re-spin from the main sources and ran
the whole sign-off of `gavial_dcls_lp`. Every check of the sign-off command
passed in every mode (func, shift, mbist, capture) at SS, TT and FF, the
frozen comparison of ports, pins, pin order, outline and the M8, M9 and V8
grid with the rebuilt 1.2 layout included, and every goal but the power
goal, on which the run ended SIGNOFF FAIL. Its figures are recorded in
`runs/signoff.csv`. Every figure below comes from that run unless its row
names another. Later commits changed no layout input: the release commit
ec3563e adds the pending rows, a 2 ps larger hold margin in the timing
views, which the view check asked for, and the toggle figure from sign-off's
activity.

Open, and listed in `signoff/pending`:

- The power goal of at most 32.9 mW (90% of release 1.2) is missed by
  0.12 mW. Three attempts went in (clock gating, a tree with the gated flops
  on its leaves, the measured hold margin). About 4,000 registers sit behind
  no gate (the compare unit, the input stage, and pipeline registers without
  an enable), so more gating needs new enables in the RTL, and the tree
  builder sets leaf buffers only beside the band
  (`runs/21_power_recovery.rst`).
- The virus flop toggle rate, 11.4% against the specification's 30%. The
  register budget of the specification (section 7.5) bounds any workload on
  these registers at 17.9%.
- The own toggle check's four-state virus run on the 1.3 netlist stops at
  148.125 ns on unknown `dec_ready` bits. A probe traced them to the ring
  node's core-side injection registers behind an inferred clock gate, still
  unknown when the core reset is released, which an input stage register
  reads and keeps through its own feedback. Why those registers are set
  late in four-state simulation is not found. Sign-off's gate-level runs of the same netlist pass, and the toggle
  figure comes from sign-off's activity (`make activity-toggle`).
- The drop estimate at the grid's design point (30% flop toggle) needs that
  run's activity and was not made for 1.3. The drop at 1.25 times the virus
  power is 1.59% on VDD and 1.23% on VSS (limit 3%).
- The own skew script reads 80.0 ps at SS against the specification's
  80 ps and fails at its printed precision. Sign-off's clocks check passes
  with 76.9 ps.

`signoff run signoff/gavial_dcls_lp.toml --release` on the same clone at
ec3563e (run 62) failed the release bars on the open power goal alone: 29
checks passed, the record check within 2% of the figures of run 60 among
them (18 of 18).
The records are `runs/22_release_1_3.rst` (sign-off and release bars of
1.3), `runs/21_power_recovery.rst` (the power trials, runs 48 to 61),
`runs/20_release_1_2.rst` and the earlier records listed in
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
| Setup slack, every mode, with 5% OCV | 25 ps or more (goal) | +58.5 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | +94.4 ps | 60 |
| Hold slack, every mode and corner | 10 ps or more (goal) | +14.0 ps at FF (sign-off) | +12.4 ps | 60 |
| Power over the virus window, 589.375 to 3,589.375 ns | 32.9 mW (goal) | 33.02 mW (open, 0.12 mW over) | 36.58 mW (run 48) | 60 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | 800 | 60 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | 6 | 60 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | 4 | 60 |
| Core clock skew, SRAM clock pins included | 80 ps | 80.0 ps at SS (open, fails at the printed limit) and 45.6 ps at FF (own script, sign-off SPEF); sign-off's clocks check reads 76.9 ps | 59.5 ps at SS | 60 |
| Port registers from mean arrival | 62.5 ps | 42.5 ps at SS (own script); sign-off clocks check passes | 28.2 ps | 60 |
| Static IR drop at the virus power | 2.4% a rail | 1.27% VDD (8.9 mV), 0.99% VSS (6.9 mV) (sign-off) | 1.17% VDD, 1.08% VSS | 60 |
| Static IR drop at 1.25 times the virus power | 3% a rail | 1.59% VDD, 1.23% VSS (own script) | 1.46% VDD, 1.35% VSS | 60 |
| Static IR drop at 1.25 times the design point (30% flop toggle) | 3% a rail | not run (open, the estimate needs the toggle check's activity) (estimate, own script) | 1.97% VDD, 1.87% VSS | 60 |
| SLVT share | 28% of cells | 0% | 0% | 60 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | 11.07 um | 60 |
| Outline and utilization | 1.6:1, frozen at 183.60 x 114.75 um | 183.60 x 114.75 um (21,068 um2), 1.600, 52.64% at synthesis (52.9% at freeze) | 52.9% | 60 |
| Cells | about 50,000 (ceiling 100,000) | 48,780 synthesized | 49,969 | 60 |
| Virus flop toggle | 30% a cycle | 11.4% (open, bound 17.9%) | 11.4% | 60 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 100% and 99.7% | 60 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30) and 100% (20 of 20); directed mutants of the keyed clear 21 of 21, one more equivalent | 97% and 100% | 60 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16, longest 756 flops, band 642 and 641 | 16 of 16 | 60 |
| Memory BIST on the final netlist | pass and injected failure | 0x1A, 0x12 and 0x92 as expected | as expected | 60 |
| Hand-off views agree, models never optimistic | every rule | `check-views` passes with the 14 ps hold margin, 0 of 8,850 arcs optimistic (12 ps left one SS hold check 1.1 ps optimistic) | passes | 60 |
| Frozen ports, pins, pin order, outline, M8, M9, V8 | as release 1.2 | sign-off frozen check, 7 of 7 | | 60 |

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
order on a reordering bank arbiter. It took 20 minutes at 8
threads on a clean clone of the release commit, beside a sign-off run. `.ci/run` installs the Debian package
`python3-docutils` when it is missing.

`make signoff` rebuilds every result from a clean checkout: release 1.2
from its release commit (`make release-1-2`, in `build/release/1.2`), the
check of the frozen pin table against it, the re-spin's layout from the
main sources, the whole sign-off of `gavial_dcls_lp` (`SIGNOFF_FLAGS=--record`
records its figures), then the hand-off views from that run's parasitics,
the own checks, the view check and the drop estimate at the grid's design
point. It fails while any of them fails. On a clean clone it took
100 minutes at 8 threads. The views go to `build/handoff`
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
