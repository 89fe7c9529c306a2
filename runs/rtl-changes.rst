RTL changes after the freeze
============================

The RTL is frozen at commit 2cc1189, the RTL that runs tile-05 and top-28 laid out and
that both levels' sign-off runs read. The last changes before the freeze came from the
runs of the first full pass:

=========================================  =====================================  ==========
Change                                     Reason                                 Run
=========================================  =====================================  ==========
tile ready and overflow bits registered    tile reset to ``hrdata`` across the    top-17
before the slot counter and ``STATUS``     strip, -289 ps on global-route wires
quad nodes in one compare level            two compare levels and a wire in one   top-18
                                           cycle, -242 ps
step's key reduction one cycle after the   root cycle left to the root compare    top-19
root (step registered in cycle 6)
design assertions wait until a reset has   gate-level runs from random and        sign-off
been seen                                  all-ones starts failed at 1 ns         of tile-04
=========================================  =====================================  ==========

From the freeze on, each change to ``rtl/`` gets a row below with the report, review
finding or failing test that asks for it, and the runs that check it.

=========================================  =====================================  ==========
Change                                     Reason                                 Run
=========================================  =====================================  ==========
(none)
=========================================  =====================================  ==========
