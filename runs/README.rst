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
====  ==========================  ===========  ========  ======  ======  ========  =====  =========  ==========================
