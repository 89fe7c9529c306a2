Desna-SCH physical design
=========================

Desna-SCH is built in ASAP7 at 900 MHz (1.111 ns). The scheduling tile ``sch_tile`` is
hardened once and placed eight times in the top ``desna_sch``, which also holds the
SRAMs and the reductions over the eight tiles.

Scheduling tile
---------------

Outline
~~~~~~~

The floorplan hook sizes the core from the netlist at every run. Each flop becomes a scan
flop after the floorplan, and ``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``, so the
hook counts every flop at its scan twin's size. The cells then fill the specification's
58% of the core or less, and the core is about 1.3 times as tall as wide. A margin of
1.08 um surrounds it.

The width must also suit the top's row (see `Floorplan`_ under `Top level`_). The tile
pitch there is a whole number of M5 strap pitches (2.16 um), and the channel between two
tiles must stay within 12 um and still hold the wrapper strip, the SRAM column and a gap
of 0.5 um, 11.452 um in all. Only a die width that leaves 0.96 to 1.508 um over a whole
number of 2.16 um passes, about one site width in four. The hook tries every site count
within 2.16 um of the width of a 1.3:1 core, gives each passing width the height that
holds the core area on whole rail pairs (0.54 um), and takes the one that comes nearest
1.3:1. The height is only ever rounded up, so the cells never start above 58%. The
numbers of the top's row live in ``flow/common/tile_row.tcl``, which both levels read.

The netlist of run tile-40, the tile of sign-off runs signoff-08 and signoff-09, has 4,933.3 um2 of cells
and 365.4 um2 of scan, and gets a core of 83.538 um by 109.620 um (1.312:1) and a die of
85.698 um by 111.780 um (9,579 um2), where the cells start at 57.86%. The trial below
shows the rule on the first 14-bit netlist.

For the trial netlist of run tile-37 (14-bit keys, the new ports as stubs), the cells
come to 4,697.5 um2 with 364.0 um2 of scan:

::

   core area = (4697.5 + 364.0) um2 / 0.58 = 8727 um2

A 1.3:1 core would be 81.9 um wide. The nearest width that the row takes gives a core of
81.378 um by 107.460 um (1.32:1) and a die of 83.538 um by 109.620 um (9,157 um2), where
the cells start at 57.88%. The tile's die goal of 11,500 um2 allows for about 6,330 um2
of cells with their scan flops, and such a netlist gets a core of 91.800 um by
119.340 um (1.30:1), a die of 93.960 um by 121.500 um (11,416 um2) and 57.78%. Taps and
repair come on top of the start: the placed trial fills 61.5% of its rows.

The hook used to hold release 1.3's core of 72.684 um by 94.500 um, because tops on a tile
one site wider (74.898 um, run top-51) left router markers at the SRAM ports of two tiles.
The pitch was then the widest multiple of 0.432 um within the channel limit, 86.832 um
for that tile, which is 0.432 um over a whole number of strap pitches. The eight tiles
therefore met the M5 strap pairs at five different places, and shifting the row could
suit only one of them. The tiles' SRAM port pins on M4 end at the east edge, and a pair's
via stacks within about 0.12 um of them break the M4 end-of-line rules (run top-30). We
laid out the top's floorplan of release 1.3 on tile abstracts of both widths and routed
only the SRAM ports, from each tile's pins straight to its SRAMs (runs top-71k and
top-71l):

=================  ====================================  ===========================
Tile die (um)      Nearest M5 strap east of tiles 2, 7   M4 markers at tiles 2, 7
=================  ====================================  ===========================
74.844 x 96.660    0.168 um                              0
74.898 x 97.200    0.114 um                              144 (run top-51: 154)
74.844 x 97.740    0.168 um                              not routed
=================  ====================================  ===========================

Both routes also left 32 M1 and M2 shorts at the tiles' west edges, since an abstract
written from the placed tile keeps its full M1 and M2 blockages, which the routed tile's
abstract pulls in. The height moves no M5 strap. The taller tile of runs top-49 and top-50
was also one site wider (74.898 um), which alone puts a pair next to the pins. With the
pitch a whole number of strap pitches every column meets the straps alike, and the top's
floorplan stops if a strap comes within 0.432 um of a tile's east edge or an SRAM's west
edge. The same route of the SRAM ports on the new plan left no marker at any tile's east
edge, on the floorplan of run top-71i and on that of the 93.96 um tile, and none at all
once the abstract's blockages were pulled in as the routed tile's are.

Pins
~~~~

Every pin sits on a routing track, on M5 on the north and south edges and on M4 on the
east edge. No pin comes within 1.5 um of a corner.

=====  ================================================================================
Edge   Pins, in order from west to east or from north to south
=====  ================================================================================
north  outputs 0 to 7, then ``rst_n``, ``arr_*``, ``gnt_*``, ``slot_phase``,
       ``slot_pointer``, ``slot_step``, ``slot_close_bin``, ``slot_close_drop``,
       ``bin_map``, ``clk`` at the centre, ``cfg_*``, ``tile_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, then outputs 8 to 15
south  outputs 16 to 31
east   ``mem0_*`` in the upper half, ``mem1_*`` in the lower half
=====  ================================================================================

The pins of one output stay together: ``req_valid[o]``, the W key bits
``req_key[W(o+1)-1:Wo]``, ``req_rank[5o+4:5o]``, ``win_valid[o]``, ``win_input[5o+4:5o]``
and ``acc_valid[o]``. The key width is read from the ports, so a change of W moves the
pins along. A bus that joins one of the control groups by its prefix (``slot_*``,
``cfg_*``, ``tile_*``) takes its place in that group.

The slot closing inputs and the bin map sit with the slot step, just west of the clock,
because the top keeps the registers that drive ``slot_close_*`` beside each tile's copy
of the step, and gathers the eight maps along the north band. At 14-bit keys the north
edge holds 659 pins, 380 of them west of the clock, and still takes one pin every two M5
tracks (0.096 um) on a die 83.5 um wide. Below about 76 um the west half would run out of
tracks, and the pin script stops the floorplan with an error.

Power grid
~~~~~~~~~~

The rails run on M1 and M2, joined along their length, as in the platform's grid.
Straps run on M5 (0.12 um wide, 2.7 um pitch) and M6 (0.288 um wide, 5.4 um pitch), and
the tile's supply pins are its M6 straps. The M5 pitch is half that of the platform's
grid, to keep the current's run along the thin rails short. The top adds M7 straps
across the tile's M6 pins.

Rails on M1 alone, joined to M5 by via stacks, left M2 free for signals, but the stacks'
V1 cuts stood closer than 30 nm corner to corner to the routed V1 cuts of nearby cell
pins, which the rule deck forbids (V1.S.3, 73 markers in the first routed tile, run
tile-04). The M2 rails keep the routed vias away from the stacks (run tile-05).

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan (``DFFHQNxN`` by ``SDFHxN``
of the same threshold), under its old name. Synthesis is barred from the flops that have
no twin. After a first placement, the flops are split by x into two chains of equal
length (2,050 and 2,051 flops in run tile-05). Each chain snakes through an even number
of columns about 6 um wide, so that it begins and ends near the north edge. ``scan_en``
reaches the 4,511 enables through a buffer tree that the placement's repair builds. ``scan_out`` is tied low
in the RTL, and that tie is removed when the chain's last flop takes the port.

