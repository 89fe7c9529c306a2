Release 1.0
===========

Run release-1.0 built and checked commit a10486e from a clean clone with an empty build
folder, on this machine, in one sitting: ``make signoff`` (both levels from the RTL to
GDS, the sign-off command on each level with ``--record``, and every own check), then
``make handoff``. The clone had no copy of the specification's locked limits beside it.
The commit tagged ``v1.0`` adds to it only this record, the run table, the sign-off
figures that the run recorded (``runs/signoff.csv``), the README and the documents; no
RTL, constraint, flow script or check changed.

Layouts
-------

The clone laid both levels out again at the pinned thread count (8 threads on cores 0 to
7). Its final DEF files equal those of runs tile-07 and top-39 byte for byte, so every
layout figure of those runs holds for the release. The GDS files differ in their bytes;
their contents were not compared. The layout steps of both levels took 18 minutes.

Sign-off
--------

``signoff run signoff/sch_tile.toml --record`` (24 minutes)::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

``signoff run signoff/desna_sch.toml --record`` (49 minutes)::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  bench        15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS desna_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

Both levels are signed off. The tile's run ended before the top's began, so the top's
``levels`` check read the tile's finished report. ``lock`` was not applicable in the
clone, which has no locked limits beside it; in the project's checkout ``signoff lock``
passes on the same limit files (CI runs it at every landing).

=====================================  ====================  ====================
Figure (sign-off)                      sch_tile              desna_sch
=====================================  ====================  ====================
setup, func, SS / TT / FF (ps)         +32.2 / +62.0 /       +13.6 / +140.7 /
                                       +73.3                 +214.5
hold, func, SS / TT / FF (ps)          +26.0 / +14.5 / +9.0  +43.6 / +23.4 / +7.4
setup, shift, SS / FF (ns)             +8.92 / +8.96         +4.12 / +4.50
bist mode                              (none)                as func
TNS, every mode and corner             0                     0
DRC judged markers, LVS                0, pass               0, pass
power, sign-off workload (mW)          2.224                 47.41 (tiles at
                                                             2.224 each)
die area (um2), goal                   7,229, 7,300          108,851, 132,000
mutants, all and control               28 of 30, 20 of 20    27 of 30, 17 of 20
coverage, lines and branches           100%, 100%            100%, 100%
=====================================  ====================  ====================

The sign-off power figures moved from 2.249 and 47.79 mW (runs of commits 64b7b77 and
2d13b16) to 2.224 and 47.41 mW, on the same layouts. The sign-off takes its workload
from the bench, and between commit 64b7b77 and this one the tile's inputs changed only
in the bench (its ``STATUS.awake`` and review checks) and in assertions, with which
synthesis gives the same netlist. The
bench note of the top's run says its runs took 63 s in all, over the 40 s guidance.

The top's ``gatesim`` check ran the bench's twelve runs on the top's synthesized and
final netlists, each from four start states, and all 24 passed. Among them is the
``bist`` run, which plants a fault in one SRAM model for each of eight BIST runs and
checks that ``bist_fail`` rises with ``bist_done`` for each, and stays low in a last run
on the good array (*Desna-SCH verification*, section "Planted SRAM faults"). This is the
gate-level BIST run of record on the final netlist of the top; the tile's own sign-off
run has the same twelve runs, ``bist`` among them, on its netlists (24 of 24).

Surviving mutants, as the two runs list them:

* Tile, draw of all: the test enable of one key gate inverted (a scan-mode pin), and a
  stuck bit in the write data of one SRAM port.
* Top, draw of all: ``!tile_ready`` stuck at 1 in one tile's pointer-gate enable (power
  only), ``step_phase`` stuck at 1 in the slot control (not understood), a stuck bit of
  one SRAM port's write data.
