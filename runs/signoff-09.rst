Run signoff-09: the tile of run tile-40 and the top of run top-82
=================================================================

The sign-off command ran on the layouts of runs tile-40 (commit 56e9a0a, the tile of
run signoff-08) and top-82 (commit 632a79f): ``signoff run signoff/sch_tile.toml
--record`` with 4 cores, then ``signoff run signoff/desna_sch.toml --record`` with 5,
and ``make -k own-checks`` and ``make handoff`` beside them. The top's first run failed
only on its pending row for the clock-pin slew, under which nothing failed any more;
the row and that of flat timing were taken out (commit 67407e8) and the top's run was
made again, whole, with 6 cores. Both levels are signed off.

Tile
----

SIGNOFF PASS, 27 checks, in 30 minutes, with the figures of signoff-08: setup +24.9 ps
at SS, hold +3.0 ps at FF (+17.3 at SS), clock skew 29.2 ps, port skew 17.2 ps, 27 of 30
mutants caught (bar 26) and 20 of 20 control mutants, the same three survivors
(*Desna-SCH verification*, section "Known survivors"), coverage 99.7% of lines and 99.5%
of branches, the bench 15 of 15, gate-level runs 24 of 24, DRC and LVS passed, IR drop
0.072%, 45,047 placed cells.

Top
---

First run, 87 minutes: SIGNOFF FAIL, 28 checks pass and the clocks check fails on one
item::

   FAIL  clocks       15 of 16 items passed, 4437 s
           fail pending/slew/*: nothing fails under the pending row desna_sch:clocks:slew/*: remove the row

Every clock-pin slew item passed, the worst register clock pin at 55.6 ps at TT (limit
60 ps; 71.4 ps on signoff-08), and the port registers lie within 50.8 ps of their mean
(limit 55.6 ps). Slack passed in every mode and corner (54 items): setup +12.1 ps at SS,
hold +7.0 ps at FF, every port budget met. Electrical passed (19 items), and so did DRC
(320 of 1,600 windows, 0 judged markers), LVS, routing, the grid, IR drop (0.630%),
equivalence, crossings, the bench (15 of 15), coverage (99.8% of lines, 99.7% of
branches), the mutants (28 of 30, 14 of 20 control), gate-level runs (24 of 24), power,
levels and the goals. The top's own cells: 29,939 synthesized, 57,426 placed.

Second run, 92 minutes, after the pending rows went: SIGNOFF PASS, 29 checks::

   PASS  clocks       15 of 15 items passed, 4958 s
   SIGNOFF PASS desna_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the first run: setup +12.1 ps at SS, hold +7.0 ps at FF,
clock-pin slew 55.6 ps, port skew 50.8 ps, IR drop 0.630%, 28 of 30 mutants and 14 of
20 control mutants, coverage 99.8% and 99.7%, 57,426 placed cells.

Own checks
----------

==================================  ===============================  ======
Check                               Result                           Pass
==================================  ===============================  ======
flat timing, SS                     setup +7.1 ps (``xbar_load``),   yes
                                    hold +17.4 ps
flat timing, FF                     setup +180.5 ps, hold +3.2 ps    yes
scan shift, routed netlists         18 of 18 chains                  yes
four-state reset                    pass                             yes
SLVT share                          0%                               yes
pin order                           matches                          yes
power, standard cells (mW)          full 28.70, load30 13.89,        no
                                    idle 2.63
power ratios                        load30 48.41% (45%),             no
                                    idle 9.16% (15%)
IR drop at full load                tile 0.106%, top 0.659%          yes
==================================  ===============================  ======

Each bad-input target failed as it must. Flat timing is run flat-23; the output
``bist_fail``, which missed by 13.4 ps on signoff-08, now meets with more than 7.1 ps.
The tile's own power check also fails its load30 ratio (49.02%). The level report gives
the top's flops a clock at 587.8 to 725.7 ps at SS (mean 650.6 ps).

The load30 ratio is the one miss. In the breakdown by category, 4.1 mW of the 13.89 mW
at 30% load is clock power that the load does not change: the free clock's trees
(1.16 mW), the tiles' trunks ahead of their gates (1.56 mW inside the tiles, 0.42 mW in
the top), the top's gated branches on the free clock (0.75 mW) and the clock pins of the
bus slave and the slot control (0.25 mW). For the ratio to reach 45% with the rest as it
is, that fixed part would have to fall by about 1.8 mW. What raised the ratio from
47.18% (signoff-07) to 48.37% (signoff-08) and 48.41% now was not examined.

Hand-off
--------

``make handoff`` wrote the 20 view files and the manifest from these layouts, and wrote
them again from the same databases at commit 013a411 with a clean tree (844 MB with the
work folder). Its GDS check found ``sch_tile`` in its 8 places and the 16 SRAM cells
empty. ``make
doc-images`` drew the pictures in ``doc/images``.
