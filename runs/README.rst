================
Gavial-DCLS runs
================

1 Table of runs
===============

Every run that decided something is listed below, newest last. Slacks are in
picoseconds at the slow corner (setup) and the fast corner (hold), func mode
unless stated. Area is the synthesized area of standard cells and macros. A
dash means that the stage was not reached.

====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================
No.   Run                         Stage        WNS       TNS     Hold    Overflow  DRC    Area um2   Record
====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================
01    Trial synthesis, 16 warps   synthesis    +4 est.   0       -       -         -      9,683      ``01_sizing.rst``
02    Trial synthesis, 20 warps   synthesis    +3 est.   0       -       -         -      10,749     ``01_sizing.rst``
03    Placement, 20 warps         placed       +93       0       +3.6    -         -      10,807     ``02_placement.rst``
04    Early sign-off, placed      placed       -         -       -       -         -      10,807     ``02_placement.rst``
05    Clock tree and repair       repaired     +71.0     0       +24.4   -         -      12,961     ``03_back_end.rst``
06    Global route and repair     global rte   +30.1     0       +19.6   0         -      12,961     ``03_back_end.rst``
====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================

2 Pictures
==========

``placed.png`` shows the layout of run 06 after global routing, drawn with
the flow's picture script at 720 pixels and reduced to a 64-colour palette by
``scripts/png_palette.py``. The primary copy fills the north half, the shadow
the south half, and the common band runs between them.