The tile has no asynchronous reset and no synchronizer, so no chain ends on a
synchronizer's first stage.

Port budgets
~~~~~~~~~~~~

Each port's delay counts from the mean clock arrival at the registers, at the slow corner.
The tile's side of a port is the period less the delay outside and the 35 ps of setup
uncertainty. Every tile output comes straight from a flip-flop through the port buffer,
which takes 109 ps at the slow corner in run tile-01 (clock to output 63 ps, the
inverter of the flop's output 15 ps and the buffer 30 ps).

The iteration of the specification (section "The slot") sets most budgets. Requests are
registered in the tile (R) and go into the top's pair and quad nodes in the next cycle
(T1), with no register at the tile's edge. The top needs that cycle for up to 330 um of
wire and two levels of comparison, so the top takes 950 ps and the tile keeps 161 ps,
or 126 ps after the uncertainty. Accepts are registered in the tile (A2) and gathered
into the matched-output mask in the same way (M). The winner comes from the top's register at the centre of the strip (T2) over up to
330 um of wire, estimated at 450 ps with repeaters at the slow corner, which leaves the
tile 626 ps for the broadcast, the grant match and the first half of the accept tree
(A1).

Grants, the configuration bus, status and scan outputs go to registers of the top. The
top keeps 800 ps for wire across the die. Inputs from top registers arrive 300 ps after
the clock (clock to output, about 100 um of wire and two buffers). The slot closing
inputs come from such registers, one pair for each tile beside its copy of the step.

The bin map is registered in the tile and goes into the top's OR over the eight tiles
and the search for the gap to close, ahead of the top's registers. It gets the same
800 ps as the other outputs into top registers, which leaves the tile 276 ps for the
flop and the port buffer. The OR and the search must fit into what the wire from the far
tiles leaves of the 800 ps, and flat timing checks them with the real arrivals. The
budget lines name ``bin_map``, so they match nothing on a netlist without the port.

The whole design's timing (run flat-09, every tile flat) showed both late budgets short
at the far tiles: the winners arrived 558 ps and the slot broadcast 522 ps after the
receiving tile's mean clock arrival at SS. The tile meets both with room in the whole
design, but budgets that late made synthesis upsize the tile's logic by 70 um2 (winners)
and 210 um2 (registered inputs), past the outline's goal of 7,300 um2. So the tile keeps
the budgets of 450 and 300 ps, and flat timing, which times every tile pin with the real
arrival, is the check of record for these paths.

The SRAM sits outside the tile, and its Liberty gives 218 ps from clock to read data and
50 ps of setup and hold at every corner. The top derates the SRAM's cells by 10%, since the
SRAM has a typical view only, so read data leaves the SRAM after 240 ps. With 40 ps of
wire from the SRAM's pins to the tile's east edge, ``mem*_rdata`` arrives after 280 ps. The
SRAM's inputs need 50 ps of setup, and the top's wrapper mux and its wires take 150 ps,
so the tile's SRAM outputs have a budget of 200 ps. For hold, the mux takes at least 20 ps
at the fast corner, so the SRAM's 50 ps of hold leave -30 ps at the tile's pins.

The least delays are those of the fastest source at the fast corner, as the flat runs
measure them: 15 ps for a top register next to the tile (17 ps was the earliest in run
flat-09), 20 ps for the winners (27 ps), 190 ps for SRAM read data (218 ps less the 10% early derate), and 0 ps for
outputs into top registers and logic. The flat runs print these arrivals for every tile
and pin group (``port_arrival`` lines), so that the budgets can be checked against each
new layout.

============================================================================  =====  ========  ========  ==========
Ports                                                                         Kind   Max (ns)  Min (ns)  Tile (ps)
============================================================================  =====  ========  ========  ==========
``req_*``, ``acc_*``                                                          out    0.95      0.00      126
``gnt_*``, ``cfg_*`` outputs, ``tile_*`` outputs, ``scan_out``, ``bin_map``   out    0.80      0.00      276
``mem*_ce``, ``mem*_we``, ``mem*_addr``, ``mem*_wdata``                       out    0.20      -0.03     876
``win_*``                                                                     in     0.45      0.02      626
``mem*_rdata``                                                                in     0.28      0.19      796
``rst_n``, ``tile_id``, ``slot_*``, ``arr_*``, ``cfg_*`` inputs, ``scan_in``  in     0.30      0.015     776
============================================================================  =====  ========  ========  ==========

The last column is the tile's side of the port.

Every input is driven by ``BUFx2_ASAP7_75t_L``, ``clk`` too, and every output carries
5 fF (about 25 um of wire and one gate of the top). Outputs are held to a transition of
150 ps, so that the top receives clean edges. Both sign-off modes use the same budgets.
In shift mode ``scan_en`` and ``test_mode`` are held at 1 and in functional mode at 0, so
they need no budget. The flow's own constraints leave both free, with 0.3 ns.

Clock tree
~~~~~~~~~~

The clock enters at ``clk`` in the middle of the north edge and reaches the 4,101 flops
through its 126 clock gates, every flop exactly two gates below the pin (*Specification*,
clock gating): 15 gates on the tile's clock (a row gate for each of the four inputs, a
stage gate for the request stage and one for each accept stage, and front gates for the
pointer, accept-result, status, configuration and SRAM port gates), with the group, key
and port gates behind them. The tree is built from LVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12f``) with a skew bound of 60 ps and a slew aim of 50 ps at the registers. The
builder holds back 50 ps of its bound for routing where every branch has two gate
levels: at 30 ps it padded every leaf (755 buffers, run tile-13), at 60 ps it builds
about 277 with a skew near 30 ps. It is routed on M4 to M6, so its wires are estimated
with M5's values.

Before the tree is built the 126 gates are gathered in a block of 6 x 21 at the core's
centre (``flow/sch_tile/gate_cluster.tcl``), so that the part of the tree that runs in
every cycle of an awake tile is a short trunk from the pin to the 15 gates on the tile's
clock, and the wires out to the registers lie behind the gates. The top's tree is
balanced against the tile's insertion delay, so after the tree is built a short chain of
``BUFx2`` cells beside its first buffer brings the mean arrival at the flops towards
311 ps at SS (``flow/sch_tile/root_delay.tcl``, which stops the flow when the mean ends
more than 10 ps past the target). In run tile-28 (release 1.3) the chain took two cells
and the mean from 266.3 to 304.0 ps; the flops then see the clock 277.8 to 310.9 ps after
the pin at SS (mean 299.3 ps in the final report) and 146.2 to 171.1 ps at FF, and the
tree has 279 buffers with the chain (264 in tile-12b of release 1.2, where 82 to 114
gates hung directly on the trunk, and 721 in tile-07, before the gates were gathered).
A second gate in series in front of the low-duty key gates alone was tried before and
withdrawn: the builder padded every other branch to match it
(``runs/power-07-trial.rst``); with every branch two gates deep nothing needs padding.

