Runs
====

Each row is one layout run at the slow corner (5% OCV, 35 ps setup uncertainty), with
ideal clocks up to placement and the clock tree from the tile's routed runs on. Hold is
at the fast corner and was only run on the routed tile. DRC is the router's count. Area is the die. Slack is in ps, placed and then on the global route's wires
where that was run. Each run has its record in this folder.

==========  ===========  =========  ===========  =====  ========  =====  =============  ========================================
Run         Stage        WNS        TNS          Hold   Overflow  DRC    Area (um)      Record and change
==========  ===========  =========  ===========  =====  ========  =====  =============  ========================================
tile-01     placement    +17.0      0                                    84.4 x 110.2   tile-01: first placement, W = 12
tile-02     placement    +2.7       0                                    82.6 x 106.9   tile-02: barred cells out of repair
tile-03     placement    -2.5       -2.5                                 78.0 x 101.0   w10-03: W = 10
tile-04a    routed       -10.3      -2,696.5     +9.1   1         0                     tile-04: tree and routing
tile-04b    routed       -2.2       -5.7         +9.1   1         0                     tile-04: output registers 15 ps early
tile-04c    routed       +3.6       0            +12.8  1         0                     tile-04: repair on extracted wires
tile-04     routed       -1.0       -1.7         +11.4  1         0      78.0 x 101.0   tile-04: dont-use list in that repair
tile-05     routed       -4.1       -148.0       +4.6   1         0      78.0 x 101.0   tile-05: rails on M1 and M2
top-01      global rt.   -480.3     -48,730             515              (tile-01)      top-01: first placement
top-02      global rt.   -329.8     -54,338             448                             top-01
top-03      global rt.   -35.2      -1,586              34,075                          top-03: quads between pairs
top-04      global rt.   -52.0      -6,832              61                              top-03
top-05      global rt.   -11.4      -139                20                              top-03: node strip along the row
top-06      global rt.   -32.0 /    -638                38               770.7 x 164.2  top-06: tile of tile-02
                         -256.5
top-07      global rt.   -121.1 /   -64,714             137                             top-06: free rows at tile edges
                         -380.1
top-08      global rt.   -22.8 /    -592                23                              top-06: bus slave region at the west
                         -311.9
top-12      global rt.   -35.6 /    -1,144              170                             top-10: slot step in the RTL
                         -329.5
top-15      global rt.   -39.8 /    -270                181              736.1 x 157.7  w10-03: W = 10
                         -289.0
top-16c     global rt.   -54.4 /    -2,132              119                             top-16: scan, repair builds scan_en tree
                         -315.3
top-16g     global rt.   -47.3 /    -1,278              218              736.1 x 157.7  top-16: chains 16 and 17, held scan_en
                         -324.0                                                         tree, supply pins on M9 only
top-17      global rt.   +5.1 /     0                   511              736.1 x 157.7  top-17: register stages across the strip
                         -289.0
top-18      global rt.   +11.0 /    0                   119              736.1 x 157.7  top-18: ready and overflow registered
                         -241.9
top-19      global rt.   -7.6 /     -44                 131                             top-18: quads in one compare level
                         -196.4
top-20      global rt.   +70.8 /    0                   532                             top-18: 300 ps wire reserve in synthesis
                         -258.9
top-23      routed       -90.7      -12,251      -8.6   111       stop                  top-18: no useful skew, no design repair
top-27      routed       -104.9     -14,482      +3.0   101       33                    top-18: rows one site off the tiles
top-28      routed       -132.0     -30,952      +3.9   106       0      736.1 x 157.7  top-18: tile blockage off the N/S rails
top-29      ECO          -4.3       -7.6         +8.6   106       0      736.1 x 157.7  top-29: ECO on the routed database
tile-06     routed       +2.9       0            +7.0   2         0      74.5 x 96.7    top-30: tile at 58%, views with derates
top-30      route        stop                                     585                   top-30: straps 0.1 um from the tile pins
top-32      ECO          +2.0       0            +9.5   60        0      709.8 x 153.4  top-30: row shifted off the straps
top-33      ECO          +13.2      0            +3.5   98        0      709.8 x 153.4  top-30: trunk of the largest buffers
tile-07     routed       +0.3       0            +4.8             0      74.8 x 96.7    top-34: clock gates by register group
top-34      ECO          -110.8     -586.1       +8.6             0      709.8 x 153.4  top-34: pin enable into a gate
top-35      ECO          -81.7      -18,888.8    +7.7             0                     top-34: busy bits across the strip
top-36      ECO          -12.8      -21.1        +8.6             0                     top-34: bus slave on the free clock
top-37      ECO          -8.4       -11.4        +8.4             0                     top-34: three sizing passes
top-38      ECO          +19.0      0            +10.0            0                     top-34: request fields while idle
top-39      ECO          +14.0      0            +16.1            0      709.8 x 153.4  top-34: ECO hold margin 18 ps
rel-tile    routed       +0.3       0            +4.8             0      74.8 x 96.7    release-1.0: clean clone of a10486e, the
                                                                                        DEF of tile-07 byte for byte
