# Gavial-DCLS

Gavial-DCLS is the dual-core-lockstep warp scheduler of an ASIL-D automotive
GPU, one flat ASAP7 block (`gavial_dcls`) at 800 MHz. A primary scheduler and
a shadow copy running two cycles behind take the same decoded instructions on
the west edge. Each copy holds 20 resident warps of 32 threads, with an
instruction buffer in four 64x64 two-port SRAMs, a divergence stack in one
256x64 SRAM, a four-slot scoreboard per warp and oldest-ready selection that
issues one warp instruction per cycle on the east edge. A comparator matches
the delayed primary against the shadow and raises `fault_flag`. A register
ring on its own clock sets fault masks, error injection and memory BIST.

![Layout after clock tree, repair and global routing (run 06)](runs/placed.png)

The design is **not signed off**. The layout has been taken through clock
tree synthesis, timing repair and global routing. Detailed routing, GDS and
the full sign-off run are open.

## Targets and results

Each figure names the run that produced it (runs/README.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup slack, every mode, SS with 5% OCV | 0 ps or more | +30 ps func at global route (router's estimate); sign-off timing not run | 06 |
| Hold slack, SS and FF | 0 ps or more | +19.6 ps at FF after repair on global routes (estimate) | 06 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | bench |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | bench |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | bench |
| Core clock skew | 80 ps | 56.1 ps at SS after the tree (flow report) | 05 |
| Port registers from mean arrival | 62.5 ps | 23.7 ps (flow report) | 05 |
| Clock pin slew at TT | 60 ps | 51.8 ps (flow report) | 05 |
| SLVT share | 28% of cells | 0% | 05 |
| Copy separation | 5 um | 11.07 um cell to cell, placed | 03 |
| Outline and utilization | 1.6:1, 53% | 183.60 x 114.75 um, 1.600, 52.9% | 03 |
| Cells | about 50,000 (ceiling 100,000) | 49,925 synthesized, 64,826 after repair | 02, 06 |
| Static IR drop at virus power | 2.4% | not run | - |
| Virus flop toggle | 30% a cycle | see signoff/pending | - |
| Coverage, lines and branches | 90% | 100% and 99.7% | bench |
| Mutants, all and control | 85% and 70% | 93% (28 of 30) and 100% (20 of 20) | bench |

## Status

Closed: the specification and interface, the design review with both
readings, the reference model, the RTL at full size (20 warps, ten SRAMs),
the testbench with its twelve runs, coverage and mutants, the constraints of
the modes func, shift, mbist and capture, and the flow from synthesis through
clock tree, repair and global routing. The placed design meets the floorplan
and scan targets, and its netlist is proved equal to the RTL.

Open, each with its figure in `signoff/pending`: detailed routing, GDS and
the full sign-off run with IR drop; the reset crossing check, which fails
because synthesis built the test-mode reset bypass with a consensus term; the
ring readies and the capture mode, which the locked limits do not cover; and
the virus toggle rate. Figures come from runs on the RTL of commit f642b17, and the run
numbers refer to `runs/README.rst`. The bench figures are from the sign-off
command's bench run of that commit.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and its mutants, then the flow through placement with its checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed DEF and the self-tests of the project's own checks.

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
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | Tcl flow, one script per stage |
| `tools/` | Tool commands, synthesis script, tool versions |
| `scripts/` | Floorplan check, layout picture, stage stamps |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification, interface, design review, flow, verification |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Broken inputs for the self-tests of the own checks |
