Sign-off runs after the top's ECO
=================================

Both levels went through ``signoff run signoff/NAME.toml --record`` whole again, in
every mode, on the RTL of commit 4c0af9e, whose only change since the freeze is the
assertions' guard (``runs/rtl-changes.rst``). The tile's layout is still that of run
tile-05, and the top's that of run top-29, which is top-28 rebuilt with the ECO stage
on its routed database (``runs/top-29-eco.rst``). The tile ran first and the top after
it, one at a time.

Tile (layout tile-05)::

   PASS  structure    7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Its figures are those of ``runs/signoff-01.rst`` to the last digit: setup +27.4 ps at
SS, hold +4.3 ps at FF, 4.10 mW, IR 0.147%, 0 judged DRC markers, mutants 93.3% and
100%, coverage 100% and 100%.

Top (layout top-29)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS desna_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
   record

=====================================  =================  =================
Figure (top, sign-off)                 signoff-01         this run
=====================================  =================  =================
layout                                 top-28             top-29 (ECO)
setup slack, func and bist, SS/TT/FF   -109.1/+150.6/     +9.6/+144.1/
                                       +237.7 ps          +218.0 ps
setup slack, shift, SS                 +4.10 ns           +4.10 ns
hold slack, every mode, SS/TT/FF       +24.4/+11.8/-1.6   +29.0/+18.0/+3.4
                                       ps                 ps
slew and port buffers                  21 pins, 24 ports  none over, all
                                                          buffered
clock skew / latency                   53.5 / 578.5 ps    54.6 / 580.5 ps
power, full-load workload              69.0 mW            102.0 mW
static IR drop                         1.20%              1.24%
DRC markers judged / router            0 / 0              0 / 0
mutants caught, all / control          100% / 95%         100% / 95%
coverage, lines / branches             99.7% / 99.6%      99.7% / 99.6%
placed cells, utilization              42,502, 65.8%      43,592, 66.1%
=====================================  =================  =================

The ECO's sizing and hold buffers mended setup, hold, slew and the port buffers, and
the gate-level runs pass from every start since the assertions wait for a held reset.
The deck ran with 274,481 markers in rules that stock blocks also break, which it does
not judge. Of the 102.0 mW at full load, 89.9 mW is in the macros (16 SRAMs and eight
tiles), against 57.1 mW in the first run with the same tile layout; the project's own
power run (power-03) finds 47.1 mW in the standard cells and 40.9 mW in the SRAMs, as
before the ECO, and the cause of the sign-off figure's rise was not looked into.

The levels check passed in the same run, since the tile's run had finished before the
top's began.

The project's own checks on the same layouts
--------------------------------------------

=======================  ===========================================  ==========
Check                    Result                                       Run
=======================  ===========================================  ==========
four-state reset check   pass, and fails on its bad input             reset-check
scan shift, 18 chains    all load and unload on the routed netlists   scan-05
flat timing              SS setup -41.4 ps (680 ends), FF hold        flat-08
                         -5.3 ps (60 ends); open
SLVT share               0% at both levels                            flat-08
level figures            tile 59.1%, top 13.0% of its rows            flat-08
power ratios             idle 15.13%, 30% load 80.1%; both open       power-03
IR drop, full load       tile 0.223%, top 0.912%                      power-03
=======================  ===========================================  ==========

Each ran with ``make own-checks`` (``make -k -f tools/power.mk ir-top
power-check-bad`` for the top's power once the tile's ratio had stopped the first), and
each bad-input target failed as it must. ``doc/physical.rst`` gives the tables.

The bench after these runs
--------------------------

The ``fabric_reset`` run now also leaves test mode (commit 1b6f4c8). Its first version
failed the top's gate-level check from every start (run gatesim-03: tile 3's
``single_request`` assertion during the shift, which loads the registers that drive the
tiles' resets); with the design's assertions off from test mode until the resets are
released, these passed, each with ``--only``:

=========================================  ================================  ==========
Check                                      Result                            Run
=========================================  ================================  ==========
top, gate-level (synthesized and final)    24 of 24 items                    gatesim-04
tile, gate-level                           24 of 24 items                    gatesim-04
top, design and bench                      14 of 14, 15 of 15 items          bench-04
=========================================  ================================  ==========

Coverage and mutants of the new bench ran in CI (clean clone of 1b6f4c8, passed).
