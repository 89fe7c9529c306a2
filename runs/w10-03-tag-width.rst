Runs tile-03, top-15 and flat-02: tag width 10
==============================================

The first synthesis of both levels at W = 12 gave 32,662 cells for the tile and 21,062
for the top's own logic (16 SRAMs and 8 tile boxes included), 282,358 cells for eight
tiles and the top. The planned total is 234,000, and the architecture allows W from 10
to 14. A trial synthesis at W = 10 gave 29,477 and 19,621, 255,437 in all, which is the
nearest, so the package now sets W = 10. The same change gives the count field 10 bits
(1,023 cells per class queue), which the interface states as the ingress limit.

These runs took the W = 10 RTL (commit 3ca3892) through ``make tile-place tile-views``,
``make top-place`` and ``make -f tools/flat.mk flat-timing``. Slack is at the slow
corner with the functional constraints (5% OCV, 35 ps setup uncertainty, ideal clocks).

========================================  ==============  ==============
Figure                                    W = 12          W = 10
========================================  ==============  ==============
tile synthesis: cells, flops              32,662, 4,511   29,287, 4,101
top synthesis: cells, flops               21,062, 2,527   19,370, 2,381
tile die (um)                             82.6 x 106.9    78.0 x 101.0
tile placed cells (no taps)               35,183          31,585
tile utilization (%)                      55.5            55.5
tile worst / total slack (ps)             +2.7 / 0        -2.5 / -2.5
top die (um)                              770.7 x 164.2   736.1 x 157.7
top placed cells (19,206 buffers)         41,750          39,497
top worst / total slack, placed (ps)      -35.6 / -1,144  -39.8 / -270
top worst slack, global route (ps)        -329.5          -289.0
global route overflow (tracks)            170             181
flat worst / total slack, placed (ps)     -49.1 / -4,826  -46.7 / -6,496
SLVT share (%)                            0               0
========================================  ==============  ==============

The W = 12 column is from runs tile-02, top-14 and flat-01.

The tile's worst path is the request output (``acc_valid`` and ``req_*``), which has
126 ps inside the tile by its budget and needs a flip-flop, the inverter behind the
kit's inverting flop and a port buffer. The flat run's worst path is ``slot_step``
from its register at the strip's centre into the lead commit of tile 7, 375 um away::

   u_match.slot_step[1]$_SDFFE_PP0P_/CLK (DFFHQNx1_ASAP7_75t_L)
   ...
   u_tile_7/g_input[3].u_row.g_group[1].u_group.leads[13]$_SDFF_PP0_/D   -37.4 (VIOLATED)

The tile's budget gives ``slot_*`` 300 ps from the top, and the wire alone takes about
450 ps at the slow corner. The flat run also reports 1,818 nets without parasitics,
the ports of the tile copies, so its figures are slightly optimistic.

Placed slack is within the -55 ps aimed at for this stage on both levels and flat. The
global route is not: every path that crosses much of the strip in one cycle loses 150
to 300 ps on routed wires (the configuration bus and its read data, the BIST port,
``slot_step`` and the winner broadcast), and the top has 181 tracks of overflow. These
are the next work, together with the clock trees, and are listed in ``signoff/pending``.
