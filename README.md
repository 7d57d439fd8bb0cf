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
own clock sets fault masks, error injection and memory BIST.

![Floorplan of the released layout (run 41)](runs/floorplan.png)

The picture shows the released layout without its routing and power mesh:
the primary copy in the north half, the shadow in the south half, the common
band between them with the input stage, ring node, east delay and
comparator, each copy's four instruction SRAMs in two facing pairs along its
outer edge in the west, and its stack SRAM in the east. The routed layout is
`runs/final.png`.

## Status

Release 1.1 is commit ad36ff4 (`doc/release.rst`). `make signoff` on a
clean clone of that commit (run 41) rebuilt the layout and ended
**SIGNOFF PASS**: every check of the sign-off command passed in every mode
(func, shift, mbist, capture) at SS, TT and FF, and its figures are recorded
in `runs/signoff.csv`. Every figure below comes from that run unless its row
names another. Release 1.1 sizes the power grid for the specification's
design point of 30% flop toggle (specification, section 7.6), keeps the M5
straps over the pin channel of banks 2 and 3 with the clock skew held, and
writes the hand-off timing models from sign-off's parasitics, never
optimistic against it. Release 1.0 (commit 12899cd, run 32) stays
rebuildable from its commit, and the release note keeps its figures.

Open, and listed in `signoff/pending`:

- The virus flop toggle rate, 11.4% against the specification's 30%. The
  register budget of the specification (section 7.5) bounds any workload on
  these registers at 17.9%, so the own check `toggle-rate` fails and
  `make signoff` exits non-zero for it alone. The grid is sized for 30% by
  estimate instead, and `make signoff` holds that estimate to the drop limit
  (1.97% on VDD and 1.87% on VSS at 1.25 times the design point, against 3%).

`signoff run signoff/gavial_dcls.toml --release` on the same clone (run 42)
passed the release bars with exit code 0, its record check within 2% of the
figures of run 41.
The records are `runs/17_release_1_1.rst` (sign-off and release),
`runs/14_design_point.rst` (grid at the design point),
`runs/16_channel_skew.rst` (channel straps and clock skew),
`runs/15_views_signoff_parasitics.rst` (hand-off models) and, for release
1.0, `runs/11_closure.rst`, `runs/10_power_grid.rst`,
`runs/09_virus_toggle.rst`, `runs/12_views.rst` and
`runs/13_test_deliverables.rst`.

## Targets and results

Each figure names the run that produced it (`runs/README.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup slack, every mode, SS with 5% OCV | 0 ps or more | +94.7 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | 41 |
| Hold slack, every mode and corner | 0 ps or more | +18.7 ps at FF (sign-off) | 41 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | 41 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | 41 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | 41 |
| Core clock skew, SRAM clock pins included | 80 ps | 60.1 ps at SS, 40.7 ps at FF (own script, sign-off SPEF) | 41 |
| Port registers from mean arrival | 62.5 ps | 29.0 ps at SS (own script); sign-off clocks check passes | 41 |
| Static IR drop at the virus power (35.8 mW) | 2.4% a rail | 1.17% VDD (8.2 mV), 1.08% VSS (7.6 mV) (sign-off) | 41 |
| Static IR drop at 1.25 times the virus power | 3% a rail | 1.46% VDD, 1.35% VSS (own script) | 41 |
| Static IR drop at 1.25 times the design point (30% flop toggle) | 3% a rail | 1.97% VDD, 1.87% VSS (estimate, own script) | 41 |
| Static IR drop at 1.25 times the design point, release 1.0 | 3% a rail | 2.77% VDD, 3.13% VSS (fail) | 34 |
| SLVT share | 28% of cells | 0% | 41 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | 41 |
| Outline and utilization | 1.6:1, 53%, 21,060 to 21,075 um2 | 183.60 x 114.75 um (21,068 um2), 1.600, 52.9% | 41 |
| Cells | about 50,000 (ceiling 100,000) | 49,850 synthesized | 41 |
| Virus flop toggle | 30% a cycle | 11.4% (open, bound 17.9%) | 41 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 41 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30) and 100% (20 of 20) | 41 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16, longest 756 flops | 41 |
| Memory BIST on the final netlist | pass and injected failure | 0x1A, 0x12 and 0x92 as expected | 41 |
| Hand-off views agree, models never optimistic | every rule | `check-views` passes, 0 of 8,850 arcs optimistic | 41 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and its mutants, then the flow through placement with its checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed DEF, the self-tests of the project's own checks,
the SRAM power views against the kit's files, the bump feed points against
the grid, the parser check of every document in `doc/` and `runs/`, and the
virus run's issue order on a reordering bank arbiter. `.ci/run` installs the
Debian package `python3-docutils` when it is missing.

`make signoff` rebuilds every result from a clean checkout: the layout to
GDS, the whole sign-off (`SIGNOFF_FLAGS=--record` records its figures), then
the hand-off views from that run's parasitics, the own checks, the view
check and the drop estimate at the grid's design point. It fails while any
of them fails. On a clean clone of the release commit it took 55 minutes at
8 threads. `make views VIEW_SPEF_DIR=build/signoff/full/parasitics` writes
the hand-off views to `build/handoff` (GDS, abstract LEF, Liberty of func
and shift at SS, TT and FF, the simulation and LVS netlists, sign-off's SPEF
at three corners and the SDC of every mode). `make final POWER_GRID=base
FLOW_DIR=build/flow_base SYNTH_DIR=build/flow/synth` builds the base grid
for its drop map, `POWER_GRID=release_1_0` the grid of release 1.0, and
`make grid-trial GRID_TRIAL=flow/grid_trials/NAME.tcl` estimates the drop of
a trial grid on the routed layout.

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `build/` may be a link to a cache folder; every result rebuilds
from the checkout with one make call.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `macros/` | Simulation models of the two SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC for the modes func, shift, mbist and capture |
| `flow/` | Tcl flow, one script per stage, hand-off views and the drop estimate |
| `tools/` | Tool commands, synthesis script, tool versions |
| `scripts/` | Own checks, view check, pin table, bump feed points, GDS merge, pictures |
| `signoff/` | Sign-off configurations, locked limits, bump points, pending list |
| `doc/` | Specification, interface, integration datasheet, design review, flow, checks, verification, release note |
| `runs/` | Table of runs, their records, layout pictures and IR maps |
| `tests/cases/` | Broken inputs for the self-tests of the own checks |
