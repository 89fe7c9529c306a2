Power run 08: every tile register two gates deep, and a gated bus slave
=======================================================================

This is the fourth attempt at the 30% load ratio. Release 1.2 drew 51.99% of its
full-load standard-cell power at 30% load (full 24.64, load30 12.81, idle 2.75 mW), and
45% needs about 3.1 mW less in both runs.

Where the power went
--------------------

The power breakdown (``make -f tools/power.mk breakdown``) now separates leakage by
cell kind and threshold voltage, the clock gates' power in the cycles they stay shut,
the tree by the gate level above it, the tile trunks with their root delay chain and the
top's free tree by segment. On release 1.2's layouts (``build/power/breakdown``), the
parts that do not fall with load were:

================================================  =======  =======  ==========
Part (mW, TT, whole design)                        load30   full     idle/full
================================================  =======  =======  ==========
tile trunks, from the tile gates to the tiles'      2.656    2.656    0%
own gates (top part 0.318, root chains 0.037)
top's free tree (root 0.027, strip trunk 0.092,     1.005    1.005    100%
branches to tile gates 0.030, to the top's own
gates and flops 0.856)
tree behind the top's gates on the free clock       0.620    0.623    0%
bus slave clock pins (536 flops, data 0.000)        0.594    0.594    100%
top match (u_match) clock pins                      0.717    0.867    0%
tile tag lead clock pins                            0.686    0.785    0%
clock gates in the cycles they stay shut            0.205    0.191    4%
(request and accept key gates 0.156 of it)
slot control clock pins and data                    0.150    0.150    100%
leakage (LVT 0.164, RVT 0.028, no SLVT)             0.192    0.176    127%
================================================  =======  =======  ==========

Leakage is 1.5% of the 30% load, so the higher threshold voltage can hardly move the
ratio. A trial of the routed tile and top of release 1.2 with cells of 20 ps setup slack
(25 ps at the top) swapped from LVT to RVT by script swapped 2,715 tile cells and 2,229
top cells and took leakage from 15.5 to 14.0 uW a tile and from 26.4 to 21.8 uW at the
top, 16 uW of the design's 150 uW (setup and hold in the tile's final report unchanged
at +2.6 ps SS and +4.6 ps FF). ``repair_timing -recover_power`` changed no tile cell.
With 0.03 points of the ratio at stake, the swap was not taken into the flow.

The top's free tree was tried in fewer, larger stages at its tree stage on release 1.2
(2 threads, against a 2-thread rebuild of the release settings at 1.19 mW of free tree):
larger buffers with leaves of 32 sinks (1.21 mW, hold +7.8 ps), the same with BUFx4
(1.24 mW), and a shared delay chain of four or ten buffers at the port (1.10 and 1.16 mW,
hold -22.3 and -102.6 ps at FF after 10,400 hold buffers). Most of the free tree was
the branches to the bus slave's flops along the strip (0.54 mW, 2.8 mm of leaf wire),
so the change below gates those flops instead.

Change
------

The tile trunk is the largest part. Its tree reached 82 gates and 12 flops directly,
because the tile's registers sat zero, one or two gates deep, and the tree builder pads
shallower branches to its skew bound. Now every register of the tile is two gates below
the tile's clock pin (*Specification*, clock gating): 15 gates on the tile's clock (four
row gates, a stage gate for the request stage and one for each accept stage, and front
gates for the pointer, accept-result, status, configuration and SRAM port gates), with
the existing gates behind them. The bus slave's write data, held request fields, stage
fields and returned read data got gates of their own. The plan was reviewed before the
RTL (*Design review*, findings 43 to 49).

The first layout with a tree skew bound of 30 ps padded every leaf. The builder holds
back 50 ps of its bound for routing with two gate levels, so at 30 ps it had none left:

==========  =====================================  ========  ==============  ===========
Run         Tree settings                          Buffers   Setup at SS     Hold at FF
==========  =====================================  ========  ==============  ===========
tile-13     bound 30 ps, outputs 15 ps early       755       -9.4 (tree)     not routed
tile-14     bound 30 ps, no early outputs          451       -16.0 (tree)    not routed
tile-15     bound 60 ps, outputs 15 ps early       282       -7.8 (tree)     +1.4 (tree)
tile-16     bound 60 ps, outputs 25 ps early       277       +1.7 (tree)     -0.0 (tree)
tile-17     bound 60 ps, 15 ps, eight sizes        312       -4.1 (tree)     +2.2 (tree)
tile-18     bound 60 ps, outputs 25 ps early       277       +2.4 (final)    -0.8 (final)
tile-19     bound 60 ps, outputs 20 ps early       277       +1.6 (final)    +2.6 (final)
release     bound 30 ps, 15 ps, one gate level     264       +2.6 (final)    +4.6 (final)
==========  =====================================  ========  ==============  ===========

