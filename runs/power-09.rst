Power run 09: finer lead gates, node gates per output and once-a-window stages (withdrawn)
==========================================================================================

After run power-08 (47.60%), the largest parts of the 30% load that still ran by slot
phase were the tiles' tag-lead registers (clock pins 0.686 mW at load30, 0.785 at full)
and the top's reduction registers (u_match clock pins 0.705 and 0.851 mW, and the tree
behind their gates about 0.65 mW). Two measurements on the RTL testbench in the power
windows, with a probe bound into the bench (not kept):

========================================================  ========  ========
Share of loads that a finer gate would have to take        load30    full
========================================================  ========  ========
lead gate per group of eight VOQs (as built)               94.6%     100%
lead gate per half group of four VOQs                      76.1%     not run
lead gate per pair of VOQs                                 50.9%     not run
lead gate per VOQ                                          29.3%     94.9%
quad node window cycles with a valid request or node       7.5%      94.5%
========================================================  ========  ========

The changes were reviewed before their RTL (*Design review*, findings 50 to 58 and the
review of once-a-window stages). Every run below is the tile or the top at the pinned
8 threads.

Runs
----

=========  =====================================================  ============================
Run        Change                                                 Outcome
=========  =====================================================  ============================
tile-20    a lead gate per VOQ behind the row gate (238 gates)    setup -0.2 ps SS, hold
                                                                  +0.8 ps FF, 473 tree
                                                                  buffers, die 75.384 x
                                                                  97.740 um = 7,368 um2, past
                                                                  the 7,300 limit
tile-21    a lead gate per VOQ behind a commit gate per row       setup -8.6 ps, hold +2.8 ps,
                                                                  368 buffers, 7,363 um2
top-48     top on tile-21, 64 quad gates on the free clock        die 715.824 x 155.520 um;
                                                                  ECO stopped (hold repair
                                                                  out of buffers), setup
                                                                  -207.9 ps before it
tile-22    a lead gate per half group behind the commit gate      setup -4.5 ps, hold +3.2 ps,
           (146 gates)                                            436 buffers, 74.898 x 97.200
                                                                  um = 7,280 um2
top-49     top on tile-22, quad gates behind the node gate        enables pulled into the root
                                                                  window, placement -8.0 ps,
                                                                  stopped in routing
top-50     as top-49, enables kept in the strip                   global route 2,877 edges over
                                                                  (649 short); routing ended
                                                                  with shorts, no extraction
tile-23    as tile-22 (same DEF)
top-51     top on tile-23, no quad gates, reduction stages        global route 193 edges over;
           that load once a window                                154 router markers at two
                                                                  SRAM columns; setup -12.1 ps
                                                                  SS, hold +16.3 ps FF
power-09   tile-23 and top-51                                     see below
tile-24    tile-22 without five front gates                       synthesis 3,689.6 um2, die
                                                                  7,280 um2 (stopped)
=========  =====================================================  ============================

Power-09 (standard cells at TT, against power-08):

=============================  ==============  ==============
Figure (mW)                    power-08        power-09
=============================  ==============  ==============
full                           22.76           22.04
load30                         10.83           11.06
idle                           2.11            2.68
load30/full                    47.60%          50.17%
tiles, top at load30           6.80, 4.03      7.74, 3.32
tiles, top at full             14.16, 8.60     15.57, 6.47
tag-lead clock pins, load30    0.686           0.560
one-gate tile tree, load30     0.644           1.165
=============================  ==============  ==============

What it decided
---------------

The half-group lead gates saved 0.13 mW of clock pins at 30% load, but the tile's tree
grew from 277 to 436 buffers and the tiles drew 0.94 mW more. The once-a-window stages
took 0.71 mW off the top at 30% load and 2.13 mW at full load, because the clearing
loads were also the reduction's data toggles under traffic, so they lowered the ratio's
denominator more than its numerator. The quad gates did not route in the reduction
strips. A tile even one site wider than tile-19 moves the top's SRAM columns against the
M4 tracks (run top-51), and the synthesized area is not predictable to that site
(removing five gates grew it by 4 um2, tile-24). All three were withdrawn, and the
release keeps the RTL of run power-08.