rel-top     ECO          +14.0      0            +16.1            0      709.8 x 153.4  release-1.0: the DEF of top-39 byte for
                                                                                        byte; both levels SIGNOFF PASS
tile-08c    routed       +3.2       0            +8.5             0      74.8 x 96.7    power-05-trial: clock gates at the core's
                                                                                        centre (trial, not released)
top-40c     ECO          -9.5       -13.3        +18.0            0      709.8 x 153.4  power-05-trial: top on the views of tile-08c
top-41c     route        -160.6     -47,499                265                          power-05-trial: 25 ps at the tile clock pins
                                                                                        as skew (stopped)
tile-09     routed       +3.2       0            +8.5             0      74.8 x 96.7    power-06: settings of tile-08c again
tile-10     routed       -8.3       -468.4       +0.7             0      74.8 x 96.7    power-07-trial: key gates behind a second
                                                                                        gate (withdrawn)
tile-11     routed       -8.7       -240.3       +3.4             0      74.8 x 96.7    power-07-trial: accept half alone
                                                                                        (withdrawn)
tile-12     final        stop                                                           power-06: root chain side by side, two
                                                                                        extraction faults
tile-12b    routed       +2.6       0            +4.6             0      74.8 x 96.7    power-06: gathered gates, root chain to
                                                                                        311 ps
top-42      ECO          +5.0       0            +18.0            0      709.8 x 153.4  power-06: top on the views of tile-12b
top-43      ECO          -9.4       -9.4         +18.0            0      709.8 x 153.4  release-1.1: ECO input hold margin 50 ps
                                                                                        (not released)
rel11-tile  routed       +2.6       0            +4.6             0      74.8 x 96.7    release-1.1: clean clone of 53f3f73, the
                                                                                        DEF of tile-12b byte for byte
rel11-top   ECO          +5.0       0            +18.0            0      709.8 x 153.4  release-1.1: the DEF of top-42 byte for
                                                                                        byte; both levels SIGNOFF PASS
top-44      ECO          +0.1       0            +18.0            0      709.8 x 153.4  top-45-input-hold: input hold buffers on
                                                                                        the worst branch, one a pass
top-45      ECO          +17.5      0            +18.0            0      709.8 x 153.4  top-45-input-hold: branch after branch,
                                                                                        up to six an end in a pass
rel12-tile  routed       +2.6       0            +4.6             0      74.8 x 96.7    release-1.2: clean clone of b84f2c4, the
                                                                                        DEF of tile-12b byte for byte
rel12-top   ECO          +17.5      0            +18.0            0      709.8 x 153.4  release-1.2: the DEF of top-45 byte for
                                                                                        byte; both levels SIGNOFF PASS
tile-13     tree         -9.4                                                           power-08: two gates deep, skew bound 30,
                                                                                        755 tree buffers; stopped in routing
tile-14     tree         -16.0                                                          power-08: no early outputs, 451 buffers
tile-15     tree         -7.8       -930.6       +1.4                                   power-08: bound 60, outputs 15 ps early,
                                                                                        282 buffers
tile-16     tree         +1.7       0            -0.0                                   power-08: outputs 25 ps early
tile-17     tree         -4.1       -296.7       +2.2                                   power-08: eight buffer sizes
tile-18     routed       +2.4       0            -0.8             0      74.8 x 96.7    power-08: 25 ps early, hold on req_valid
tile-19     routed       +1.6       0            +2.6             0      74.8 x 96.7    power-08: 20 ps early, 277 tree buffers
top-47      ECO          -12.5      -35.0        +18.2  341       0      712.8 x 153.4  power-08: top on tile-19, gated bus
                                                                                        slave; power-08 47.60%
tile-20     routed       -0.2       -0.2         +0.8             0      75.4 x 97.7    power-09: a lead gate per VOQ, die past
                                                                                        7,300 um2
