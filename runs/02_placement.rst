==================================
Run 03 and 04: placement, 20 warps
==================================

1 Result
========

The flow took the 20-warp netlist through floorplan, power grid, scan swap,
global placement, chain stitching and detailed placement. The outline came
out at 183.60 by 114.75 um (core 181.44 by 112.59 um), aspect 1.600, with the
synthesized area at 52.9% of the core and 59.2% after placement. The placed
timing below is from the router's timer with ideal clocks and the SRAMs'
typical views.

=======  ==========  ==========  =========  =========
Mode     Setup SS    TNS         Hold SS    Hold FF
=======  ==========  ==========  =========  =========
func     +93.0 ps    0           +35.2 ps   +3.6 ps
mbist    +93.0 ps    0           +35.2 ps   +3.6 ps
shift    +5101 ps    0           +20.5 ps   +3.6 ps
=======  ==========  ==========  =========  =========

The worst func path runs 20 cells deep inside the stack unit, from
``u_primary.u_stack.entry0_warp[4]`` to ``u_primary.u_stack.access_code[63]``.
The floorplan check passed every rule: 11.07 um between the copies cell to
cell, every macro in place and orientation, 409 pins on their sides, and 16
chains (7 of 755 or 756 flops in each copy, 2 of 632 or 633 in the band).

2 Early sign-off
================

The early sign-off run on the placed DEF passed lock, placement, exceptions
and constrained, and failed sdc on two ports only:

.. code-block:: text

   fail input_delay/func: ring_out_ready: no [[timing.port]] gives input_ns (the SDC has [0, 4.5] ns as written at SS)
   fail output_delay/func: ring_in_ready: no [[timing.port]] gives output_ns (the SDC has [0, 4.5] ns as written at SS)

The ring readies were added to the interface after the limits were set, and
the locked limits give them no budget in their direction. The SDC gives them
the ring's 4.5 ns, and the four items stand in signoff/pending.
