Run signoff-06: both levels with 14-bit leads and gap closing
=============================================================

The sign-off command ran on the layouts of runs tile-39 and top-74 in the working tree
of commit 6f2192a (``signoff run signoff/sch_tile.toml --record`` and the same for
``signoff/desna_sch.toml``, 6 and 7 cores), and ``make -k own-checks`` ran beside them.
The tile's run began before the top's step copies moved to phase 14 (commit 6f2192a),
so its bench, coverage and mutant checks read the top's RTL of commit 06daba9 around the
tile. Neither level is signed off.

Tile
----

SIGNOFF FAIL on the mutant check alone, with 26 checks passed::

   FAIL  mutants      1 of 2 items passed, 1408 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         survivor 2 (all): rtl/tile/sch_tile.sv:422: 'scan_bin[k][m] == BIN_WIDTH'(b)' stuck at 1
         survivor 16 (all): rtl/tile/sch_tile.sv:422: 'scan_valid[k][m] && scan_bin[k][m] ==
                            BIN_WIDTH'(b)' stuck at 1

Both survivors mark every bin of the map, so no gap is ever closed. No bench run shows
that at the pins: in the runs of the bench the leads that meet never both reach the top
of the range, where closing would keep them apart. The other three survivors are those
of signoff-05 (the test enable at one accept key gate, write-data bit 28 of port 1, an
accept stage's ``requesting`` term). The control mutants were caught 20 of 20.

==================================  ======================
Check                               Result
==================================  ======================
setup, SS                           +16.9 ps
hold, FF                            +0.3 ps
coverage, lines and branches        99.7% and 99.5%
DRC, LVS                            0 judged markers, pass
IR drop (sign-off's own)            0.070%
gate-level runs                     24 of 24
die                                 85.698 x 112.320 um,
                                    9,626 um2
==================================  ======================

Top
---

SIGNOFF FAIL. The slack and electrical checks fail::

   fail setup/func/SS: -0.11225 ns (at least 0), u_tile_6/req_rank[22] to
        u_match.g_output[4].quad[1][3]$_DFF_P_/D; 641 of 11809 endpoints miss, by 10.95 ns in all
   fail output_setup/func/SS: -0.002275 ns (at least 0), u_bist.bist_fail$_DFF_P_/QN to bist_fail
   fail slew/func/SS: 124 pins over; worst _61645_/A2 1.098 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst _61328_/Y 61.83 fF (at most 46.08)

The bist mode fails the same way, and the levels check fails because the tile's report
says FAIL. The other 26 checks pass, among them hold, DRC (0 judged markers in 320 of
1,600 windows), LVS, the grid, IR drop, equivalence, crossings, coverage, the bench
(15 of 15), the mutants (28 of 30 and 14 of 20 caught), the gate-level runs (24 of 24)
and routing. The ECO of run top-74 left these nets:
its routes after each sizing pass gave long wires to weak drivers (a mask register drove
62.4 fF with a 992 ps slew in its first pass), and its sizing passes, which add no
buffers, did not recover them (``runs/top-72.rst``).

Own checks
----------

==================================  ===============================  ======
Check                               Result                           Pass
==================================  ===============================  ======
flat timing, SS                     setup -141.8 ps (1,948 ends),    no
                                    hold +13.6 ps
flat timing, FF                     setup +184.3 ps, hold +1.1 ps    yes
scan shift, routed netlists         18 of 18 chains                  yes
four-state reset                    pass                             yes
SLVT share                          0%                               yes
pin order                           matches, 864 pins                yes
power, standard cells (mW)          full 27.06, load30 12.67,        no
                                    idle 2.37
power ratios                        load30 46.81% (45%),             no
                                    idle 8.75% (15%)
IR drop at full load                tile 0.098%, top 0.769%          yes
==================================  ===============================  ======

Against signoff-05, full load rose from 23.39 to 27.06 mW and the 30% load from 10.42 to
12.67 mW. The 14-bit keys widen every request, reduction and accept register, and the
tile's map and the top's gap search run in every slot that a tile is busy, at any load.
The power breakdown was not read for this record.

``make doc-images`` drew the pictures in ``doc/images`` from these layouts. Not run: ``make handoff``.