tile-21     routed       -8.6       -152.3       +2.8             0      75.3 x 97.7    power-09: behind a commit gate
top-48      ECO          stop                                            715.8 x 155.5  power-09: quad gates on the free clock,
                                                                                        -207.9 before the ECO
tile-22     routed       -4.5       -220.9       +3.2             0      74.9 x 97.2    power-09: a lead gate per half group
top-49      route        stop                           2,636            712.8 x 153.4  power-09: quad gates behind the node
top-50      route        stop                           2,877     152    712.8 x 153.4  power-09: quad enables kept in the strip
top-51      ECO          -12.1      -12.1        +16.3  193       154    712.8 x 153.4  power-09: once-a-window stages; power-09
                                                                                        50.17%
tile-24     synthesis    stop                                            74.9 x 97.2    power-09: five front gates fewer
tile-25     routed       +1.6       0            +2.6             0      74.8 x 96.7    power-08: tile-19 again, same DEF
top-52      ECO          -81.7      -208.9       +16.9  341       0      712.8 x 153.4  power-08: ECO aiming for 40 ps
tile-26     routed       -0.0       0            +3.4             0      74.8 x 96.7    power-08: winners repaired at 490 ps
top-53      ECO          -17.8      -2,287.4     +11.7  300       0      712.8 x 153.4  power-08: top on tile-26; power-10
                                                                                        47.53%
tile-27     routed       +1.6       0            +2.6             0      74.8 x 96.7    power-08: tile-19 again, same DEF
top-54      ECO          -3.7       -11.6        +17.3  341       0      712.8 x 153.4  power-08: top on tile-27, route repair
                                                                                        at any distance; sign-off slack +0.6 /
                                                                                        +9.6
tile-28     routed       -0.0       0            +3.4             0      74.8 x 96.7    power-08: tile-26 again, same DEF;
                                                                                        release-1.3
top-55      ECO          -0.8       -0.8         +18.1  300       0      712.8 x 153.4  power-08: top on tile-28; one
                                                                                        scan-enable pin over the slew limit
top-56      ECO          +7.4       0            +18.1  300       0      712.8 x 153.4  power-08: ECO slew margin raised per
                                                                                        pass
top-57      ECO          +3.6       0            +18.1  300       0      712.8 x 153.4  power-08: outputs 25 ps tighter in the
                                                                                        ECO; release-1.3
rel13-tile  routed       -0.0       0            +3.4             0      74.8 x 96.7    release-1.3: clean clone of 857695b, the
                                                                                        final reports of tile-28
rel13-top   ECO          +3.6       0            +18.1  300       0      712.8 x 153.4  release-1.3: the final reports of top-57;
                                                                                        both levels SIGNOFF PASS
tile-29     routed       -2.5       -19.1        +2.7             0      74.8 x 96.7    power-12: tile enables, root target 311
                                                                                        ps
top-58      ECO          -9.5       -9.5         +6.9             0      712.8 x 153.4  power-12: node group gates on tile-28
top-59      ECO          stop                                            712.8 x 153.4  power-12: top of release 1.3 on tile-29;
                                                                                        hold repair out of buffers
top-60      ECO          -10.2      -671.1       +9.6             0      712.8 x 153.4  power-12: node group gates on tile-29
tile-30     routed       -1.0                    +2.3             0      74.8 x 96.7    power-12: root target 303 ps
top-61      ECO          -22.2      -5,306.6     +11.7            0      712.8 x 153.4  power-12: node group gates on tile-30
tile-31     routed       -8.9                    +3.9             0      74.8 x 96.7    power-12: outputs 14 ps early
tile-32     routed       +0.4                    +7.9             0      74.8 x 96.7    power-12: outputs 30 ps early
tile-33     routed       +1.7                    +3.2             0      74.8 x 96.7    power-12: outputs 26 ps early
top-62      ECO          -49.7      -11,428.1    +7.2             0      712.8 x 153.4  power-12: node group gates on tile-33
tile-34     routed       -8.6                    +4.0             0      74.8 x 96.7    power-12: root target 298 ps
top-63      global rt.   stop                                            712.8 x 153.4  power-12: node group gates on tile-34,
                                                                                        not converging
top-64      ECO          -9.5       -9.5         +6.9             0      712.8 x 153.4  power-12: top-58 again, same figures
tile-35     routed       -1.4                    +4.4             0      74.8 x 96.7    power-12: chain buffer sized, outputs 17
                                                                                        ps early
top-65      ECO          -0.0       -0.0         +14.2            0      712.8 x 153.4  power-12: node group gates on tile-35;
                                                                                        withdrawn
