Tile run 05: rails on M1 and M2
===============================

The first whole sign-off run of the tile (on the layout of run tile-04) failed the rule
deck at V1.S.3, the corner-to-corner spacing of two V1 cuts without an M2 end-cap, with
73 markers. Each lay about 50 nm west of an M5 strap, on a row boundary, where the grid's
via stack from the M1 rail to the strap put a V1 cut next to the routed V1 cut of a
nearby cell pin. The grid had kept its rails on M1 alone to leave M2 to signals.

The rails now run on M1 and M2, joined along their length, and the M2 rails join the M5
straps, as in the platform's own grid. The tile was laid out again from its floorplan
with ``make -f tools/tools.mk tile-final`` on cores 0 to 7 (eight threads), about five
minutes to the views. Synthesis ran again because the design's assertions had changed,
and gave a netlist of the same checksum as before.

=====================================  ============  ============
Figure                                 tile-04       tile-05
=====================================  ============  ============
V1.S.3 markers (sign-off deck)         73            0
router violations                      0             0
cells, routed                          33,218        33,183
utilization                            59.0%         59.1%
setup WNS at SS, own report (ps)       -1.0          -4.1
setup at SS, sign-off (ps)             +32.9         pass
hold WNS at FF, own report (ps)        +11.4         +4.6
flop clock arrival at SS (ps)          274 to 300    281 to 307
=====================================  ============  ============

The own report's setup misses are the request and accept outputs, whose launch registers
lie up to 30 ps after the reference register on the late side. Sign-off's slack item
passed all 30 of its corners and modes on this layout (``signoff run signoff/sch_tile.toml
--only slack,clocks,electrical``), and the deck found no V1.S.3 marker on the 36 of 88
windows that it ran (``--only drc``). The deck was not run on the other 52 windows.
