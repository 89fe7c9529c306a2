Tile run 04: clock tree, routing and the routed views
=====================================================

This run took the W = 10 tile from its placement through the clock tree, global and
detailed routing, fillers and the GDS, with ``make -f tools/tools.mk tile-final tile-cts``
on cores 0 to 3. Both corners are loaded from the placement on, so setup is repaired at
SS and hold at FF. Slack is reported on the routed database with the flow's extracted
parasitics, in one session for each corner and mode (``build/sch_tile/reports/final_*``),
and the views of SS, TT and FF were written from it. Runs tile-04a to tile-04c are the
routed runs before the last one, from the same placement.

The placement met setup at SS by 6.1 ps (31,385 cells, 55.5%), against -2.5 ps in run
tile-03. Its repair now sees both corners, and the scan stitching had changed since.

The clock tree
--------------

The tree runs from ``clk`` through the 4 row gates and the 32 group gates behind them to
4,101 flops. It is built from LVT buffers with a skew bound of 30 ps and a slew aim of
50 ps, on wires estimated at M5's values. Gated flops sit behind two gates in series, each
with buffers behind it, so the gated branches set the insertion delay and the free ones
are padded to match. Setup and hold are repaired behind the tree with the constraints read
again, so that the port budgets count from the mean register arrival.

Request and accept outputs
--------------------------

Behind the first tree the request outputs missed by 28 to 45 ps, depending on the
reference register (see below), and repair could not close them. Two causes showed in the
paths. Synthesis had mapped 3,591 of the 4,101 flops to RVT, and the scan flops are on
the dont-use list, so no repair could size them::

   u_request.req_rank[125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)            260.1
   u_request.req_rank[125]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     94.4    354.6
   _30370_/Y (INVx2_ASAP7_75t_L)                               16.1    370.6
   output888/Y (BUFx6f_ASAP7_75t_L)                            24.1    394.7
   slack (VIOLATED)                                                    -45.2

The repair behind the tree, on the global route and on the extracted wires now takes the
scan flops off that list, and the worst flops became LVT ``SDFHx4`` (58 to 62 ps from
clock to output).

The other cause is the tree itself. An output's budget counts from the mean register
arrival, which the constraints take from a reference register. Below the tree's common
root the launch path is taken late and the reference early. In run tile-04a the 5%
derates on about 230 ps of tree cost the path below 15 ps net of the common part, and the
launch register lay 11 ps after the reference. The request outputs have 126 ps inside the
tile, and the flop, the inverter behind it and the port buffer take 105 to 110 ps, so they
still missed by 10 ps::

   u_request.req_key[88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)              248.4
   u_request.req_key[88]$_DFF_P_/QN                            68.9    317.3
   rebuffer4396/Y (INVx2_ASAP7_75t_L)                          14.0    331.3
   output846/Y (BUFx4f_ASAP7_75t_L)                            27.1    358.3
   reference fresh[6]$_SDFFE_PP1P_/CLK, early                          214.6
   clock reconvergence pessimism                                8.5
   slack (VIOLATED)                                                    -10.3

The 544 registers that launch ``req_*`` and ``acc_*`` (found by tracing back from the
ports) are therefore clocked 15 ps ahead of the rest, a latency that the tree builds as
skew. Their own inputs had 26 ps of setup slack, and the outputs kept 21 ps of hold at FF.
Run tile-04b did that and missed by 2.2 ps on seven outputs. Run tile-04c added a repair
on the extracted wires after the detailed route, with the fillers placed after it, and met
setup at SS by 3.6 ps. That repair ran without a dont-use list, which the stock route step
does not set, and put in 362 barred cells (``HB1xp67``, ``HB2xp67``, ``INVxp33``). Run
tile-04 sets the list again there and extracts every net exactly for the repair. It has
no barred cell, and three request outputs are up to 1.0 ps short at SS in the tile's own
report::

   u_request.req_key[30]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)              293.1
   u_request.req_key[30]$_DFF_P_/QN                            58.4    351.5
   _29925_/Y (INVx1_ASAP7_75t_L)                               18.5    370.0
   output773/Y (BUFx6f_ASAP7_75t_L)                            25.5    395.5
   reference leads[17]$_SDFF_PP0_/CLK, early                           260.6
   clock reconvergence pessimism                                8.8
   slack (VIOLATED)                                                     -1.0

The repair itself saw these paths at +5.2 ps, with the reference register that the
constraints took in the tree step. Which register they take depends on the session.
Read before the wires, they took a register behind two gates whose early arrival lies
lower, and the same tree read 17 ps worse. The flow and the reports read the wires first.

