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

![Floorplan of the released layout (run 46)](runs/floorplan.png)

The picture shows the released layout without its routing and power mesh:
the primary copy in the north half, the shadow in the south half, the common
band between them with the input stage, ring node, east delay and
comparator, each copy's four instruction SRAMs in two facing pairs along its
outer edge in the west, and its stack SRAM in the east. The routed layout is
`runs/final.png`.

## Status

Release 1.2 is commit e6ceb8b (`doc/release.rst`). It withdraws a raised
fault flag only by a keyed clear of its category: `FAULT_CLEAR` acts only
with the key 0xC1EA and the node's own `ring_id` in its data, clears the
categories, log and counts that it names, and a mask write never lowers the
flag (interface specification, sections 6 and 7.2). The change went in as a
functional ECO on the routed layout of release 1.1: a patch in `eco/` to a
copy of the frozen RTL, model and testbench, and scripted steps on the 1.1
database (`doc/flow.rst`, section 14). 495 gates and 18 scan flops were
added, 332 gates swept, no start cell moved, and 1,171 nets routed again.

`make signoff` on a clean clone of the release commit (run 46) rebuilt the
1.1 layout, ran the ECO on it and ended **SIGNOFF PASS** for
`gavial_dcls_eco1`: every check of the sign-off command passed in every
mode (func, shift, mbist, capture) at SS, TT and FF, the frozen comparison
with the 1.1 layout included, and its figures are recorded in
`runs/signoff.csv`. Every figure below comes from that run unless its row
names another. Release 1.1 (commit ad36ff4, run 41) stays rebuildable from
its commit, and in this flow without the patch (`make signoff-1-1`).
Release 1.0 is commit 12899cd. The release note keeps the figures of all
three.

Open, and listed in `signoff/pending`:

- The virus flop toggle rate, 11.4% against the specification's 30%. The
  register budget of the specification (section 7.5) bounds any workload on
  these registers at 17.9%, so the own check `toggle-rate` fails and
  `make signoff` exits non-zero for it alone. The grid is sized for 30% by
  estimate instead, and `make signoff` holds that estimate to the drop limit
  (1.97% on VDD and 1.87% on VSS at 1.25 times the design point, against 3%).

`signoff run signoff/gavial_dcls_eco1.toml --release` on the same clone
(run 47) passed the release bars with exit code 0, its record check within
2% of the figures of run 46.
The records are `runs/20_release_1_2.rst` (sign-off and release of 1.2),
`runs/18_functional_eco.rst` (the first ECO trial),
`runs/19_view_reference.rst` (the views' residuals and reference),
`runs/17_release_1_1.rst` and the earlier records listed in
`runs/README.rst`.

## Targets and results

Each figure names the run that produced it (`runs/README.rst`). The 1.1
column gives release 1.1 (run 41) where it differs.

| Target | Limit | Result, release 1.2 | 1.1 | Run |
|---|---|---|---|---|
| Setup slack, every mode, SS with 5% OCV | 0 ps or more | +94.4 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | +94.7 ps | 46 |
| Hold slack, every mode and corner | 0 ps or more | +12.4 ps, capture at FF (sign-off) | +18.7 ps | 46 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | | 46 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | | 46 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | | 46 |
| Core clock skew, SRAM clock pins included | 80 ps | 59.5 ps at SS, 40.8 ps at FF (own script, sign-off SPEF) | 60.1, 40.7 ps | 46 |
| Port registers from mean arrival | 62.5 ps | 28.2 ps at SS (own script); sign-off clocks check passes | 29.0 ps | 46 |
| Static IR drop at the virus power (35.8 mW) | 2.4% a rail | 1.17% VDD (8.2 mV), 1.08% VSS (7.6 mV) (sign-off) | | 46 |
| Static IR drop at 1.25 times the virus power | 3% a rail | 1.46% VDD, 1.35% VSS (own script) | | 46 |
| Static IR drop at 1.25 times the design point (30% flop toggle) | 3% a rail | 1.97% VDD, 1.87% VSS (estimate, own script) | | 46 |
| SLVT share | 28% of cells | 0% | | 46 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | | 46 |
| Outline and utilization | 1.6:1, 53%, 21,060 to 21,075 um2 | 183.60 x 114.75 um (21,068 um2), 1.600, 52.9% | | 46 |
| Cells | about 50,000 (ceiling 100,000) | 49,969 synthesized | 49,850 | 46 |
| Virus flop toggle | 30% a cycle | 11.4% (open, bound 17.9%) | | 46 |
| Coverage, lines and branches | 90% | 100% and 99.7% | | 46 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30) and 100% (20 of 20); directed mutants of the new logic 21 of 21, one more equivalent | | 46 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16, longest 756 flops, band 649 and 634 | band 633, 632 | 46 |
| Memory BIST on the final netlist | pass and injected failure | 0x1A, 0x12 and 0x92 as expected | | 46 |
| Hand-off views agree, models never optimistic | every rule | `check-views` passes, 0 of 8,850 arcs optimistic | | 46 |
| ECO frozen figures | goals of the configuration | 513 cells added, 332 removed, 0 moved, 1,171 nets rerouted | | 46 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and its mutants of both configurations (release 1.1, and the ECO
of release 1.2 with the patches of `eco/` applied to a copy in
`build/eco/src`), the directed mutants of the ECO's new logic, the
equivalence proof of the resynthesized patched netlist against the patched
RTL, then the flow through placement with its checks, the equivalence proof
of the placed netlist against the RTL, the early sign-off run on the placed
DEF, the self-tests of the project's own checks, the SRAM power views
against the kit's files, the bump feed points against the grid, the parser
check of every document in `doc/` and `runs/`, and the virus run's issue
order on a reordering bank arbiter. It took 17 minutes at 8 threads on the
release commit. `.ci/run` installs the Debian package `python3-docutils`
when it is missing.

`make signoff` rebuilds every result from a clean checkout: the 1.1 layout
to its routed database, the ECO on it (`make eco-layout`), the whole
sign-off of `gavial_dcls_eco1` (`SIGNOFF_FLAGS=--record` records its
figures), then the hand-off views from that run's parasitics, the own
checks, the view check and the drop estimate at the grid's design point, all
on the ECO's layout. It fails while any of them fails. On a clean clone of
the release commit it took 54 minutes at 8 threads. `make signoff-1-1` signs
off release 1.1 alone. `make views VIEW_SPEF_DIR=build/signoff/full/parasitics`
writes the views of the 1.1 layout, and `make view-files FLOW_DIR=build/eco`
those of the ECO's, to `build/handoff` (GDS, abstract LEF, Liberty of func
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
| `rtl/` | Verilog of the block as released in 1.1, one module per file |
| `eco/` | Patches of release 1.2 to the RTL, model and testbench, the ECO's design description, register plan and directed mutants |
| `macros/` | Simulation models of the two SRAM macros |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC for the modes func, shift, mbist and capture |
| `flow/` | Tcl flow, one script per stage, the ECO's stages (`eco_*.tcl`), hand-off views and the drop estimate |
| `tools/` | Tool commands, synthesis script, tool versions |
| `scripts/` | Own checks, view check, pin table, bump feed points, GDS merge, pictures |
| `signoff/` | Sign-off configurations, locked limits, bump points, pending list |
| `doc/` | Specification, interface, integration datasheet, design review, flow, checks, verification, release note |
| `runs/` | Table of runs, their records, layout pictures and IR maps |
| `tests/cases/` | Broken inputs for the self-tests of the own checks |
