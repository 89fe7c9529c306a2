Power run 07: a second gate in front of the tile's key gates (trial, withdrawn)
===============================================================================

This is the third attempt at the 30% load ratio. It was laid out and measured beside
the release candidate of run power-06 and withdrawn.

Cause
-----

After the clock gates were gathered at the tile's centre (run power-05), the part of the
tile's tree that runs in every cycle of an awake tile still feeds 82 gates directly. Run
duty-01 showed that 64 of them, the request key gates (one per output) and the accept
key gates (eight per input), open in 13% and 1.1% of the cycles at full load and in 0.38%
and 0.25% at 30% load. Their clock pins load the trunk in every cycle all the same.

Change
------

The 32 request key gates were put behind a gate that opens only in the request phases
(commit a916609), and each accept stage's eight key gates behind its valid gate, which
opens only in the grant phases (the enable of each inner gate is a subset of the outer
one). The trunk would then reach 19 gates instead of 82. The plan was reviewed before the
layout (*Design review*, findings 40 to 42).

Runs
----

* tile-10: both halves, commit a916609, ``make -f tools/tools.mk tile-final
  TILE_GATE_CLUSTER=1 TILE_CLOCK_ROOT_PS=311 THREADS=8``. The tree came out deep enough
  that the root buffers were not needed (none added).
* tile-11: the accept half alone (commit 46126d7), same command.
* power-07: ``make -k -f tools/power.mk ir-tile ir-top breakdown`` with the tile of
  tile-11 in all eight places of the routed top of run top-42, the bench windows of
  power-04.

Results
-------

Tile, flow's final report at SS (functional mode); tile-12b is the release candidate of
run power-06, with the same gates in one level:

=================================  ============  ============  ============
Figure                             tile-12b      tile-10       tile-11
=================================  ============  ============  ============
setup at SS (ps), TNS (ps)         +2.6, 0       -8.3, -468.4  -8.7, -240.3
hold at FF (ps)                    +4.6          +0.7          +3.4
clock buffers                      264           796           798
insertion at SS (ps), mean         254 to 334,   270 to 357,   276 to 356,
                                   314           342           344
placed cells                       33,257        34,112        34,495
=================================  ============  ============  ============

Every setup miss is on the request outputs (``req_key``, ``req_rank``), whose launching
registers are clocked 15 ps early for their port budget. Behind two gates the key
registers receive the clock a gate and a buffer later, and the tree builder pads every
other branch to keep its skew bound. Its leaves went from 215 buffers driving up to 64
pins each to 553 driving 6 to 9, and the tree from 8 to 12 levels.

Standard-cell power in mW, whole design, at TT (power-06 on tile-12b against power-07 on
tile-11, both in the routed top of run top-42):

=============================================  ==============  ==============
Figure                                         power-06        power-07
=============================================  ==============  ==============
full                                           24.65           28.43
load30                                         12.81           15.82
idle                                           2.75            2.79
load30/full (limit 45%)                        51.97%          55.67%
idle/full (limit 15%)                          11.14%          9.82%
tree behind the tile gates, ahead of the       2.66            4.44
group gates, load30
tree behind the group and SRAM gates, load30   1.95            3.20
IR drop of the top, full load                  0.777%          0.790%
=============================================  ==============  ==============

The trunk that runs in every cycle did not shrink with fewer gates on it. It grew from
2.66 to 4.44 mW, because the padding sits partly above the gates, and the branches behind
the gates grew as well. The 30% load rose by 3.0 mW.

What it decides
---------------

A gate in series costs its delay at every register behind it, and within a skew bound of
30 ps the builder buys that delay back with buffers in every other branch. The saving on
the trunk is then spent, and more, on buffers behind the other gates, and the deeper
tree costs the port paths their setup. The change was withdrawn (commit ced3137), and the
tile of power-06 stays the release candidate. A two-level scheme would need every
register of the tile two gates deep, so that no branch has to be padded, which is a
different RTL structure from the one that was reviewed and is not tried here.