Runs tile-14 to tile-17 went to the tree stage at 4 threads; tile-13, tile-18 and
tile-19 at the pinned 8. Tile-18's hold miss was on the ``req_valid`` outputs, which the
25 ps of early clock squeezed against their 0 ps hold budget. In tile-19 the tree's skew
was 29.7 ps, its latency 244.8 to 274.4 ps at SS, and the root delay chain took two
buffers to bring the mean arrival from 266.3 to 304.0 ps against the 311 ps target. The
synthesized cells grew from 3,678.0 to 3,683.6 um2, and the die by one site, to 74.844 x
96.660 um (7,234 um2, limit 7,300).

Run top-47 laid the top out on tile-19 (``make -f flow/desna_sch/top.mk desna-final``,
8 threads): setup -12.5 ps at SS (TNS -35.0 ps) on the winner wires to tiles 7 and 0,
hold +18.2 ps at FF, 467 tree buffers against 555, die 712.800 x 153.360 um. The tile's
view read the worst ``win_*`` setup 10 to 14 ps later than release 1.2's (the path from
``win_input[67]`` through the accept tree is 14.6 ps longer, with the capture clock
unchanged at 272.7 ps), and the top's flow final report had read +17.5 ps on release 1.2.

Results
-------

Run power-08: ``make -k -f tools/power.mk ir-tile ir-top breakdown`` on tile-19 and
top-47, with the runs and windows of release 1.2. Standard cells at TT:

=============================================  ==============  ==============
Figure (mW)                                    release-1.2     power-08
=============================================  ==============  ==============
full                                           24.64           22.76
load30                                         12.81           10.83
idle                                           2.75            2.11
load30/full (limit 45%)                        51.99%          47.60%
idle/full (limit 15%)                          11.14%          9.26%
tile trunks (tile part, chains, top part)      2.656           0.966
top's free tree                                1.005           0.838
bus slave clock pins                           0.594           0.119
IR drop of the top, full load                  0.777%          0.803%
=============================================  ==============  ==============

The trunk that runs in every cycle of an awake tile fell by 1.69 mW, and the bus slave
by 0.48 mW. The 30% load fell by 1.98 mW and full load by 1.88 mW, so the ratio fell by
4.4 points but missed 45%. Two further changes were tried on top of this one
(``runs/power-09.rst``) and withdrawn.

Closing the top
---------------

The release needs both levels to pass sign-off whole. The top of run top-47 missed setup
at SS by 12.5 ps in its flow final report (sign-off read release 1.2's top 5.7 ps better
than the flow). Two more layouts of the same RTL followed:

==========  ==================================================  ======================
Run         Change                                              Top, flow final at SS
==========  ==================================================  ======================
tile-25     the RTL and settings of tile-19 (DEF byte for byte
            the same as tile-19)
top-52      top on tile-25, ECO sizing aiming for 40 ps of      -81.7 ps (TNS -208.9),
            setup instead of 25                                 16 slew pins; its third
                                                                route lost 75 ps
tile-26     tile-19 with the winners repaired at 490 ps behind  tile +0.0 ps SS,
            the tree (the view's worst ``win_*`` setup 277.4    +3.4 ps hold FF
            ps against 307.2)
top-53      top on tile-26                                      -17.8 ps (TNS
                                                                -2,287.4), hold
                                                                +11.7 ps FF
==========  ==================================================  ======================

On all three tops the routed database came to the ECO between 105 and 159 ps short (the
ECO of release 1.2 started at +10.1 ps), and the ECO's three passes of sizing and
routing did not recover it. In top-53 the misses spread over the quad registers, the
winner registers and the winner pins of tiles 0 and 7. The cause was not found within
that session, and the change was withdrawn; the next section found it.

Run power-10 (tile-26 and top-53) gave full 22.98, load30 10.92 and idle 2.08 mW:
47.53% and 9.06%, top IR drop 0.806% at full load. Its breakdown's parts that do not
fall with load, against release 1.2:

