Power run 05: the tile's clock gates gathered at its core's centre (trial)
==========================================================================

This is the second attempt at the 30% load ratio. It was laid out and measured as a
trial beside the release run and is not in the signed-off layouts of release 1.0, which
keep the tree of layout tile-07 (see `Not adopted`_).

Cause
-----

Run power-04's breakdown, read again with the clock-tree buffers split by the nearest
gate above them (``scripts/power/breakdown.tcl``, lines ``treepart``), shows where the
clock power that does not fall with load sits, in mW, whole design:

=============================================  ======  ======  =====
Clock-tree buffers and inverters               full    load30  idle
=============================================  ======  ======  =====
ahead of every gate (the top's free clock)     1.10    1.10    1.10
behind a tile gate, ahead of the group gates   5.28    5.28    0.01
behind a register-group or SRAM gate           4.36    2.77    0.03
all                                            10.74   9.14    1.13
=============================================  ======  ======  =====

Of the second row, 4.90 mW lie in the tiles: 87 buffers a tile between the tile's clock
pin and its 114 gates, which run in every cycle of an awake tile. The tile gates at the
top were open in 100% of the cycles of both the full and the 30% load run. Placement
puts each gate beside the registers it feeds, so this part of the tree spans the whole
tile, and the builder's balancing buffers sit in it as well.

Change
------

``flow/sch_tile/gate_cluster.tcl`` gathers the 114 gates in a block of 6 x 19 around the
core's centre after placement and before the tree is built, and legalizes them. The
tree hook sources it only when ``TILE_GATE_CLUSTER=1`` is given on make's command line.
The wires from the gates out to their registers then lie behind the gates.

Runs
----

* Tile, run tile-08c: ``make -f tools/tools.mk tile-final TILE_GATE_CLUSTER=1 CPUS=8-13
  THREADS=6``, from synthesis. A second run from an empty folder gave the same netlist
  and DEF byte for byte.
* Power, run power-05: ``make -k -f tools/power.mk ir-tile ir-top breakdown
  TOP_BUILD=<top-39's folder> CPUS=8-13 THREADS=6``, the tile of tile-08c in all eight
  places inside the routed top of run top-39, with the same bench windows as power-04.
* Top, run top-40c: ``make -f flow/desna_sch/top.mk top-final`` on the views of
  tile-08c, 6 threads.

Results
-------

Tile, flow's final report at SS (functional mode), tile-07 against tile-08c:

=================================  =================  =================
Figure                             tile-07            tile-08c
=================================  =================  =================
setup / hold at SS (ps)            +0.3 / +12.7       +3.2 / +24.4
hold at FF (ps)                    +4.8               +8.5
clock buffers                      721                261
insertion at SS (ps), mean         246 to 320, 311    201 to 274, 255
placed cells                       34,111             33,216
utilization, routed                66.2%              64.3%
=================================  =================  =================

Standard-cell power in mW, whole design (power-04 against power-05):

=============================================  ==============  ==============
Figure                                         power-04        power-05
=============================================  ==============  ==============
full                                           28.83           24.75
load30                                         16.32           12.88
idle                                           2.84            2.80
load30/full (limit 45%)                        56.60%          52.04%
idle/full (limit 15%)                          9.85%           11.32%
tiles alone, load30/full                       58.97%          53.24%
tile trunk (behind the tile gates), load30     4.90            2.30
tile buffers behind group gates, load30        2.08            1.29
IR drop of the tile, full load                 0.146%          0.170%
=============================================  ==============  ==============

The trunk fell from 87 buffers a tile to 28, and from 4.90 to 2.30 mW. The idle ratio
rose because the full load fell while the idle power, which is mostly the top's free
clock, stayed.

Not adopted
-----------

On the views of tile-08c the top's tree put the tiles' registers about 25 ps ahead of
the top's own (tile pins at 238 ps, tile insertion 255 ps, top registers at a mean of
519 ps, all at SS, within the builder's 40 ps bound), and the tile's pins ask for 40 to
58 ps more setup than in tile-07's views, since its clock is that much shorter. After
the ECO two ends missed at SS: the slot step from ``u_match`` into tile 0 by 9.5 ps and
one quad register by 3.8 ps (top-40c). A second top run asked the builder for 25 ps more
latency at the eight tile clock pins, built as skew (``TILE_CLOCK_LATENCY_PS=25``, run
top-41c, 8 threads). With a latency set on pins the builder plans no skew of its own;
the tree's latency at the registers went from 256 to 539 ps (top-40c) to 370 to 611 ps,
and after routing setup missed by 160.6 ps with 265 tracks of global-route overflow
left, so the run was stopped there. Flat timing and sign-off were not run on the trial. Release 1.0 was already running from a clean clone of the earlier commit, so
the trial stays outside it.

What still limits the ratio
---------------------------

With the trunk at 2.30 mW, the parts of the 30% load that run in every cycle are the
tile trunks, the top's free clock (1.10 mW, 166 buffers to the bus slave's 536 flops,
the slot control and the gates) and the tile gates' branches at the top (0.37 mW), 3.77
of the 12.88 mW; the bus slave's flops take 0.59 mW more at every load. At today's full
load, 45% needs the 30% load at 11.14 mW. The next attempt must therefore stop the
tile's clock in the cycles in which none of its gates opens (a tile gate whose enable is
the union of its group gates' enables, one cycle ahead), and move the builder's
balancing below the gates; the top then needs its tree to hold the tiles' registers
back to its own mean. Neither was tried here.