The gated branches set the insertion delay, since each gate needs buffers behind it to
drive its flops, and the free branches are padded to match. In run tile-04 the flops see
the clock 274 to 300 ps after the pin at SS and 159 to 170 ps at FF (without derates),
and the tree has 462 buffers. The tile's views carry this delay to the top.

An output's budget counts from the mean register arrival (see `Port budgets`_). Behind
the tree the launching flop's clock is taken late and the reference register's early,
and below the common root of the tree that costs the request and accept outputs about
25 ps. Their 126 ps must hold the flop, the inverter behind the kit's inverting flop and
the port buffer, 105 to 110 ps at SS, so two measures are taken:

* Repair behind the tree, on the global route and on the extracted wires may size the
  scan flops and change their threshold, although synthesis is barred from them.
  Synthesis mapped 3,591 of the flops to RVT, whose ``SDFHx1`` takes 94 ps from clock to
  output at SS, against 58 to 62 ps for the LVT ``SDFHx4`` that repair puts on these paths.
* The 544 registers that launch ``req_*`` and ``acc_*`` are clocked 20 ps ahead of the
  rest (15 ps up to release 1.2; with every register two gates deep, 15 ps left the
  outputs 7.8 ps short at the tree stage, run tile-15, and 25 ps broke hold on
  ``req_valid``, run tile-18). They stay well within the 5% of the period (55.6 ps) that
  sign-off allows a register on a port path from the mean arrival.
* Behind the tree, the repair times the winner inputs (``win_*``) against 490 ps instead
  of their 450 ps budget (``constraints/sch_tile.winners.sdc``): flat timing reads the
  winners later than the budget, and the top's winner wires to the far tiles came out
  12.5 ps short on run top-47. Synthesis, sign-off and the views keep the budget. On run
  tile-26 the view's worst ``win_*`` setup fell from 307.2 to 277.4 ps.

The early registers cost about 50 ps of insertion delay and 190 tree buffers, because the
tree builder pads the other branches to keep its skew bound. Hold is repaired at FF to a
margin of 10 ps, which leaves room for the 4 to 6 ps that flat timing at the top costs.

In run tile-04 three request outputs remain just short at SS in the tile's own report
(see `Routing`_), and sign-off passes them with 35 ps of setup slack. Its worst setup path
is an input from ``win_*`` at 32.9 ps, and its worst hold 11.2 ps at FF.

Routing
~~~~~~~

The tile is routed on M2 to M6. After the detailed route, timing is repaired once more on
the extracted wires, with the same dont-use list as the steps before, and only then are
the fillers placed, since repair needs free sites. The router runs a second time behind
the fillers, whose decap cells carry M1 shapes.

=====================================  ===========================================
Figure, run tile-04                    Value
=====================================  ===========================================
setup WNS at SS, func and shift        -1.0 ps (three outputs), +8,888.0 ps
hold WNS at FF, func and shift         +11.4 ps, +11.4 ps
cells, utilization                     33,218, 59.0% (31,385 and 55.5% placed)
hold buffers                           1,045
global route                           32% of the adjusted tracks, one gcell edge
                                       one track over
detailed route                         181,076 um, 0 violations
=====================================  ===========================================

The kit's technology LEF has no antenna rules, so antenna repair finds nothing there.

Top level
---------

The top ``desna_sch`` is a strip between ingress to the north and the crossbar datapath
to the south. The eight tiles sit in one row, tile 0 (inputs 0 to 3) at the west end,
each with its two SRAMs in the channel to its east. The reductions of outputs 0 to 15 run
in a band north of the row and those of outputs 16 to 31 in a band south of it. The
AHB-Lite pins, the resets and the test controls enter at the west end. With the tile of
run tile-40 the die of run top-82 is 795.744 um by 192.240 um (152,974 um2, 4.14:1) with
a channel of 11.5 um, as for the taller tile of run tile-39 (``runs/top-72.rst``). The figures below are for the trial tile of
run tile-37 (83.538 um by 109.62 um, 14-bit keys) and come from run top-71i, unless
another run is named.

Floorplan
~~~~~~~~~

Everything follows from the tile's LEF, so the outline moves with the tile. The flow
reads the tile's size and pins at every run (``flow/desna_sch/plan.tcl``, with the row's
own numbers in ``flow/common/tile_row.tcl``) and derives the rest:

* Tiles lie on a grid of 0.432 um across, the least common multiple of the 0.054 um site,
  the 0.048 um M5 pitch and the 0.036 um M3 pitch, and 2.16 um up, that of the 0.27 um
  row and the 0.048 um M4 pitch. Their pins then fall on the top's tracks. Each SRAM
  column stands on the site grid beside its tile, at a height of the tile's origin plus
  a multiple of 0.048 um, so the SRAMs' M4 pins lie on M4 tracks too.
* The tile pitch is the widest whole number of M5 strap pitches (2.16 um) that keeps the
  channel between tiles within the specification's 12 um, so that every tile and every
  SRAM column meets the straps at the same place (see `Outline`_ of the tile). The
  tile's outline is chosen so that the channel still holds the SRAM column. The trial
  tile gets a pitch of 95.04 um and a channel of 11.502 um.
* The channel holds, from west to east, the wrapper strip (2.592 um, 48 sites), the SRAM
  column (8.36 um) and a gap of at least 0.5 um to the next tile. The SRAMs are
  unrotated, so their pins on the west edge face the strip and the tile, with SRAM 0
  north of SRAM 1. The column is centred on the tile, with 0.96 um between the two SRAMs.
* The west end is 12.96 um wide. It takes the west-edge pins, their port buffers and
  the AHB-Lite slave. The row then moves east by whole grid steps until the tiles' east
  edges lie midway between two M5 strap pairs, 0.864 um for the trial, which leaves the
  nearest strap 0.978 um east of each tile and 1.302 um west of each SRAM. The plan stops
  on any strap nearer than 0.432 um to a tile's east edge or an SRAM's west edge.
* Rows end one site short of the macros, so that the wrapper strip keeps 46 of its 48
  sites and the rails of those rows stay clear of the tiles' blockages. The gap east of
  each SRAM column keeps no rows. Rows narrower than 2 um are removed with their taps
  after the taps are placed, because the tap step cuts the rows again and left two short
  rows between the SRAMs of every column east of it, whose rails no strap reached. The
  rails along the tiles' north and south edges stay, and the tile's routed abstract pulls
  its M1 and M2 blockages in by 36 nm there.