================================================  =============  =============
Part (mW at 30% load)                              release-1.2    power-10
================================================  =============  =============
tile trunks, root chains and top part              2.656          1.027
top's free tree                                    1.005          0.825
tree behind the top's gates on the free clock      0.620          0.625
bus slave clock pins                               0.594          0.118
clock gates in cycles they stay shut               0.205          0.090
top match clock pins                               0.717          0.715
tile tag lead clock pins                           0.686          0.686
tile control and slot control clock pins           0.249          0.247
leakage                                            0.192          0.205
================================================  =============  =============

What limits the ratio now: about 3.1 mW at 30% load still does not fall with load (the
tile trunks 1.03, the top's free tree 0.83 with 0.66 of it in the branches to the top's
own gates and to the flops that stay on the free clock along the strip, the tree behind
the top's reduction gates 0.63, the reduction registers clocked by slot phase 0.72, and
the tag leads that reload at every commit 0.69), and 45% needs about 1.1 mW more off
both runs at this full load. The change is withdrawn from the design until a top on it
closes timing, and the RTL, the tile's tree settings and the root delay check go back
to release 1.2's; they stand in the history at commits 7628fa7, 2043a48 and 3536ea4.

The cause, and the tops that closed
-----------------------------------

The repair on extracted wires behind the top's detailed route repairs setup only where
the routed slack, less its 10 ps margin, lies within a tenth of the period (111 ps) of
zero. The logs of the route step show it: release 1.2's top came to it at -63.3 ps and
was repaired to +10.5 ps (1,030 cells resized), while top-47 came at -105.2 ps and
top-53 at -158.6 ps, and on both the step made hold repair alone. The ECO then had only
sizing to offer. The route step now asks for setup repair at any distance (in the tool
layer's route hook). The same tiles, rebuilt byte for byte, gave:

==========  ==========================================  ======================  ======================
Run         Change                                      Top, flow final (SS     Sign-off, slack and
                                                        setup, FF hold)         electrical only
==========  ==========================================  ======================  ======================
tile-27     tile-19 again (same final DEF)
top-54      top on tile-27, repair at any distance:     -3.7 ps (TNS -11.6),    setup +0.6, hold +9.6
            its rounds were undone (the full timing     +17.3 ps                ps; electrical pass
            after them read -420.8 ps), ECO from
            -105.2 ps
tile-28     tile-26 again (same final DEF)
top-55      top on tile-28: the route step's rounds     -0.8 ps, +18.1 ps       setup +6.3, hold +8.4
            reached +12.6 ps (1,653 cells resized),                             ps; electrical fails:
            ECO from +1.5 ps                                                    one scan-enable pin,
                                                                                344 ps against 320
top-56      top-55 with the ECO's slew repair raising   +7.4 ps, +18.1 ps (the
            its margin on a net found over the limit    ECO's final figures)
            again (20% then 40%: two buffers)
top-57      top-56 with the outputs timed 25 ps         +3.6 ps, +18.1 ps       setup +6.5, hold +8.5
            tighter in the ECO                                                  ps; electrical pass
==========  ==========================================  ======================  ======================

Flat timing of the whole design (``make -f tools/flat.mk flat-timing``) on tile-28 and
top-56 missed setup at SS by 4.3 ps on four outputs (run flat-17: ``xbar_input[3]``,
``[0]``, ``[28]`` and ``bist_done``), which the top alone met by 14.2 ps: the output
budgets count from the mean clock arrival of the registers, which the tiles' registers
set in the whole design, 18.5 ps earlier at SS than the top's own. The ECO now times
the outputs 25 ps tighter than their budgets (sign-off and the flat check keep the
specification's). On top-57 flat timing met every corner and mode (run flat-18: setup
+4.5 ps at SS on a tile request key into a quad register, hold +3.7 ps at FF inside the
tiles). The tile of tile-28 read +35.2 ps setup and +3.4 ps hold in sign-off's slack
check (tile-27: +33.2 and +2.4), both electrical checks passed.

The sign-off runs above are ``signoff run ... --only slack,electrical`` on each layout's
build folder. Tile-28 and top-57 (commit 557d51e) went to the release run (run
release-1.3, commit 857695b, which adds two assertions, a corrected form of one of them
and records), whose layouts gave their final reports again. Its record
(``runs/release-1.3.rst``) gives the whole sign-off of both levels, the power runs and
every own check: full 23.02, load30 10.94 and idle 2.09 mW, 47.51% and 9.08%, top IR
drop 0.804% at full load, and the parts that do not fall with load against release 1.2.

