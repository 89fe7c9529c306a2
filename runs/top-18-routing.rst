Top runs 18 to 28: clock tree, routing and GDS of the top
=========================================================

These runs took the top from the placement of run top-17 to a routed, filled database
and its GDS, with ``make -f flow/desna_sch/top.mk top-final`` on cores 0 to 7 (eight
threads). The whole flow of the top runs in 10 to 20 minutes. Runs 18 to 20 were judged
at the global route of the placement report, runs 21 on through the clock tree and
routing. Slack is at SS with the functional constraints, in ps.

Register stages and the quad nodes
----------------------------------

Run top-17's worst path (-289 ps on the global route) ran from a tile reset register
through the AND of all ``tile_ready`` bits into ``STATUS`` and ``hrdata``. Commit
2cc1189 takes the ready and overflow bits through a register of their own, and the
slot counter uses a local copy of the tile resets (top-18). The quad nodes of the
reductions then led, with a tree of two compare levels and the wire between them in
one cycle. Each quad now compares its four leaves at once (top-19), and the step's key
reduction moved one cycle behind the root.

=================================  ==========  ==========  ==========  ==========
Figure                             top-17      top-18      top-19      top-20
=================================  ==========  ==========  ==========  ==========
placed worst / total slack         +5.1 / 0    +11.0 / 0   -7.6 / -44  +70.8 / 0
global route worst slack           -289.0      -241.9      -196.4      -258.9
global route total slack           -97,795     -95,619     -47,621     -50,722
overflow (tracks)                  511         119         131         532
=================================  ==========  ==========  ==========  ==========

Run top-20 reserved 300 ps of every cycle in synthesis for the wires it can't see
(``flow/desna_sch/synth.mk``). That sped up the bus slave's paths but not the quads,
whose compare synthesis still takes as met, and it added 1,400 cells. The reserve was
kept, since the bus slave's read data then left the top of the list.

Useful skew at the quads
------------------------

Runs top-21 and top-22 clocked the 1,024 quad registers 150 and 100 ps late, since the
root cycle had time to give once the step's reduction had left it. Behind the tree, hold
then failed at 1,855 and 1,839 endpoints, mostly the tiles' request paths into the
quads, and hold repair stopped at its buffer limit after 9,911 and 9,871 buffers. The
hold buffers sit at the quads' inputs, so they also delayed the setup paths they were
meant to help. The skew was dropped (top-23), which gave +16.1 ps setup and +15.7 ps
hold behind the tree.

Repairs on routed wires
-----------------------

Run top-21's global route ran the stock design repair, which buffered 59,418 nets with
72,085 buffers: every long net and every net into or over a tile, most of them within
their limits. Run top-23 skipped it and routed clean, at -90.7 ps and -12,251 ps total.
The repair on extracted wires behind the detailed route then buffered 11,008 nets for
the same reasons, and the routes of the new cells overflowed by 32,978 tracks. From run
top-24 on that repair runs without its design part. It undid its own first round in
each run, so the routed slack is what the tree and the global route give.

Rails against the tile's abstract
---------------------------------

The tile's abstract blocks every layer up to M6 over the whole tile. The router's final
check in run top-24 found 12,595 shorts between that blockage and the ends of the top's
M1 and M2 rails at the tiles' east and west edges. An abstract that keeps its own shapes
near the edges (runs top-25 and top-26) shut in 32 and then 8 of the tiles' pins. The
blockage was kept, and the rows now end one site short of each macro (top-27), which
left 33 shorts, the rails along the tiles' north and south edges. The abstract's M1 and
M2 blockages are pulled in by 36 nm at those edges, once a finer abstract has shown no
tile metal that close (top-28). Run top-28 routed with no router violation.

Run top-28
----------

=============================================  =====================================
Figure                                         top-28
=============================================  =====================================
setup worst / total slack, SS                  -132.0 / -30,952.1
hold worst slack, SS / FF                      +24.8 / +3.9
router violations                              0
global route overflow (tracks)                 106
top cells, routed (of them buffers)            42,502 (19,179)
utilization of the core, with the macros       65.8%
clock arrival at the top's flops, SS           299 to 617 ps, mean 582 ps
pins past their slew or load limit             23 (the scan-enable tree)
=============================================  =====================================

The worst paths are the configuration read data gathered from the far tiles into
``hrdata``, the quads, and the winner registers::

   u_bus_slave.rdata_returned[69]$_DFF_P_/CLK              621.9
   _31082_/Y (AND4x1_ASAP7_75t_L)                   96.0    860.1
   five BUFx2 repeaters                            415.6   1263.2
   _31083_/Y (AND5x1_ASAP7_75t_L)                  110.4   1373.6
   ...
   u_bus_slave.hrdata[5]$_DFFE_PP_/D                        1718.7
   clock at hrdata[5]                                       1630.2 - 35.0 + 6.6
   slack (VIOLATED)                                         -132.0

Two causes show. The tree clocks the bus slave in the west end about 100 ps before the
flops beside the far tiles (the top's flops see the clock from 299 to 617 ps, against
a skew bound of 40 ps that the tree builder did not hold over the strip). And the long
wires were repeated with BUFx2 cells for slew at placement, which no later step
resized once the design repair was left out. Neither was fixed here, and no ECO stage
was run on the routed database, because the repair on extracted wires had undone its
own rounds and the misses are far beyond what an ECO can mend.