* The bands' height follows from the tile's request width (see `Bands`_), 36.72 um at
  14-bit keys. The row then moves north by whole grid steps until no M6 strap of the
  core's grid lies within 0.432 um outside a tile's south or north edge. With bands of
  36.72 um an M6 strap ended 16 nm below the 93.96 um tiles, and the route of the SRAM
  ports found it within the M6 corner spacing of each tile's south-west corner. For the
  trial tile the row moved two steps, so the south band is 41.04 um high. The tile's
  109.62 um round up to 110.16 um on the 2.16 um grid, and a margin of 2.16 um surrounds
  the core.

=======================  ===================================================  ===========
Size                     Sum                                                  um
=======================  ===================================================  ===========
die width                2.16 + 12.96 + 0.864 + 8 x 95.04 + 2.16              778.464
die height               2.16 + 41.04 + 110.16 + 36.72 + 2.16                 192.24
tile row (lower left)    x = 15.984 + 95.04 t, y = 43.2
SRAMs of tile 0          x = 102.114, y = 55.488 (SRAM 1), 98.448
=======================  ===================================================  ===========

The die is 0.150 mm2 (goal 0.2055 mm2), 4.05 times as long as high, of which the tiles
take 73,259 um2 and the SRAMs 5,618 um2. The top's own cells take a tenth of the rows
that remain (10.5%), because the bands are sized by their wires, not by their cells.
The tile that the die goal of the tile allows for (93.96 um by 121.5 um, see `Outline`_)
gives a pitch of 105.84 um, a channel of 11.88 um, bands of 38.88 and 36.72 um and a die
of 865.296 um by 203.04 um (0.176 mm2, 4.26:1, run top-71j). The strip cannot come much
nearer the specification's 5:1, since the tile row and its channels set the length and
the bands must carry the wider requests.

Bands
~~~~~

A band's height follows from the wires that run along it, and the plan counts them from
the tile's pins. The densest cut lies over a tile next to a pair node, where the tile's
requests of the band's 16 outputs run to the pair and the pair's result runs on to the
quad (16 x 20 bits each at 14-bit keys, 16 x 16 at 10-bit keys), and the winners (16 x 6 =
96), the accepts (up to 64), the bin maps (64) and the configuration bus (about 80) pass
by. The horizontal layers M2, M4 and M6 offer about 60 tracks per um, less the M6 straps,
and the global route takes 25% off. At 10-bit keys the cut held 752 wires, and bands of
25.92 um (29 wires per um) left the global route 373 tracks over on 353 gcell edges, none
of them short (run top-70i, the 10-bit netlist laid out again on tile-36e). At 14-bit keys
the cut holds 944 wires, the strip is longer and carries more repeaters, and 26 wires per
um is what routed, so the plan divides the count by 26 and rounds up to the 2.16 um grid:
36.72 um.

=======  ==================  =========  ========  ======================================
Run      Tile                Bands um   Wires/um  Global route overflow
=======  ==================  =========  ========  ======================================
top-71a  tile-37             25.92      36.4      181,110 tracks (congestion report), 93%
                                                  of the raw horizontal tracks at the peak
top-71b  tile-37             30.24      31.2      6,921 tracks, 2,550 edges short
top-71c  tile-37             32.40      29.1      20,376 tracks, 1,233 edges short
top-71d  tile-37             34.56      27.3      500 tracks on 291 edges
top-71e  93.96 x 121.5       34.56      27.3      989 tracks, 375 edges short
top-71f  93.96 x 121.5       36.72      25.7      49 tracks on 47 edges
top-71i  tile-37             36.72      25.7      47 tracks on 47 edges, 1 short (south
                                                  band 41.04 um)
top-71j  93.96 x 121.5       36.72      25.7      175 tracks on 151 edges (south band
                                                  38.88 um)
=======  ==================  =========  ========  ======================================

Runs top-71e, top-71f and top-71j placed the top on an abstract of the outline that the
tile's rule gives for 6,330 um2 of cells, with the trial tile's timing views. Runs top-71i
and top-71j have the south band raised for the M6 straps (see `Floorplan`_). Over most of
each band the global route of top-71j fills 50 to 60% of the raw horizontal tracks (61% at
the peak), as at 10-bit keys (64% in run top-70i). The results scatter from run to run, so
the rule keeps a step of margin over the narrowest band that routed once.

Inside a band the logic keeps to regions, placed at a density of 0.52:

* A strip along the tile row (7.29 um high in the north band and 7.02 um in the south)
  holds the pair and quad nodes of the band's 16 outputs. The cells of a node are found by
  tracing the requests forward from the tiles' pins: a cell fed by the two tiles of one
  pair belongs to that pair, a cell fed by more to the quad. The placer picks their x.
  Since a request pin of output j lies at the same place in every tile, each pair node
  ends up halfway between the pins of its two tiles and each quad between its pairs, so no
  wire of the first cycle (T1) crosses more than one tile and the nodes of the 16 outputs
  spread evenly along the band.
* A window over the channel between tiles 3 and 4, the full height of the band, holds
  the root, the matched-output mask and the winner and setting
  registers of the band's outputs, which are traced forward from the quad registers and
  from the tiles' accept pins. It is 33.7 um wide in the north band and 30.7 um in the
  south.
* The west end holds the AHB-Lite slave: the cells that the bus inputs reach before a
  register, and those registers (312 cells). Its inputs arrive 610 ps into the cycle, so
  its first stage must sit next to its pins.
* Each wrapper strip holds the multiplexers in front of its two SRAMs (84 cells), found as
  the drivers of the SRAMs' input pins. Every one of its rows ends in taps on both sides.

The free ends of each channel, north and south of its SRAM column, hold no cells. They
are the mouths through which the wires between the bands enter the channel, and a
repeater placed there puts a pin where every one of those wires passes: on run top-77
two BIST address nets from a BUFx24 in the north band to a repeater in the north end of
the centre channel were laid 266 and 310 um against half perimeters near 65 um, with
0.37 and 0.49 ns of slew at sign-off. Hard placement blockages cover the ends, from
before global placement to the final database, around the columns where taps and edge
cells stand, because a fixed cell under a blockage stops the detailed placer. With them
no movable cell is left in a channel end (2,869 on run top-77).

The band regions are sized for their cells with room for as much again, which repair
took in runs top-03 to top-05. The first windows over the channels, with each quad
beside the pair nearer the centre, failed T1 by 330 ps, and quads midway between their
pairs met timing but overflowed the global route over the tiles they crossed (runs top-01
to top-05). Rows kept free along the tile edges, to let the pins' wires out, made both
slack and overflow worse (run top-07), and a root window in the inner half of the band,
twice as wide, pushed the central quads aside (run top-13).

Pins
~~~~

Pins lie on M5 along the north and south edges and on M4 along the west edge, spread
evenly in port order over the stretch given.

=====  ====================================================================================
Edge   Pins
=====  ====================================================================================
north  above tile t: ports 4t to 4t+3 (``arr_valid``, ``arr_output``, ``arr_class``,
       ``gnt_valid``, ``gnt_output``, ``gnt_class`` of each port in turn), and at the
       centre of the channel between tiles 3 and 4: ``slot_sync``, ``clk``