=====================================  ==========  ==========  ==========  ==========
Figure (routed, extracted)             tile-04a    tile-04b    tile-04c    tile-04
=====================================  ==========  ==========  ==========  ==========
launch registers of req, acc early     no          15 ps       15 ps       15 ps
repair on extracted wires              no          no          no list     yes
setup WNS at SS, func (ps)             -10.3       -2.2        +3.6        -1.0
setup TNS at SS, func (ps)             -2,696.5    -5.7        0           -1.7
hold WNS at FF, func (ps)              +9.1        +9.1        +12.8       +11.4
flop arrival at SS, no derates (ps)    234 to 250  274 to 300  274 to 300  274 to 300
clock tree buffers                     273         462         462         462
cells (no taps, no fillers)            32,492      33,024      33,160      33,218
barred cells                                                   362         0
utilization                            57.7%       58.7%       58.9%       59.0%
router violations                      0           0           0           0
=====================================  ==========  ==========  ==========  ==========

The early registers leave the tree builder no room under its bound of 30 ps, and it pads
the other branches instead: the mean arrival at SS rose from 242 to 290 ps and the tree
from 273 to 462 buffers. With a bound of 55 ps a trial tree stayed at 238 to 267 ps but
spread the registers more, and it was not routed.

Figures of run tile-04
----------------------

================================  ===================================================
Figure                            run tile-04
================================  ===================================================
setup WNS / TNS, func             -1.0 / -1.7 ps at SS, +63.5 / 0 ps at FF
hold WNS / TNS, func              +13.7 / 0 ps at SS, +11.4 / 0 ps at FF
setup WNS, shift (10 ns)          +8,888.0 ps at SS, +8,952.5 ps at FF
hold WNS / TNS, shift             +13.7 / 0 ps at SS, +11.4 / 0 ps at FF
flop arrival, no derates          274.0 to 300.3 ps at SS (mean 290.4), 159.3 to
                                  169.7 ps at FF (mean 164.7)
clock tree                        462 buffers, 8,645 um of wire, largest slew at a
                                  register 38 ps at SS
hold buffers                      311 behind the tree, 540 on the global route, 194 on
                                  the extracted wires
cells, buffers                    33,218 (3,049 buffers), 36 clock gates
utilization                       59.0% (55.5% placed)
SLVT share, barred cells          0%, 0
global route                      32% of the adjusted tracks; 1 gcell edge over its
                                  adjusted capacity by 1 track, with free tracks
detailed route                    181,076 um of wire, 330,447 vias, 0 violations
antennas                          0 (the technology LEF has no antenna rules)
back end, tree to GDS             about 4 minutes on 4 cores
================================  ===================================================

Sign-off
--------

``signoff run`` with ``--only slack,electrical,clocks`` on ``final.def`` and ``final.gds``
passed all three checks (``build/signoff/tile-route``, 16 minutes, most of it in the clock
check). It reads the output paths 36 ps better than the tile's own report, at +35.2 ps
where the report has -1.0 ps, and the inputs from ``win_*`` are its worst paths. The cause
of the difference was not looked into. Run tile-04c, with its barred cells, had passed
the same three checks with 37.9 ps on the outputs.

==========================  ==============================================
Sign-off figure             run tile-04
==========================  ==============================================
setup slack                 32.9 ps (``win_input[159]`` into
                            ``u_accept.group_index[14]``, SS)
output setup slack          35.2 ps (``req_key[188]``, SS)
hold slack                  11.2 ps (scan path into ``req_key[66]``, FF)
output hold slack           26.0 ps (``req_rank[3]``, FF)
clock latency               281 ps at SS, 204 ps at TT, 161 ps at FF
clock skew, port skew       22.8 ps, 14.1 ps (limit 55.6 ps)
clock slew                  29.4 ps at TT (limit 60 ps)
electrical                  0 pins over, worst slew 81 ps on ``gnt_output[3]``
                            at SS (limit 150 ps)
==========================  ==============================================

Checked and not checked
-----------------------

The GDS merge found every cell's GDS. Sign-off timed both modes at all three corners. The
placed views of run tile-03 were replaced by the routed ones, whose clock tree delay
(``max_clock_tree_path`` of 266 to 294 ps in the SS view) the top's tree must now meet.

Not run: the routing, antenna, drc and lvs checks of sign-off, the IR drop of the tile,
flat timing of the top with the routed tiles, equivalence of the routed netlist, and the
chain trace on the routed database. The global route's one edge over its adjusted
capacity was left as it is, since the detailed route is clean.
