=====================
Run 01 and 02: sizing
=====================

1 Purpose
=========

``NUM_WARPS`` is set once from the first synthesis, within 12 to 20, to bring
the block nearest the specification's estimate of 50,000 cells. The ten macros
stay as they are, and the per-warp depths follow.

2 Runs
======

The RTL at the commit that first held every unit was synthesized at the slow
corner with the project's synthesis script, once with the default of 16 warps
and once each with the parameter set to 18 and 20. The cell counts below are
those that synthesis reports, buffers and registers included.

=======  ======  =========  ===========  ============================
Warps    Cells   Registers  Area um2     Slack estimate
=======  ======  =========  ===========  ============================
16       43,115  10,120     9,683        +4 ps
18       46,163  10,962     10,179       0 ps
20       49,988  11,841     10,749       +3 ps
=======  ======  =========  ===========  ============================

3 Decision
==========

20 warps come nearest 50,000, so ``NUM_WARPS`` is 20. Each instruction SRAM
then holds five warps of 12 entries, each warp has 13 stack levels (one in
flops and 12 in the SRAM), and warp numbers 20 to 31 are protocol errors. The
full flow's synthesis of the finished RTL at 20 warps gave 49,925 cells, of
which 11,843 are registers.
