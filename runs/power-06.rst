Power run 06: gathered clock gates with the tile's latency held
===============================================================

Run power-05 gathered the tile's 114 clock gates at its core's centre, and the 30% load
fell from 56.6% to 52.0% of full load. The tile's tree was then 55 ps shorter (mean
insertion 255 ps at SS against 311 ps in tile-07), and the top's tree, which balances its
own registers against the insertion delay in the tile's views, clocked the tiles'
registers about 25 ps ahead of its own. The top missed setup at SS by 9.5 ps (top-40c).
Asking the top's builder for 25 ps at the tile clock pins made it worse (top-41c).

Change
------

The latency is given back inside the tile. After the tree is built,
``flow/sch_tile/root_delay.tcl`` adds ``BUFx2`` cells one at a time between the clock
pin and the tree's first buffer until the mean clock arrival at the flops (SS, no
derates) reaches ``TILE_CLOCK_ROOT_PS`` (311 ps) less half a buffer's delay. Each buffer
drives only the next, so the chain costs little power. Both switches are now the tile's
defaults in ``flow/sch_tile/config.mk``.

The first form of the chain (run tile-12) placed the three buffers side by side at the
clock pin, and the nets between them kept the tree's wide rule. The router could not keep
that rule's spacing between adjacent pins, and extraction stopped on two connection
faults. The chain now stands beside the tree's first buffer, two rows between its cells,
and its nets take the default rule (tile-12b).

Runs
----

* tile-12b: ``make -f tools/tools.mk tile-final TILE_GATE_CLUSTER=1
  TILE_CLOCK_ROOT_PS=311 THREADS=8`` at commit 680dfc9 with the chain of commit 526dc5e.
  Three buffers took the mean from 248 to 304 ps at placement.
* top-42: ``make -f flow/desna_sch/top.mk top-final THREADS=8`` on the views of tile-12b,
  through the ECO stage.
* power-06: ``make -k -f tools/power.mk ir-tile ir-top breakdown`` on tile-12b and top-42.
* tile-09: the settings of tile-08c at commit 680dfc9, which gave tile-08c's figures
  again (+3.2 ps, 261 tree buffers, mean 254.8 ps).

The clean clone of commit 53f3f73, with both switches as defaults, laid both levels out
to the DEF files of tile-12b and top-42 byte for byte (run release-1.1).

Results
-------

=================================  ============  ============  ============
Figure                             tile-07       tile-08c      tile-12b
=================================  ============  ============  ============
setup at SS, hold at FF (ps)       +0.3, +4.8    +3.2, +8.5    +2.6, +4.6
clock buffers                      721           261           264
insertion at SS (ps), mean         311           255           314
placed cells                       34,111        33,216        33,257
=================================  ============  ============  ============

=================================  ============  ============  ============
Top, after the ECO                 top-39        top-40c       top-42
=================================  ============  ============  ============
setup at SS (ps)                   +14.0         -9.5          +5.0
hold at FF (ps)                    +16.1         +18.0         +18.0
router violations                  0             0             0
=================================  ============  ============  ============

Standard-cell power in mW, whole design at TT:

=============================================  ==============  ==============
Figure                                         power-04        power-06
=============================================  ==============  ==============
full                                           28.83           24.65
load30                                         16.32           12.81
idle                                           2.84            2.75
load30/full (limit 45%)                        56.60%          51.97%
idle/full (limit 15%)                          9.85%           11.14%
tree ahead of every gate (top's free clock)    1.10            1.01
tree behind the tile gates, ahead of the       5.28            2.66
group gates
tree behind the group and SRAM gates, load30   2.77            1.95
IR drop, full load, tile and top               0.146%, 0.967%  0.169%, 0.777%
=============================================  ==============  ==============

What still limits the ratio
---------------------------

At 30% load, 5.61 of the 12.81 mW are clock-tree buffers, and 3.66 mW of them (the top's
free clock and every tile's trunk to its gates) run in every cycle at every load. The
flop clock pins, the request and accept stages and the top's reduction registers run by
slot phase, not by load. The 45% limit needs 11.09 mW at this full load. A third attempt,
a second gate in front of the tile's key gates to shorten the trunk, raised the 30% load
by 3.0 mW instead (``runs/power-07-trial.rst``).