* Top, draw of control: a key-gate enable stuck at 1 (power only; the closure assertion
  catches it, but mutants run without assertions), ``commit`` stuck in the match clear
  of one row (not understood), a tile reset inverted in one tile's accept-gate enable
  (power only).

These are the survivors that *Desna-SCH verification*, section "Known survivors",
describes.

Own checks
----------

``make signoff`` then ran ``make -k own-checks`` on the final netlists and databases.
Every group ran; each check that the project writes ran with its bad-input twin, and
each twin failed as it must.

=========================  =========================================================  ======
Check                      Result                                                      Verdict
=========================  =========================================================  ======
four-state reset check     every control output known after reset                     pass
scan shift, tile           2 of 2 chains load and unload (2,050 and 2,051 flops)      pass
scan shift, top            18 of 18 chains, also with the SRAMs held                  pass
flat timing                setup +8.4 ps at SS, hold +3.4 ps at FF, every mode; 0     pass
                           nets without parasitics
SLVT share                 0% at every level (limit 25%)                              pass
level report               tile 66.2% routed, skew 45.7 ps at SS, 26.3 ps at FF;      pass
                           top 14.3% of its rows, skew 100.0 ps at SS, 68.7 ps at FF
power and IR, tile         idle/full 3.96%, load30/full 59.88% (the tile's own run    fail
                           of its eight copies); IR 0.146% at full load (limit 0.8%)
power and IR, whole        idle/full 9.85% (limit 15%), load30/full 56.60% (limit     fail
design                     45%); IR of the top 0.967% at full load (limit 1.6%)
power breakdown            every workload and category present, sums agree            pass
pin order                  the final DEF's 864 signal pins agree with the committed   pass
                           table
=========================  =========================================================  ======

Standard-cell power of the whole design, TT, in mW: full 28.83, load30 16.32, idle
2.84; the 16 SRAMs apart 21.12, 8.05 and 2.06. These equal run power-04's figures on
the same layouts. The two power checks fail only on the 30% load ratio, the item in
``signoff/pending``, and ``make signoff`` therefore ended with an error (exit status 2)
after every check had run. It took 144 minutes in all (04:29 to 06:53 UTC): 18 for the
layouts, 24 and 49 for the two sign-off runs, and 53 for the own checks.

Hand-off
--------

``make handoff`` (1 minute, exit status 0) wrote 20 files, 454 MB, into
``build/handoff`` with ``MANIFEST.txt``: the top's GDS with the tile merged in its eight
places (KLayout found one top cell, ``desna_sch``, 709.776 x 153.360 um, ``sch_tile`` in
8 places with 341,601 shapes of its own and the 16 SRAM cells empty), the LEF of both
levels, Liberty of both levels at SS, TT and FF, the netlists of both levels with and
without supplies, one SPEF a level, and the SDC of every mode (``func``, ``shift`` and
``bist`` at the top, ``func`` and ``shift`` at the tile). The manifest gives each file's
size and sha256 and the sources with theirs. It names the commit as "with uncommitted
changes", because ``--record`` had rewritten ``runs/signoff.csv`` in the clone (the two
power figures above); the commit tagged ``v1.0`` carries that file.

What failed or went unchecked
-----------------------------

* The 30% load power ratio: 56.60% against 45% (whole design), the one item in
  ``signoff/pending``.
* ``lock`` was not applicable in the clone (see above).
* The DRC run of the top judged 228 of the die's 1,136 windows, as the sign-off draws
  them, and the 261,016 markers of the 14 rules that stock blocks break too are not
  judged; the tile's run judged 36 of its 80 windows and left 21,828 markers in 11 such
  rules unjudged.
* The SRAM views are typical only, so every SRAM path and the SRAM power are estimates
  (*Desna-SCH integration notes*, section "Figures that rest on the SRAM's typical data").
* Test patterns and fault coverage were not generated; no mode times a capture at speed.
* The bench's runs took 63 s in the top's sign-off run, over the sign-off's guidance of
  40 s.
