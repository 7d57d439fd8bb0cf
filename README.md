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

![Routed layout (run 22)](runs/final.png)

The design is **not signed off**. The full sign-off run on the routed GDS
(run 22) ends OPEN: every check passes except the items listed in
`signoff/pending`, which are the IR drop at the power that sign-off analyses
and the port budgets and capture mode that the locked limits do not cover.

## Targets and results

Each figure names the run that produced it (`runs/README.rst`). All layout
figures come from the layout built from commit 4f0fa60.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup slack, every mode, SS with 5% OCV | 0 ps or more | +75.6 ps, worst of func, mbist, shift and capture at SS, TT and FF (sign-off) | 22 |
| Hold slack, every mode and corner | 0 ps or more | +18.8 ps at FF (sign-off) | 22 |
| Throughput | 800 M warp instr./s | 800 (`bench_issue_mips`) | 22 |
| Issue latency | 8 cycles | 6 (`bench_issue_latency_cycles`) | 22 |
| Fault latency | 5 cycles | 4 (`bench_fault_latency_cycles`) | 22 |
| Core clock skew, SRAM clock pins included | 80 ps | 71.5 ps at SS, 44.6 ps at FF (own script, sign-off SPEF) | 22 |
| Port registers from mean arrival | 62.5 ps | 30.6 ps at SS (own script); sign-off clocks check passes | 22 |
| Static IR drop, 3% at 1.25 times virus power | 2.4% at virus power | 3.29% VDD, 2.63% VSS at the 72.0 mW that sign-off analyses (open); 1.26% and 1.12% at the specification's SRAM power, 31.9 mW | 20, 21 |
| SLVT share | 28% of cells | 0% | 22 |
| Copy separation | 5 um | 11.07 um cell to cell, routed | 22 |
| Outline and utilization | 1.6:1, 53% | 183.60 x 114.75 um (21,068 um2), 1.600, 52.9% | 22 |
| Cells | about 50,000 (ceiling 100,000) | 49,850 synthesized, 49,483 counted by sign-off | 22 |
| Virus flop toggle | 30% a cycle | 6.3% (open, see `signoff/pending`) | 22 |
| Coverage, lines and branches | 90% | 100% and 99.7% | 22 |
| Mutants, all and control | 85% and 70% | 97% (29 of 30) and 100% (20 of 20) | 22 |
| Scan shift through 16 chains, final netlist | every chain | 16 of 16 | 22 |
| Memory BIST on the final netlist | pass and injected failure | both as expected | 22 |

## Status

Closed: the specification and interface, the design review with both
readings, the reference model, the RTL at full size (20 warps, ten SRAMs),
the testbench with its twelve runs, coverage and mutants, the constraints of
the modes func, shift, mbist and capture, and the flow from synthesis to a
routed GDS and the hand-off views (LEF, Liberty and SPEF at three corners,
netlist, SDC of every mode). On the routed layout, sign-off passes timing in
every mode and corner, clocks, electrical rules, crossings, equivalence, the
gate-level bench, routing, DRC, LVS and the power grid. The own checks pass
for scan shift, unknown values, memory BIST, clock skew, SLVT share, copy
separation and the outline.

Open, each with its figure in `signoff/pending`:

- IR drop at the power that sign-off analyses. Sign-off adds the
  specification's SRAM power to the power tables of the kit's SRAM models,
  which already give 4.3 mW for each 64x64 macro under the virus load, so it
  analyses 72.0 mW where the specification's figures give 31.9 mW. At the
  specification's figures (`make ir-spec-power`) the drop is 1.26%.
- The ring readies (`ring_in_ready`, `ring_out_ready`) and the capture mode,
  which the locked limits give no budget and no clock.
- The virus flop toggle rate (6.3% against 30%), which the per-warp state of
  the planned registers cannot reach.

RTL freeze is declared at commit a4649f6 (`runs/08_first_full_pass.rst`).
The outline that 53% utilization gives is 183.60 um by 114.75 um, a die area
(`die_area_um2`) of 21,068 um2. Later RTL changes need a reason from a
report, a review or a failing test.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench and its mutants, then the flow through placement with its checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed DEF and the self-tests of the project's own checks.

`make signoff` rebuilds every result from a clean checkout: the layout to
GDS and the hand-off views, the whole sign-off, the IR run at the
specified SRAM power and the own checks. It fails while any of them fails.
Run on a clean clone of commit 2cba944, it took about 70 minutes, matched
the recorded figures and ended with exit code 2 on the two open own checks
(toggle rate and IR map at the analysed power).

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
| `flow/` | Tcl flow, one script per stage |
| `tools/` | Tool commands, synthesis script, tool versions |
| `scripts/` | Own checks, GDS merge, layout picture, stage stamps |
| `signoff/` | Sign-off configurations, locked limits, bump points, pending list |
| `doc/` | Specification, interface, design review, flow, checks, verification |
| `runs/` | Table of runs, their records, layout picture and IR maps |
| `tests/cases/` | Broken inputs for the self-tests of the own checks |
