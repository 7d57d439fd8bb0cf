=============================
Gavial-DCLS integration notes
=============================

1 Block
=======

Gavial-DCLS is one flat ASAP7 hard block, ``gavial_dcls``, with its pins on
the west, east and south edges. The chip carries sixteen instances, four in
each shader core. Each instance is delivered as GDS, LEF, Liberty, netlist,
SPEF and SDC (section 7). Port behaviour and registers are given in the
interface specification.

2 Clocks and resets
===================

``core_clk`` must be driven at 1.25 ns in functional use and 10 ns for scan
shift. ``ring_clk`` runs at 10 ns and may have any phase relation to
``core_clk``. Both resets are asynchronous and active low, and each may be
asserted alone. The block synchronizes them, so the chip needs no reset
synchronizer of its own. A reset must be held for at least three cycles of its
clock.

3 Links
=======

The west and east links are valid/ready and registered at the block boundary
on both sides of each transfer, so they can abut the decoder and the execution
units directly. The port budgets that the chip must meet are listed below,
counted from the mean clock arrival at the block's port registers.

==============================  ===========  =================================
Ports                           Budget       Side of the chip
==============================  ===========  =================================
``dec_*`` in                    0.500 ns     Decoder, west
``dec_ready`` out               0.500 ns     Decoder, west
``iss_*`` out                   0.625 ns     Execution units, east
``iss_ready`` in                0.600 ns     Execution units, east
``wb_*``, ``br_*`` in           0.600 ns     Execution units, east
``wb_ready``, ``br_ready`` out  0.625 ns     Execution units, east
``fault_flag`` out              0.680 ns     Safety manager
``ring_*``                      4.5 ns       Register ring, south
``scan_*``                      4.5 ns       Tester, shift mode
==============================  ===========  =================================

The decoder must keep the front-end contract of the interface specification
(section 3.2): nothing is sent for a warp past a branch or a ``.pop`` until the
outcome has been sent or the redirect has been seen. The execution units must
send one release for each issued instruction that writes a register and one
outcome for each issued branch, and must be reset with the core domain.

4 Register ring
===============

The ring node passes every flit that is not addressed to it through one
register stage, so the chip's ring latency grows by one ``ring_clk`` cycle for
each instance. ``ring_id`` is tied at chip level to a number that is unique on
the ring. ``ring_in_ready`` and ``ring_out_ready`` must be connected to the
neighbouring nodes, because the node holds flits while it is in reset.

5 Safety
========

``fault_flag`` is sticky and must be routed to the safety manager, which
clears it by a core reset or through ``FAULT_CLEAR``. The category masks should
stay at their reset value of 0 in operation. Error injection and memory BIST
are for start-up and periodic tests, and a BIST request is refused while warps
are diverged or writes are pending, so the scheduler must be drained first.

6 Test
======

``test_mode`` is tied to 0 in functional use. In test mode the ring domain is
clocked by ``core_clk`` and both reset synchronizers are bypassed. The 16 scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have an
inverted output, so the value shifted out of each chain is inverted once for
every cell of odd position, as recorded with each layout in its chain file.

7 Power
=======

The block is fed from the chip's bump array over its M8 and M9 mesh, at a
50 um pitch, VDD and VSS alternating, with the first VDD bump 25 um in from the
block's lower-left corner. Every instance must be placed on that phase. The
static drop inside the block is held to 2.4% at the virus power, so a drop of
3% at 1.25 times that power is reached only with no drop above the block.

Each bump pad lands on the M9 straps of its own net. The straps are 2 um
wide and alternate every 3 um, VSS at 6.5 um and VDD at 9.5 um from the
block's lower-left corner and every 6 um after, so that each 16 um pad covers
two or three straps of its net. With the specification's SRAM power the
block's own drop at the virus power is 1.26% on VDD and 1.12% on VSS (run 21
in ``runs/README.rst``). With the SRAM models' own power tables added, as the
sign-off analyses it, the drop is 3.29% and 2.63% (run 22).