top-66      ECO          +13.8      0            +16.1            0      712.8 x 153.4  power-12: top of release 1.3 on tile-35
r14a-tile   routed       -1.4                    +4.4             0      74.8 x 96.7    release-1.4-attempts: clean clone of
                                                                                        9426ea4; tile SIGNOFF PASS
r14a-top    ECO          +13.8      0            +18.0            0      712.8 x 153.4  release-1.4-attempts: 11 pins over the
                                                                                        slew limit in sign-off
r14b-tile   routed       -1.4                    +4.4             0      74.8 x 96.7    release-1.4-attempts: clean clone of
                                                                                        89a0d99; tile SIGNOFF PASS
r14b-top    ECO          +14.0      0            +18.0            0      712.8 x 153.4  release-1.4-attempts: 4 pins over the
                                                                                        slew limit in sign-off
scan-06a    global rt.   +76.8 /    0                   101              712.8 x 153.4  scan-06: scan pins above the tiles, the
                         -218.5                                                         base
scan-06b    placement    -378.3                                          712.8 x 153.4  scan-06: scan pins on the west edge only,
                                                                                        report stopped at the chain trace
scan-06c    global rt.   +74.6 /    0                   103              712.8 x 153.4  scan-06: tile chains gated by test_mode
                         -296.3
scan-06d    global rt.   +88.1 /    0                   67               712.8 x 153.4  scan-06: chains 16 and 17 looped from the
                         -190.6                                                         west end
tile-36a    routed       -6.6                    +3.3             0      75.3 x 97.7    top-67: serial tags; outline grew past
                                                                                        7,300 um2
top-67a     ECO          -1.5       -2.8         +18.1            0      715.8 x 155.5  top-67: on tile-36a; sign-off -0.6 ps
                                                                                        (bus slave)
top-67b     ECO          -1.5       -2.8         +18.1            0      715.8 x 155.5  top-67: ECO sizing valued higher; no
                                                                                        change, withdrawn
tile-36b    routed       -5.4                    +2.2             0      74.8 x 96.7    top-67: outline held to 58.7%
top-67c     ECO          stop                                            712.8 x 153.4  top-67: on tile-36b; tree late at the
                                                                                        quads, ECO out of hold buffers
tile-36c    routed                               +6.0             0      74.8 x 96.7    top-67: root delay 302 ps
tile-36d    routed       -6.9                    +4.5             0      74.8 x 96.7    top-67: root delay 300 ps
top-67d     ECO          -3.5       -3.8         +17.7            0      712.8 x 153.4  top-67: on tile-36d; sign-off -2.6 ps
                                                                                        (bus slave)
top-67e     ECO          stop                                            712.8 x 153.4  top-67: on tile-36c; ECO out of hold
                                                                                        buffers
top-68      ECO          stop                                     8      712.8 x 153.4  top-67: slave without write data in its
                                                                                        state; -98.2 ps before the ECO
top-69      ECO          -3.1       -3.1         +17.8            0      712.8 x 153.4  top-67: top-67d with bus inputs 15 ps
                                                                                        tighter in the ECO; signoff-04
top-70a     ECO          -3.7       -6.8         +18.0            0      712.8 x 153.4  top-70: outputs 40 ps tighter; flat -3.7
top-70b     ECO          -2.8       -4.8         +17.9            0      712.8 x 153.4  top-70: sizing price; flat -2.0
top-70c     ECO          -2.5       -2.9         +12.4            0      712.8 x 153.4  top-70: pass with buffers; sign-off -0.5
top-70d     ECO          -3.2       -3.2         +12.6            0      712.8 x 153.4  top-70: pass with every repair;
                                                                                        sign-off -0.6, slew
top-70e     ECO          -3.6       -3.6         +18.0            0      712.8 x 153.4  top-70: sizing in functional mode
top-70f     ECO          -3.1       -6.1         +17.9            0      712.8 x 153.4  top-70: outputs 40 ps tighter alone
top-70g     ECO          -3.1       -3.1         +17.9            0      712.8 x 153.4  top-70: LVT round, test inputs free
top-70h     ECO          +10.3      0            +17.9            0      712.8 x 153.4  top-70: LVT round in functional mode;
                                                                                        signoff-05
tile-37     placement    -14.3                          22               83.5 x 109.6   physical design: trial 14-bit netlist
tile-38     routed       -28.6                   +4.3             0      85.7 x 112.3   tile-38: 14-bit leads, derived outline
tile-39     routed       -18.1                   +1.1             0      85.7 x 112.3   tile-38: map scan register, edge strips;
                                                                                        signoff-06
