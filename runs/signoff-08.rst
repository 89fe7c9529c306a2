Run signoff-08: the mended tile and the top of run top-78
=========================================================

The sign-off command ran on the layouts of runs tile-40 and top-78, both built from
commit 56e9a0a (``signoff run signoff/sch_tile.toml --record`` with 4 cores, and
``signoff run signoff/desna_sch.toml --record`` with 5), and ``make -k own-checks`` and
``make handoff`` ran beside the top's run, which took 98 minutes. The tile is signed
off, and the top is not. The ECO of commit e3c00ff, which differs from that of 56e9a0a
only by a guard in its last round, rebuilt top-78 from its filled database with the
same routed DEF, netlist and SPEF, and a GDS that differs only in the date fields of
the library and its 208 structures.

Tile
----

SIGNOFF PASS, 27 checks, in 37 minutes. Setup +24.9 ps at SS, hold +3.0 ps at FF (+17.3
at SS), clock skew 29.2 ps, port skew 17.2 ps. The mutant check caught 27 of 30 (bar
26) and 20 of 20 control mutants, with the ``wake`` run and the ``gaps`` part of
``drift`` in the bench; the three survivors are those of run mutants-tile-08
(*Desna-SCH verification*, section "Known survivors"). Coverage 99.7% of lines and
99.5% of branches, the bench 15 of 15 items (75 s of runs), gate-level runs 24 of 24,
DRC passed (258 rules), LVS passed, IR drop 0.072%. The tile has 38,539 synthesized and
45,047 placed cells in a die of 9,579 um2, 65.6% of its rows.

Top
---

SIGNOFF FAIL on the clocks check alone; the other 28 checks pass, ``levels`` among them
since the tile's report says PASS::

   fail slew/func/TT: 71.363 ps (at most 60), u_bus_slave.rdata_returned[5]$_DFF_P_/CLK;
        8 of 4157 pins over
   pass port_skew/func/SS/clk: 0.049956 ns (at most 0.05555), u_bist.bist_fail$_DFF_P_/CLK
        at 0.6922, mean 0.6422; 0 of 789 port registers over

The same eight pins are over in the shift and BIST modes: ``rdata_returned[5]`` and
``[6]`` of the bus slave at 71.4 ps, on a leaf net whose four pins lie 109 um apart
behind a BUFx24, and six of ``u_match.tile_slot_step`` at 61.5 ps, on a leaf net of 14
pins that the ECO's own extraction read at 61.1 ps at SS, under its bound of 62 ps.
Port skew passes at every corner, worst 51.4 ps at TT, at ``bist_fail``'s register.

Slack passes in every mode and corner (54 items): setup +12.7 ps at SS, hold +6.8 ps at
FF, every port budget met. Electrical passes (19 items): no pin is over the slew or
capacitance limit, where run signoff-07 had five slew pins on nets into the free north
end of the centre channel. DRC passed (320 of 1,600 windows, 0 judged markers), LVS,
routing (0 opens, shorts or rule violations), the grid, IR drop (0.630%), equivalence,
crossings, the bench (15 of 15), coverage (99.8% of lines, 99.7% of branches), the
mutants (28 of 30, 14 of 20 control), gate-level runs (24 of 24), power and the goals.
The top's own cells: 29,939 synthesized, 57,352 placed.

Own checks
----------

==================================  ===============================  ======
Check                               Result                           Pass
==================================  ===============================  ======
flat timing, SS                     setup -13.4 ps (``bist_fail``,   no
                                    func and BIST), hold +17.4 ps
flat timing, FF                     setup +167.8 ps, hold +3.2 ps    yes
scan shift, routed netlists         18 of 18 chains                  yes
four-state reset                    pass                             yes
SLVT share                          0%                               yes
pin order                           matches                          yes
power, standard cells (mW)          full 28.65, load30 13.86,        no
                                    idle 2.61
power ratios                        load30 48.37% (45%),             no
                                    idle 9.10% (15%)
IR drop at full load                tile 0.106%, top 0.658%          yes
==================================  ===============================  ======

Each bad-input target failed as it must. The flat setup miss is the path from
``u_bist.bist_fail`` to its output, whose budget counts in flat timing from the whole
design's mean clock arrival; the ECO moved that register's clock in its last closing
round and left it about 44 ps after the port flops' mean at SS. Flat hold, which missed
by 1.3 ps on signoff-07, now meets. The tile's own power check also fails its load30
ratio (49.02%). The level report gives the top's flops a clock at 587.9 to 723.6 ps at
SS (mean 651.8 ps) and 10.93% of the core in logic cells.

Power rose against signoff-07 (26.87, 12.67 and 2.33 mW), by 1.8 mW at full load and
1.2 mW at 30% load. The tile now stays awake through each map scan, the top's ECO
upsized clock drivers, and the top's cells moved out of the channels' free ends; which
of these adds what was not examined.

Hand-off
--------

``make handoff`` wrote the 20 view files and the manifest (842 MB with the work folder)
from these layouts. Its GDS check found ``sch_tile`` in its 8 places and the 16 SRAM
cells empty. ``make doc-images`` drew the pictures in ``doc/images``.
