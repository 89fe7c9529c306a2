Run signoff-07: the top of run top-76
=====================================

The sign-off command ran on the layouts of run tile-39, rebuilt on this machine, and run
top-76, both built from commit e5dd2aa (``signoff run signoff/sch_tile.toml --record``
with 4 cores, and ``signoff run signoff/desna_sch.toml --record`` with 6), and ``make -k
own-checks`` ran beside the top's. The top's run took 101 minutes. Neither level is signed off.

Tile
----

The tile's layout came out cell for cell as that of signoff-06 (44,052 placed cells), and
the sign-off command gave the same result: SIGNOFF FAIL on the mutant check alone, 25
of 30 caught against a bar of 85%, with the same five survivors; setup +16.9 ps at SS,
hold +0.3 ps at FF, and every other check passed.

Top
---

SIGNOFF FAIL, on the electrical and clocks checks, and on levels since the tile's report
says FAIL. The other 26 checks pass: slack (54 of 54 items), DRC (0 judged markers in
320 of 1,600 windows), LVS, the grid, IR drop (0.628%), equivalence, crossings, the
bench (15 of 15), coverage (99.8% of lines, 99.7% of branches), the mutants (28 of 30,
14 of 20 control), the gate-level runs (24 of 24) and routing. The failures::

   fail slew/func/SS: 5 pins over; worst u_bist.pair_select[3]$_DFF_P_/SI 0.3797 ns (at most 0.32),
        _39344_/C 0.3796 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.071172 ns (at most 0.05555), u_bist.start_sample$_DFF_P_/CLK
        at 0.7171, mean 0.646; 1 of 789 port registers over
   fail slew/func/TT: 61.096 ps (at most 60), u_bus_slave.rdata_returned[114]$_DFF_P_/CLK;
        6 of 4157 pins over

The slew pins are over in the shift and BIST modes too, and three of them at FF; no pin
is over the capacitance limit. Setup is +15.9 ps at SS and hold +9.3 ps at FF in every
mode, and no port budget is missed. The five pins lie on three nets with a cell in the
free north end of the channel between tiles 3 and 4 (*Runs top-75 and top-76*).

The clocks check passed in run signoff-06 and fails here. One port register, the BIST
engine's ``start_sample``, sees the clock 71.2 ps after the mean of the port registers
at SS (65.3 ps at TT, 59.7 ps at FF), against 55.6 ps, and six register clock pins in
the bus slave see a slew of 61.1 ps at TT against 60 ps. The placement, the tree and the
ECO's routes and legal placement of run top-76 all differ from those of run top-74, and
which of them moved these clocks was not examined.

Own checks
----------

==================================  ===============================  ======
Check                               Result                           Pass
==================================  ===============================  ======
flat timing, SS                     setup +4.2 ps, hold +14.0 ps     yes
flat timing, FF                     setup +185.0 ps, hold -1.3 ps    no
                                    (``haddr[26]`` into the bus
                                    slave's ``hreadyout``, one end)
scan shift, routed netlists         18 of 18 chains                  yes
four-state reset                    pass                             yes
SLVT share                          0%                               yes
pin order                           matches                          yes
power, standard cells (mW)          full 26.87, load30 12.67,        no
                                    idle 2.33
power ratios                        load30 47.18% (45%),             no
                                    idle 8.66% (15%)
IR drop at full load                tile 0.098%, top 0.821%          yes
==================================  ===============================  ======

Each bad-input target failed as it must. The flat hold miss lies on a path from a bus
input, where the ECO keeps 35 ps of hold at the top alone in its sizing passes; the
closing rounds buffer every end to 18 ps, and that end kept less in the whole design.
The level report gives the top's flops a clock at 600.5 to 736.5 ps at SS (mean
654.9 ps) and 10.81% of the core in logic cells.

``make doc-images`` drew the pictures in ``doc/images`` from these layouts. Not run:
``make handoff``; the hand-off of signoff-05 stands.