south  below tile t: ``xbar_valid`` and ``xbar_input`` of outputs 4t to 4t+3, and at the
       centre: ``xbar_load``
west   from north to south: ``rst_n``, ``hresetn``, the AHB-Lite ports, ``test_mode``,
       ``scan_en``, ``scan_in[k]`` and ``scan_out[k]`` of chains 0 to 17 in turn,
       ``bist_start``, ``bist_done``, ``bist_fail``
=====  ====================================================================================

Every scan port sits on the west edge with the other test pins, so the wires of the
tiles' chains run up to 700 um between the edge and their tile. The tile's views time
its scan pins at the fabric clock like any other pin, and the functional constraints
give the scan ports 500 ps outside, so with the pins moved west and nothing else
changed these wires missed by up to 378 ps at SS in functional mode (run scan-06b, and
480 ps in run top-01). A chain carries nothing outside test mode, so the top holds both
ends of each tile chain low through an AND gate with ``test_mode``. The functional and
BIST modes hold ``test_mode`` at 0, the timer then finds the tiles' scan pins and
``scan_out[15:0]`` constant, and only shift mode times them, against its 5 ns budgets.
The flow's own constraints leave ``test_mode`` free, so they give these ports the shift
budget too. Otherwise timing repair would chase the long wires at the functional period.

The top's own chains, 16 and 17, are timed in every mode, since the scan flop checks its
scan input whatever its enable. They split the top's flops by y, chain 16 taking the
northern half. Each chain runs east along the northern half of its own flops and back
along the southern half, so its first and last flops lie in the west end, within 17 um of
the edge. The flops are swapped after the floorplan and stitched after a first placement.
In run scan-06d the chains hold 1,701 flops each with 16,759 um from flop to flop,
against 19,398 um for the halves by x before (run scan-06a). At that placement, with
ideal clocks, every scan port meets its budgets. The least setup slack at SS is
255.3 ps in functional mode and 3,105.8 ps in shift mode, and the least hold slack at
FF is 67.5 ps and 68.1 ps.

``scan_en`` reaches the top's flops through a buffer tree that the flow builds and then
holds, because timing repair otherwise turns the enable into strings of 30 to 40 buffers.
Its leaves are BUFx12f cells driving 8 flops each. In run top-28 the tree still broke the
slew limit at 23 pins, the worst at the input of its root buffer (284%), since the wire
from its root to the four branches crosses half the strip. The ECO on the routed
database puts repeaters on the six nets over the limit (19 buffers in run top-29, see
`ECO on the routed database`_).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Supplies come from bumps above the block through an M8/M9 mesh. M7 straps run across the
whole die and meet the tiles' M6 straps, and M5 and M6 straps serve the bands, the
channels and the SRAMs.

=====  =========================================  =========  ========  ==================
Layer  Use                                        Width um   Pitch um  Joined to
=====  =========================================  =========  ========  ==================
M1     rails along the rows                       0.018      0.54      M2
M2     rails along the rows                       0.018      0.54      M5
M5     straps in the bands and channels, and      0.12       2.16      M6, SRAM pins (M4)
       over the SRAMs
M6     straps in the bands and channels           0.288      8.64      M7
M7     straps over the whole die                  0.544      10.8      M8, tile pins (M6)
M8     mesh                                       1.6        8.0       M9
M9     mesh, fed at the bumps                     1.6        8.0       bumps
=====  =========================================  =========  ========  ==================

The M5 pitch of 2.16 um puts a full VDD and VSS pair into every wrapper strip (2.59 um
wide), whose rows have no other strap. Vias between M6 and M7 are spread to a cut pitch
of 0.078 um and those between M8 and M9 to 0.114 um, because the kit's rule deck wants
wider cut spacing than the LEF. The tiles' M6 straps are their supply pins, and the top
drops vias onto them from every M7 strap that crosses them.

The bumps form one array, 50 um apart in both directions, with VDD and VSS alternating
along every row and every column, so each bump's four neighbours are of the other supply.
Pads are 16 um across, and the array is centred on the die: 32 VDD and 32 VSS bumps in
four rows of 16 for the 778.464 um by 192.24 um strip of run top-71i (21 and 21 in three
rows of 14 for the 712.8 um by 153.36 um strip of release 1.3). A bump feeds every M9
strap of its net under its pad at four points, 4 um apart. The flow writes these points as
``[power]`` sources, each ``[layer, x, y]``, to
``build/desna_sch/reports/power_sources.toml`` after the floorplan, and the target fails
until ``signoff/desna_sch.bumps.toml`` holds the same points. The first array put the VSS
bumps 25 um east of the VDD bumps, which made twice as many bumps as a 50 um pitch allows
(45 and 42 on the older, wider strip).

Top-level budgets
~~~~~~~~~~~~~~~~~

The specification's limits give the port budgets, counted from the mean clock arrival at
the registers:

=================================================  =======  ===========  =======
Ports                                              Kind     Max (ns)     Load fF
=================================================  =======  ===========  =======
``arr_*``                                          in       0.50         
``gnt_*``, ``slot_sync``                           out      0.50         5
``xbar_*``                                         out      0.555        5
AHB-Lite inputs, ``hresetn``                       in       0.61         
``hreadyout``, ``hresp``, ``hrdata``               out      0.61         10
test and BIST ports, ``rst_n``                     in/out   0.50         5
every port, shift mode                             in/out   5.0          10
=================================================  =======  ===========  =======

Minimum delays are 0, every input is driven by ``BUFx2_ASAP7_75t_L``, and the resets are
bounded by one period from the pin to the first synchronizer stage (10 ns in shift mode),
with no hold check there.

Inside the top, the tile's budgets (see `Port budgets`_) leave these cycles:

==========================  =================================================  =========
Cycle                       Path                                               Top's time
==========================  =================================================  =========
T1 (pair and quad)          request pin, two compares, up to 150 um of wire,   950 ps
                            quad register
T2 (root)                   quad register, root compare, winner add, winner    1076 ps
                            register, group compare of the slot step
winner broadcast            winner register to every tile, up to 400 um        450 ps
accept gather (M)           accept pins of eight tiles, mask and settings      950 ps
configuration bus           tile's own stage register to the tile              300 ps
slot broadcast              tile's own copy of phase, pointer and step         300 ps
SRAM port                   tile pin, wrapper mux, SRAM pin                    200 ps
==========================  =================================================  =========

