Top runs 10 to 14: the top RTL with the slot step
=================================================

The top RTL now finds the smallest root key of the first iteration, the step of the
virtual time, and drives it to every tile's new ``slot_step`` pins. ``sch_match`` takes
the least key of each group of four outputs in the root cycle (``group_key``) and the
least of the eight groups in the next. These runs took that RTL through the same flow as
run top-09, with the views of tile run tile-02. The RTL came in two versions, by the first
12 digits of their SHA-1 (``build/desna_sch/rtl.sha1``):

==========  ==========================  ==========================  ===============
Runs        ``desna_sch.sv``            ``sch_match.sv``            top's netlist
==========  ==========================  ==========================  ===============
10, 11      6f4b907ad902                16848bd159f1                21,283 cells
12 to 14    5272976709f6                8c405c8926bd                20,959 cells
==========  ==========================  ==========================  ===============

Both have 2,527 flops, 110 more than run top-09.

Rows along the tile edges (top-10, top-11)
------------------------------------------

Run top-10 also left out the row above and below every macro, since the rail on a
tile's north or south edge touches the tile's M1 obstruction (PDN-0252 and PDN-9522 in
the grid step). Slack fell by 122 ps against run top-11, which kept the rows, on the same
netlist. The rows are back, and the rail is an open item for the tile's abstract.

In run top-11 the worst paths drive ``slot_step`` from one register to tiles 0 and 7,
which lie 375 um to either side of the centre, within the tile's input budget of 300 ps::

   u_tile_0/slot_step[2] (sch_tile)      405.82  517.43 -111.62 (VIOLATED)
   u_tile_0/slot_step[0] (sch_tile)      396.92  493.62  -96.70 (VIOLATED)

The second version of the RTL met these.

Root cycle and the root window (top-12, top-13)
-----------------------------------------------

With the second version (run top-12) the worst placed path is the root cycle, which
now holds the root compare and two levels of the group compare after 250 ps of wire from
the quad register::

     1    1.3   29.4   57.5   57.5 ^ u_match.g_output[29].quad[1][2]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     3   16.8   35.8   34.7  310.3 ^ rebuffer31701/Y (BUFx6f_ASAP7_75t_L)
     5    4.6   36.0   60.1  585.5 v _30021_/Y (AO331x2_ASAP7_75t_L)
     2    2.2   24.8   52.7  784.2 v _31644_/Y (AO331x2_ASAP7_75t_L)
     1    0.9   13.0   31.4 1104.7 v _43864_/Y (AO22x2_ASAP7_75t_L)
                13.0    0.1 1104.8 v u_match.group_key[84]$_DFF_P_/D (DFFHQNx3_ASAP7_75t_L)
                            -35.6   slack (VIOLATED)

The root windows hold 1,900 cells in each band now, against 1,311 before, and the
global route overflowed most in the north band above the root window::

   [INFO GRT-9011] Tightest area (401.3, 157.3) (403.6, 159.6) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

Run top-13 therefore put each root window into the half of the band next to the tiles,
twice as wide (65 um), to let the wires along the band pass in the outer half. Overflow
fell from 170 to 75 tracks, but the wider window pushed the quads of the central outputs
aside, and the quad registers missed by 155 ps. It was taken back, and run top-14 repeats
run top-12 on the final scripts.

====================================  =========  =========  =========  =========  =========
Figure                                top-10     top-11     top-12     top-13     top-14
====================================  =========  =========  =========  =========  =========
placed worst slack (ps)               -233.9     -111.6     -35.6      -154.8     -35.6
placed total slack (ps)               -128,823   -21,721    -1,144     -45,182    -1,144
global route worst (ps)               -371.7     -312.6     -329.5     -499.7     -329.5
overflow (tracks)                     184        425        170        75         170
top cells                             44,076     41,484     41,750     42,179     41,750
of them buffers                       22,305     19,637     19,784     20,871     19,784
utilization of the rows (%)           11.8       10.1       10.6       10.0       10.6
SLVT share (%)                        0          0          0          0          0
====================================  =========  =========  =========  =========  =========

Every overflow is at gcell edges that still have free tracks (GRT-9010).

The worst end point of each group in run top-14, on the placement's estimate and on the
global route's wires:

=======================================  ===========  ===========
End points                               placed (ps)  routed (ps)
=======================================  ===========  ===========
group key registers (root cycle)         -35.6        -146.7
``xbar_*`` outputs                       -27.0        -32.5
tiles' ``slot_*`` pins                   -18.3        -149.9
quad registers (T1)                      -5.5         -189.9
tiles' ``cfg_*`` pins                    15.6         -209.9
bus slave registers                      21.5         -329.5
tiles' ``win_*`` pins                    52.0         -122.1
BIST registers                           88.0         -160.2
SRAM pins                                138.9        -162.4
=======================================  ===========  ===========

Not checked in these runs: scan, hold, the clock tree, IR drop and detailed routing.
