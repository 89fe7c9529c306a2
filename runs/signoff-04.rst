Sign-off run signoff-04: the repairs laid out and signed off
============================================================

A clean clone of commit df2b9d9 with an empty build folder ran ``make signoff`` on cores
0 to 7 at 8 threads. Its top's ECO stopped twice on router markers (run top-68), and the
clone was then brought to commits 01c77f1, ff0d9af and 992062f, each time with
``make signoff`` again, which redid only the stages whose inputs had changed. At 992062f
the tile's stages were those of df2b9d9 (run tile-36d, whose inputs the later commits do
not touch), and the top was laid out again from synthesis on (run top-69). Its final DEF
equals, byte for byte, that of the ECO run on top-67d in another checkout of the same
commit (compared with ``cmp``). Both levels then went through ``signoff run
signoff/NAME.toml --record`` whole, in every mode, and ``runs/signoff.csv`` holds what
they recorded. The own checks ran from the same build with ``make -k own-checks`` on
cores 8 to 14, started while the top's sign-off run was in its DRC step; the signoff
target's own call of them was stopped, so that they ran once.

Tile (layout tile-36d)::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

Top (layout top-69)::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

The lock check was not applicable in the clone, which has no locked copies beside it;
in the project's own checkout ``signoff lock`` passes.

=================================  ==================  ==================
Figure                             Tile                Top
=================================  ==================  ==================
setup at SS, func (ps)             +29.5               +5.0
hold at FF, func (ps)              +4.0                +10.4
cells, synthesized and placed      29,453 and 33,943   28,617 and 53,924
die (um)                           74.844 x 96.660     712.8 x 153.36
routed utilization                 66.1%               66.3%
static IR drop at full load        0.082%              0.580%
DRC markers, LVS                   0, pass             0, pass
mutants caught (all, control)      27 of 30, 20 of 20  27 of 30, 18 of 20
=================================  ==================  ==================

All levels together have 264,210 synthesized cells. The bench runs pass at both levels
(15 of 15 items), with ``test=shares`` counting 299 and 151 grants (1.98) at output 7
and 300 and 150 (2.00) at output 14.

Survivors of the mutant checks. Tile: the test enable of a key gate inverted, bit 28 of
a memory port's write data stuck at 1, and ``requesting`` stuck at 1 in one accept stage
(all three as in release 1.3's candidate runs; the last is answered by the request
stage's closure check in runs that reach it). Top: the tile pointer's enable term
``!tile_ready`` stuck at 1 (the pointer then also loads before the tile is ready, and is
loaded again before its first use), the step phase stuck at 1 (no bench run shows a
difference at the ports; its cause was not looked into), bit 6 of the serial compare's difference stuck at 1 in
one accept node (only the top bit of that difference is read, so the mutant changes
nothing the node uses), the pending term of a lead gate inverted (the gate also opens for
the group's backlogged VOQs, and no bench run leaves a pending update in a group whose
VOQs are all idle with leads of 0), and a tile's accept enable with its reset term
inverted (power only). None was given a new test in this run.

Own checks
----------

The scan shift simulation passed on all 18 chains of the routed netlists (two chains of
2,048 and 2,049 flops in the tile, and the top's 36,180 flops), and fails on the broken
netlists it is given. The four-state reset check passed (400 cycles, no control output
unknown). The SLVT share is 0% at both levels. The level report gives the tile 66.14%
routed utilization and a flop arrival of 295.8 ps on the mean at SS (257.9 to 309.3 ps),
and the top 589.3 ps (521.4 to 669.4 ps).

Flat timing, with every tile flat, failed at SS::

   corner mode   setup WNS   TNS   ends   hold WNS
   ss     func      -4.6    -11.7     5      17.8
   ff     func     199.9      0.0     0       4.5
   setup_path -4.6 u_bist.bist_done$_DFF_P_/QN bist_done
   setup_path -2.8 u_result.xbar_valid[0]$_SDFF_PP0_/QN xbar_valid[0]
   setup_path -2.1 u_result.xbar_input[3]$_SDFF_PP0_/QN xbar_input[3]
   setup_path -1.7 u_tile_4/u_request.g_output[25].key[8]$_DFF_P_/QN u_match.g_output[25].quad[1][14]$_DFF_P_/D
   setup_path -0.6 u_result.xbar_input[34]$_SDFF_PP0_/QN xbar_input[34]

Flat timing counts the output budgets from the whole design's mean clock arrival, which
the tiles' registers set and which lies before the top's own, and the ECO times outputs
only 25 ps tighter for that; sign-off of the top alone passed these ends. The quad path
is the top's worst in the flow too. A larger output margin in the ECO was not run.

The power runs (gate-level activity of the full-load, 30% load and idle runs, TT, routed
netlists) gave, in mW of standard cells over the whole design::

   full      23.390   (tiles 13.682, top's own 9.708)
   load30    10.418   (tiles  5.973, top's own 4.445)
   idle       2.319
   idle/full      9.91%   15.0%   PASS
   load30/full   44.54%   45.0%   PASS

Release 1.3 drew 23.02, 10.94 and 2.09 mW (47.51% and 9.08%), so the 30% load fell by
0.52 mW and full load rose by 0.37 mW. Static IR drop at full load is 0.118% in the tile
(limit 0.8%) and 0.629% at the top (limit 1.6%). The pin order of the final DEF matches
``doc/pin_order.rst`` (``make pin-order-check``, run on its own while the breakdown was
still running). The power breakdown had not finished when this record was written.