A repeated wire at the slow corner covers about 100 um in 110 to 125 ps, so every path
that crossed the die in one cycle was short on the global route's wires (see *Top runs
06 to 09*, section "Placed against routed", and *Top runs 10 to 14*). The configuration
bus from the slave at the west end, its read data, the BIST port and the slot broadcast
now pass register stages on the way: each tile has its own copy of the slot registers
and its own configuration stage, tiles 4 to 7 take the bus through one more stage at the
centre, each tile's read data comes back through a register of its own, and each SRAM
pair has a BIST stage and compares its own read data. No such cycle needs more than
about 350 um of wire. The winner broadcast and the gathering of ``tile_ready``,
``tile_overflow`` and the per-tile resets still cross half the strip or more in one
cycle.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The top's tree is built by the flow's tree builder from LVT buffers, with a skew bound
of 40 ps and wires estimated at M5's values. The builder balances the top's flops and
the 16 SRAMs against the insertion delay that the tiles' views state (266 to 294 ps at
SS), through the tile gates. The trunk therefore runs along the north band, and the
tile clock pins see the clock at 275 to 300 ps, the top's flops at 546 to 612 ps (run
top-28, SS, no derates). The SRAMs sit on the same tree as the flops. Setup and hold
are repaired behind the tree with the constraints read again, at both corners.

Every step from placement on estimates wires from the platform's extraction rules, not
from its plain layer values, and repairs take one percent of period to be worth ten of
area, since the top's core has room to spare (*Runs top-75 and top-76*). On the plain
values the tree stage read the top at +12 ps at SS, and the tiles' request wires into
the quad registers at 212 ps, where the first extraction behind the detailed route gave
-396 ps and 379 ps; the repairs before routing therefore aimed at slack that the routes
took away.

The global route runs without the flow's design repair, and timing is repaired once on
the extracted wires after the detailed route, without its design part (see the record
of runs top-18 to top-28 for why). That repair is told to mend setup however far the
routed slack lies from its target: left to itself it mends hold alone where setup misses
by over a tenth of the period, which the tops on the two-level tile did (-105.2 and
-158.6 ps, runs top-47 and top-53, ``runs/power-08.rst``). Fillers go in after that repair, and the router runs
again over them. Run top-28 routed with no router violation, 42,502 cells of which
19,179 buffers, at 65.8% of the core with the macros.

That database's slack at SS was -132.0 ps, 1,850 endpoints and -87.9 ns in all (flat
run flat-07), on three kinds of path: the configuration read data gathered from the far
tiles into ``hrdata``, the quad nodes, and the winner registers. Two causes share the
blame. At 580 ps of insertion, the 5% derates alone put about 58 ps between a launch and
a capture clock that stand apart along the strip, and the top's flops spread over 65 ps.
And the long wires carried the BUFx2 repeaters that repair gave them for slew at
placement.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

An ECO stage (``flow/desna_sch/eco.tcl``, settings in ``flow/desna_sch/eco.mk``) runs
between the filled database and the final stage. It loads both corners, each with its
own copy of the extracted wires, and works in rounds, each ended by legal placement, new
wires for every net whose cells are new, moved or resized, a detailed route, a check of
the router's markers and the antenna rules, new wires once more for every net laid far
longer than its pins ask, and a new extraction. The detailed route also lays again the
wires of neighbouring nets, and in the channels between the tiles some come back several
times longer than their pins ask: a net of three pins 16 um apart went 250 um down the
centre channel and back. Every net longer than three times the half perimeter of its
pins' box and 40 um therefore loses its wire after each route and is laid again alone.
The rounds:

- a buffer at each data input that meets logic without one, and design repair on the
  nets with a pin over the slew or capacitance limit alone, with
  every other net and cell held, since on this die design repair would otherwise buffer
  every long net and every net over a tile. It reads placement estimates, so a net found
  over the limit again gets 20 points more margin each pass (one scan-enable net read
  344 ps against 320 at sign-off after three passes at 20%, run top-55);
- every output timed 70 ps tighter than its budget, since flat timing counts the
  budgets from the whole design's mean clock arrival, which the tiles' registers set,
  and at SS read an output up to 61 ps worse than the top alone (``bist_fail`` on run
  top-78: +47.4 ps alone, -13.4 ps flat, with 40 ps here);
- passes of sizing for setup at SS (three, aiming for 25 ps), with no buffers added or
  removed and no logic rebuilt, so that the strip's repeaters grow to the size their
  wires need; hold buffers at FF where an end has under 18 ps; and 35 ps of hold at ends
  that data inputs reach, whose input delay counts from a register that shares no clock
  path with the capturing one, and which sign-off read 7 ps worse than the flow. Those
  buffers go on the end's worst hold path, at the input pin nearest the end that has
  75 ps of setup slack: the end itself where it can, else a pin further back on the
  input's branch. An end that several branches reach, such as a read data register
  behind its multiplexer, takes them branch after branch, its hold read again after
  each (up to six a pass). The settings, with the runs that set them, are in
  ``eco.mk``;
