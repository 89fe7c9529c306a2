Power run 12: the tile's stage enables laid out, and the top's node group gates tried
=====================================================================================

The four tile enables of *Power run 11* were laid out with the top of release 1.3, and
the top's 16 node group gates were laid out on top of them. The tile enables stay in
the design. The node group gates were withdrawn.

The tile's clock against the top
--------------------------------

The new RTL grew the synthesized tile from 3,683.6 to 3,692.6 um2, which the floorplan
rule would have widened by two sites and a rail pair. The floorplan now keeps release
1.3's outline (58.11% starting utilization). The clock tree changed all the same, and
the top proved sensitive to where the tile's registers are clocked. Its tree and repair
are tuned to release 1.3's tile (tile-28: flops at 299.3 ps mean at SS, request and
accept outputs from 277.8 ps), and each of thousands of request paths into the quad
registers has only a few picoseconds of hold to spare. Every run below went to the
flow's final report at 7 or 8 threads.

========  ==================================  ============================================
Run       Layout                              Result (flow final report; setup at SS, hold
                                              at FF)
========  ==================================  ============================================
tile-29   root target 311 ps                  flops 312.8 ps mean, outputs from 287.9
top-59    tile-29, top of release 1.3         before the ECO -42.5 ps setup, -19.9 ps
                                              hold; ECO stopped, hold repair out of
                                              buffers
top-58    tile-28, node group gates           -9.5 ps setup (one end), +6.9 ps hold
top-60    tile-29, node group gates           -19.2 ps setup after the ECO
tile-30   root target 303 ps                  296.0 ps mean, outputs from 270.4
top-61    tile-30, node group gates           9,796 hold buffers at the tree stage, -55.2
                                              ps setup after the ECO
tile-33   target 311 ps, outputs 26 ps early  311.0 ps mean, outputs from 289.1
top-62    tile-33, node group gates           -49.7 ps setup after the ECO
tile-34   target 298 ps, outputs 14 ps early  287.9 ps mean, outputs from 273.4
top-63    tile-34, node group gates           stopped in global route
tile-35   target 304 ps, chain buffer sized   297.7 ps mean, outputs from 275.0
          for it, outputs 17 ps early
top-65    tile-35, node group gates           -0.0 ps setup, +14.2 ps hold
top-66    tile-35, top of release 1.3         +13.8 ps setup, +16.1 ps hold
========  ==================================  ============================================

A chain buffer at the tile's clock root adds about 20 ps, so the chain could land the
mean only 10 ps either side of its target (tile-29 to tile-34). Tiles later than
release 1.3's missed setup on the request paths into the top, and earlier ones drew
thousands of hold buffers onto the same paths. The chain's buffers now take, each in
turn, the size from BUFx2 to BUFx6f that brings the mean nearest the target
(``flow/sch_tile/root_delay.tcl``: one BUFx4, 277.8 to 302.1 ps at the tree stage of
tile-35), and the outputs launch 17 ps ahead of the mean instead of 20. Tile-35 then
clocks its flops within 1.6 ps of tile-28 and its outputs within 2.8 ps. The tile's
winners are also repaired 55 ps past their budget instead of 40 ps, for the winner
wire to tile 0 that top-58 missed by 9.5 ps. Tile-35 closes its flow at -1.4 ps setup
(SS, the request outputs against their budget from the mean arrival, as tile-28 at
-0.0) and +4.4 ps hold (FF). Runs tile-31 and tile-32 were tile trials whose clocks
were no nearer, and were not taken to the top. Top-64 repeated top-58 with a region
rule that turned out to change nothing, and gave its figures to the last digit.

Power
-----

``make -f tools/power.mk power-top breakdown`` on tile-35 with top-65 and with top-66,
with the runs and windows of release 1.3. Standard cells at TT, mW:

========================================  ===========  ======================  ====================
Figure                                    release-1.3  top-65 (node groups)    top-66 (tile only)
========================================  ===========  ======================  ====================
full                                      23.02        24.07                   23.20
load30                                    10.94        10.31                   10.40
idle                                      2.09         2.38                    2.03
load30/full (limit 45%)                   47.51%       42.85%                  44.83%
idle/full (limit 15%)                     9.08%        9.88%                   8.77%
tile request and accept stage clock pins  0.386        0.147                   0.147
(load30)
tree behind a tile gate and one more      0.686        0.364                   0.364
gate (load30; tiles and top)
tile trunks (every cycle of an awake      1.028        1.393                   1.387
tile)
top's free clock tree                     0.829        1.121                   0.806
========================================  ===========  ======================  ====================

The tile enables took 0.54 mW off the 30% load, against the 0.99 mW estimated. The
stage and status registers' clock pins and the trees behind the stage gates fell as
estimated (0.24 and 0.32 mW at load30 in the tiles). What the estimate did not foresee
is that tile-35's tree has 33 buffers from the clock pin to the tile's own gates, where
tile-28 had 26, and that part runs in every cycle of an awake tile: the tile trunks
rose by 0.36 mW at both loads. Full load rose by 0.18 mW: besides the trunk, the tiles'
logic (0.17 mW) and port buffers (0.13 mW) drew more, and the stages' clock pins 0.10
mW less. With release 1.3's full load the ratio would be 45.17%, so the ratio of record
falls partly because the full load rose, in the trunk that the rebuilt tree made longer
and not in any new cell. The tree's trunk was not tuned in this session.

The node group gates took a further 0.08 mW off the 30% load, but their tree in front
of the 16 gates and behind them, and the top's free tree to reach them, raised full load
by 0.88 mW and idle by 0.35 mW. They lower the ratio only through the full load, so they
were withdrawn. The release keeps the tile enables with the top of release 1.3 (top-66).