top-72      global rt.                                  814              795.7 x 192.2  top-72: root keys across the centre
top-73      ECO          -287.9     -69,442      +7.7   447       0      795.7 x 192.2  top-72: group keys in their bands
top-74      ECO          -144.1     -28,078      +6.8   501       0      795.7 x 192.2  top-72: step copies from the step
                                                                                        register; signoff-06
top-75      ECO          -1.8       -1.8         -6.5   520       0      795.7 x 192.2  top-75: estimates from the extraction
                                                                                        rules; sign-off +3.8, hold -10.0
top-75a     ECO          +0.9       0            -3.2   520       0      795.7 x 192.2  top-75: long nets laid again, rounds
                                                                                        of limits
top-75b     ECO          -4.3       -4.3         +17.8  520       0      795.7 x 192.2  top-75: closing rounds, then decaps
top-75c     ECO          stop                           520              795.7 x 192.2  top-75: decaps ahead of the closing
                                                                                        rounds
top-76      ECO          +4.2       0            +17.7  520       0      795.7 x 192.2  top-75: plain fillers behind the
                                                                                        closing rounds; signoff-07
tile-40     routed       -8.4       -80.2        +15.5            0      85.7 x 111.8   top-77: tile busy through the map
                                                                                        scan; signoff-08
top-77      ECO          -8.2       -8.2         +18.1  171       0      795.7 x 192.2  top-77: tile-40 under the flow of
                                                                                        c11fe3d; sign-off +19.1, 2 slew pins
top-77a     ECO          -8.1       -8.1         +18.1  171       0      795.7 x 192.2  top-77: closing rounds for input
                                                                                        hold, clock slew and port skew
top-78      ECO          +3.0       0            +16.7  30        0      795.7 x 192.2  top-77: channel ends blocked;
                                                                                        signoff-08
top-79      ECO          +5.4       0            +16.6  30        0      795.7 x 192.2  top-77: clock pins moved to nearby
                                                                                        leaves; not kept
top-80      ECO          +10.3      0            +8.3   30        0      795.7 x 192.2  top-80: far clock groups, hold guard;
                                                                                        none split, not kept
top-81      ECO          +3.3       0            +13.3  30        0      795.7 x 192.2  top-80: nine far clock groups split
                                                                                        off; outputs 70 ps tight
top-82      ECO          +3.3       0            +13.3  30        0      795.7 x 192.2  top-80: top-81 with the new nets
                                                                                        renamed; signoff-09
flat-01     placement    -49.1      -4,826                                              w10-03: tiles of tile-02, top-14
flat-02     placement    -46.7      -6,496                                              w10-03: tiles of tile-03, top-15
flat-03     placement    -23.0      -2,299                                              top-17: routed tile of tile-04, top-17
flat-09     routed       +2.2       0            +7.0                                   top-30: tile-06 and top-32, flat
flat-10     routed       -44.1      -832.3       +3.2                                   top-30: tile-06 and top-33, flat
flat-11     routed       +8.4       0            +3.4                                   top-34: tile-07 and top-39, flat
flat-12     routed       +6.2       0            -3.0                                   release-1.1: tile-12b and top-42, flat
flat-13     routed       -9.4       -9.4         -2.8                                   release-1.1: tile-12b and top-43, flat
flat-14     routed       +1.4       0            +4.6                                   top-45-input-hold: tile-12b and top-44,
                                                                                        flat
flat-15     routed       +18.8      0            +4.6                                   top-45-input-hold: tile-12b and top-45,
                                                                                        flat
flat-16     routed       +18.8      0            +4.6                                   release-1.2: tile-12b and top-45, flat
flat-17     routed       -4.3       -8.3         +3.7                                   power-08: tile-28 and top-56, flat
flat-18     routed       +4.5       0            +3.7                                   power-08: tile-28 and top-57, flat
flat-19     routed       +5.9       0            +4.5                                   top-70: tile-36d and top-70h, flat
flat-20     routed       -141.8     -51,452      +1.1                                   signoff-06: tile-39 and top-74, flat
flat-21     routed       -13.4      -13.4        +3.2                                   signoff-08: tile-40 and top-78, flat
flat-22     routed       +7.1       0            +3.2                                   top-80: tile-40 and top-81, flat
flat-23     routed       +7.1       0            +3.2                                   signoff-09: tile-40 and top-82, flat
==========  ===========  =========  ===========  =====  ========  =====  =============  ========================================