- up to three closing rounds, until none of the following is left and hold at FF is at
  least 8 ps: hold buffers where an end has under 18 ps, and again at the ends that data
  inputs reach where they have under 35 ps; design repair on the nets over a limit; on
  every clock net with a pin over 57 ps of slew at SS, a BUFx6f fed from the same net
  for each group of registers more than 40 um from its driver that holds such a pin
  (registers within 25 um of a member join the group), where their outputs keep 40 ps
  of setup slack and a later round follows to repair hold, and elsewhere the next size
  for the driver; and a new leaf for every port flop whose clock arrives more than
  45 ps from the port flops' mean. The last sizing pass's route leaves a few of each,
  since it lays some wires shorter and others longer. Sign-off holds clock pins to 60 ps
  of slew at TT, and read 0.87 to 1.0 times the ECO's figure at SS on runs top-76 and
  top-78, hence the bound of 57 ps. Where a leaf's registers lie in two groups 80 to
  105 um apart, a larger driver, even a BUFx24, left the far group over the bound, since
  the slew there comes from the wire (*Runs top-80, top-81 and top-82*). Sign-off holds
  port registers to 55.6 ps of the mean at every corner. The port flops are those on
  paths from data inputs and to outputs, scan and test ports aside (790 on run top-82, against sign-off's 789). A flop beyond the bound
  takes its clock from the nearest leaf within 40 um whose buffer has the same root, the
  clock port or the same gate, and whose arrival lies nearest the mean;
- fillers back, a last route and extraction. The ECO puts back the plain fillers
  alone, and takes out the decaps that the flow placed: the decap cells carry M1
  shapes, and the route that mends their spacing lays again the wires around them,
  some of which come back far longer in the channels between the tiles, with no repair
  behind that route. The top's rows therefore hold no decap cells; the tiles keep
  theirs;
- the LVT twins of the RVT cells on every path under 10 ps in the functional mode,
  and the RVT twins of the LVT cells on every hold path under 18 ps at FF that have
  25 ps of setup slack. Twins share footprint and pins, so that no cell moves and no
  wire changes; a swap is taken back if it lowers the worst hold, or, for the RVT
  twins, if it leaves its end no better or takes the worst setup under its floor.

On run top-82 it took setup at SS from -24.9 to +3.3 ps in the functional mode on the
flow's extraction, with the outputs 70 ps tight, hold at FF from +1.9 to +13.3 ps, and
the pins over its 288 ps slew or a capacitance limit from 77 to 0 (*Runs top-80, top-81
and top-82*). The first closing round split nine groups of 27 registers off seven clock
nets; the rounds upsized 17, 20 and 7 clock drivers and moved three port flops to
another leaf. Sign-off figures for this layout are those of run signoff-09. The top's
flops see the clock 588 to 726 ps after the pin at SS (650.6 ps on average, level report
of run signoff-09), so the derates still cost about 65 ps between far-apart flops.

Timing across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the top's routed netlist with all eight tiles' routed
netlists, each with its extracted SPEF (``read_spef -path u_tile_t``), in one session
for each corner and mode, with propagated clocks. A net without parasitics fails the
run, and so does a tile SPEF without its port nets (``make flat-timing-bad``). Run
flat-11 (top of run top-39 ``6d82bf4dee0e``, tile of run tile-07 ``4de5c4caa382``) gave,
in ps:

======  =====  ==========  =========  ========  =========  ========
Corner  Mode   Setup WNS   Setup TNS  Failing   Hold WNS   Failing
======  =====  ==========  =========  ========  =========  ========
SS      func   +8.4        0          0         +25.6      0
SS      shift  +4,116.4    0          0         +25.6      0
SS      bist   +8.4        0          0         +25.6      0
FF      func   +220.2      0          0         +3.4       0
FF      shift  +4,508.9    0          0         +3.4       0
FF      bist   +220.2      0          0         +3.4       0
======  =====  ==========  =========  ========  =========  ========

Release 1.1 (run flat-12, tile-12b and top-42) met setup at SS with +6.2 ps but missed
hold at FF by 3.0 ps on five ends from ``hsel`` and ``haddr[16]`` into the bus slave's
read data register, in every mode. In the top alone those ends had +18 ps, under the
ECO's 35 ps margin, but the ECO buffered an end only at its own data input and only with
75 ps of setup slack there, and these registers' data inputs also take the returned read
data (41 ps). The ECO now puts the buffers on the input's branch ahead of the read data
multiplexer, branch after branch (``runs/top-45-input-hold.rst``). Release 1.2 (run
flat-16, tile-12b and top-45) meets flat timing in every mode:

======  =====  ==========  =========  =========  ========
Corner  Mode   Setup WNS   Setup TNS  Hold WNS   Hold TNS
======  =====  ==========  =========  =========  ========
SS      func   +18.8       0          +18.4      0
SS      shift  +4,341.6    0          +18.4      0
SS      bist   +18.8       0          +18.4      0
FF      func   +203.7      0          +4.6       0
FF      shift  +4,620.7    0          +4.6       0
FF      bist   +203.7      0          +4.6       0
======  =====  ==========  =========  =========  ========

Its worst ends lie inside the tiles: for setup each tile's ``acc_valid[25]`` (+18.8 ps,
where the tile's own sign-off run reads +35.6 ps on its worst path; the 18.8 ps path was
also second in release 1.1), for hold scan inputs (+4.6 ps, the tile's own figure).

Every net has its parasitics. Run flat-08, on the layouts before, missed by -41.4 ps at
SS (the winner broadcast into tile 7) and -5.3 ps at FF (arrival inputs into their
capture registers). Two changes closed them. The tile's views now carry the tile's own
derates in their setup and hold arcs, so the top's flow and its ECO see the 5% on the
tile's clock and data paths behind each pin (16 to 45 ps of setup at SS). And the top's
ECO keeps 35 ps of hold at the ends that data inputs reach, because the ports' budgets
count from the mean clock arrival, which the top's own registers set when the top is timed
alone and the tiles' registers set in the whole design, 45 ps earlier at FF. The flat runs
also print where each tile pin group's data arrives against its tile's mean clock (see
`Port budgets`_).

The SLVT share is 0% by count and by area at both levels and over the whole design
(``make slvt-share``, limit 25%). ``make level-report`` gives each level's utilization
and clock latency from its final database (run own-05, on tile-07 and top-39):

=========  =============  ==================  ==========  ==================  =========
Level      Utilization    Flop clock, SS      Skew, SS    Flop clock, FF      Skew, FF
=========  =============  ==================  ==========  ==================  =========
sch_tile   66.2%          259 to 305 ps       45.7 ps     150 to 176 ps       26.3 ps
desna_sch  14.3% of rows  506 to 606 ps       100.0 ps    305 to 373 ps       68.7 ps
=========  =============  ==================  ==========  ==================  =========

The top's skew rose from 66.2 to 100.0 ps at SS with the 30 clock gates of its register
groups, whose branches the tree builder balances only coarsely against the free ones.

Power and IR drop
-----------------

Most of the scheduler's power goes into its registers and the clock that reaches them.
A tile holds about 4,100 flip-flops. The clock gates of the specification (section
"Clock gating") stop a sleeping tile altogether and, in a busy tile, every register group
outside its load phases, so that only 12 flops a tile run on the tile's clock. At the top
only the slot counter, the resets, the bus slave and ``STATUS`` run on the free clock, and
each SRAM is clocked only on an access. This section gives the standard-cell power of
three testbench runs, taken from gate-level activity, and the static IR drop of both
supply grids.

Method
~~~~~~

Each run of the testbench (*Desna-SCH verification*, section "Runs") is simulated in
Verilator on the layout netlists: the tile's routed netlist in all eight places and the
top's own netlist around them. The standard cells are modelled from the functions in
their Liberty files, without delays, and the SRAMs by the project's own model. The
simulation dumps every net of both netlists over a window of steady operation, and
each cell pin then gets the toggle count and the high time of its net, written as
SAIF. A run that fails its own checks gives no activity.

=========  ===============================================  ==========  =====  ======
Run        Traffic in the window                            First slot  Slots  Cycles
=========  ===============================================  ==========  =====  ======
full       one cell per input and slot, any output and      528         48     768
           class (after the four class rounds)
load30     30% Bernoulli arrivals per input                 64          96     1,536
idle       no arrivals, after every tile has gone to sleep  90          64     1,024
=========  ===============================================  ==========  =====  ======

Power is computed by OpenSTA at the typical corner (TT, 0.7 V, 25 C) with the
extracted parasitics of each level and its functional constraints. Each copy of the
tile gets its own activity at the top. The clock is made virtual, with its period
kept, once the constraints are read. The power analysis would otherwise give every pin
of the clock network the full clock rate and ignore the dump there, so a stopped tile
would still show its whole clock tree.

The IR drop comes from OpenROAD's grid analysis of VDD and VSS with the cell powers of
each run. M8 and M9 have no resistance in the platform, so they get 8.4 and
8.9 x 10^-3 per micron, in the units of the platform's other layers, from the kit's
extraction rules before the analysis.

* The tile is fed where the top's M7 straps cross its M6 supply pins, modelled as one
  source every 10.8 um (the M7 pitch) along each pin. Each run uses the activity of its
  busiest tile.
* The top is fed at the bumps' M9 feed points that the floorplan writes (see
  `Power grid and bumps`_). Each tile draws the power of its own
  cells, as the flat power run found it, at its M6 pins, and each SRAM draws its own
  power or 1.0 mW, whichever is more.

The limits are the specification's: at 30% load at most 45% and when idle at most 15%
of the full-load power, and a static IR drop of at most 0.8% of the supply in the tile
and 1.6% at the top, at full load. The other two runs' IR drops are reported only.

Results
~~~~~~~

All figures come from the own checks of run release-1.2: the routed tile of run tile-12b
in all eight places and the routed top of run top-45, with their extracted parasitics,
in mW. Release 1.1 (top-42, the top before the ECO change of run top-45) and run power-06
gave the same figures within 0.01 mW, and 51.97% at 30% load. Run power-03 gave the
figures before clock gating (tile-05 and top-29), and power-04 those of release 1.0
(tile-07 and top-39).

=========  =============  ===========  ==========  ===============  ==============
Run        Eight tiles    Top's own    All cells   SRAMs (apart)    All cells,
                                                                    power-03
=========  =============  ===========  ==========  ===============  ==============
full       15.28          9.36         24.64       21.13            47.09
load30     8.00           4.81         12.81       8.05             37.70
idle       0.72           2.03         2.75        2.06             7.12
=========  =============  ===========  ==========  ===============  ==============

=============  ========  ==============  ==========  =====  ======
Ratio          Tiles     Whole design    power-03    Limit  Result
=============  ========  ==============  ==========  =====  ======
idle/full      4.78%     11.14%          15.13%      15%    pass
load30/full    53.35%    51.99%          80.06%      45%    fail
=============  ========  ==============  ==========  =====  ======

Against power-03 the gates took 48% off the full load and 66% off the 30% load. The 30%
load still misses.
At 30% load every tile has an arrival or a backlog in nearly every slot, so its gate stays
open, and a tile that requests runs its clock tree down to the request and accept
stages in every iteration, whatever the number of cells. The clock network, which no
longer reaches idle registers, is still the largest part (see ``runs/power-04.rst``).
Release 1.1 gathers the tile's 114 clock gates at the core's centre and holds the
tile's latency with buffers at its clock root (see `Clock tree`_). The part of the tree
behind the tile gates and ahead of the group gates fell from 5.28 to 2.66 mW over the
whole design, and the ratio from 56.6% to 52.0% (``runs/power-06.rst``). A third
attempt, a second gate in front of the tile's key gates, raised the 30% load instead
(``runs/power-07-trial.rst``). What runs in every cycle at every load is now the top's
free clock (1.0 mW), the tiles' trunks (2.7 mW), and the registers clocked by slot
phase.
The SRAMs are given apart, as the specification's ratios count standard cells. Each is
clocked only on an access now, and draws 1.3 mW at full load (48% of cycles) and
0.13 mW idle, where it drew 2.56 mW at every load before.

=========  =================  ==============  ===============  =====  ======
Level      full (judged)      load30          idle             Limit  Result
=========  =================  ==============  ===============  =====  ======
sch_tile   0.169%             0.157%          0.030%           0.8%   pass
desna_sch  0.777%             0.567%          0.539%           1.6%   pass
=========  =================  ==============  ===============  =====  ======

The top's drop is fed from the 50 um bump array (21 VDD and 21 VSS bumps). With half the
bumps of run power-03 it rose from 0.912% to 0.967% at full load in release 1.0, and fell
to 0.777% with the lower power of release 1.1.
The drop is the worse of the VDD drop and the VSS rise over every cell's supply pins, at
0.7 V. The sign-off's own power and IR checks, which run the full-load workload, pass at
both levels (``runs/release-1.2.rst``).

``make -f tools/power.mk ir-tile ir-top`` runs it all, about 45 minutes, most of it
the simulator's build. ``make -f tools/power.mk power-check-bad`` must see the check
fail on a result without the idle run and on an idle run with twenty times its
activity.

CI checks
---------

CI lays the tile out through placement at every landing and holds the placed tile to
the floorplan above. The figures that the checks compare against stand in a small table
for each level (``flow/sch_tile/targets.tcl`` and ``flow/desna_sch/targets.tcl``), and a
change to the floorplan must change that table too. The top is checked in the same way
wherever a top placement exists, which is not the case in CI.

``make check-floorplan`` prints one line for each check, with the figure it found:

=====================  ====================================  ==================  ===================
Check                  What is held                          Tile                Top
=====================  ====================================  ==================  ===================
``outline``            core margin on every side             1.08 um             2.16 um
``utilization``        cells and taps over the rows          57 to 66%           5 to 52%
``routing_layers``     layers of the flow's settings         M2 to M6            M2 to M7
``supply_layer``       top layer of the grid, supply pins    M6                  M9
``macros``             count and orientation                 none                8 tiles, 16 SRAMs,
                                                                                 all R0
``macro_grid``         tile origins                                              0.432 by 2.16 um
``macro_pins``         macro pins on the top's tracks                            every pin
``macro_halos``        cells and rows next to macros                             none, and none in
                                                                                 the 0.5 um east of
                                                                                 each SRAM
``channels``           gap between neighbouring tiles                            at most 12 um
``macro_facing``       SRAM pins on the west edge, towards                       every SRAM
                       the tile of the same index
``pin_*``              edge, layer, order of the groups,     as under Pins       as under Pins
                       stretches, corners and tracks
``scan_*``             chains traced from ``scan_in[k]`` to  2 chains, lengths   16 and 17, lengths
                       ``scan_out[k]``, every flop a scan    within 1            within 1
                       flop on a chain, enables from
                       ``scan_en``
=====================  ====================================  ==================  ===================

The bands of utilization run from just under the outline's own aim (58% for the tile)
or half the figure of run top-14 (for the top) up to about the placement density of the
flow's settings. A chain is followed through the buffers and
inverters that repair puts in, and an enable through its buffer tree, so a chain that
breaks, forks or skips a flop fails even where the stitching step reported success.

``make check-placed`` runs the legality check of the placement, checks that every macro
is fixed inside the core and apart from the others, that every supply pin of every
instance is on its supply net and that each supply's shapes are joined. For every mode
(func and shift, and bist at the top, besides the flow's own constraints) it reads the
constraints into the placed design and fails on any warning while they are read, on
any unconstrained endpoint and on any register clock pin without a clock. It then reads
the logs of synthesis and of the layout steps for constraints that matched nothing.

A third target of the same group proves the placed tile, with its chains stitched, equal
to the RTL. ``scan_en`` is held at 0, and the scan outputs, which the RTL ties low, are
left out on both sides. Five bits of the configuration data register are unread and
removed by synthesis, so registers are matched by behaviour rather than one to one.

Each of these checks was seen to fail on a bad input made from the tile's placement by
the scripts in ``tests/cases`` (``make check-cases``, kept out of CI; run ci-01).
