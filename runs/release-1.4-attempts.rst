Release 1.4: the release runs that did not pass
===============================================

Release 1.4 is to carry the tile's stage enables that follow the traffic
(``runs/power-11.rst``, ``runs/power-12.rst``) on the top of release 1.3. Two release
runs were made, each ``make signoff`` from a clean clone with an empty build folder at
8 threads. Neither passed the top's sign-off, so no release was made, and release 1.3
(tag ``v1.3``) stays the signed-off design.

Runs
----

=============  =======  =========================  =================================
Run            Commit   Tile sign-off              Top sign-off
=============  =======  =========================  =================================
release-1.4a   9426ea4  SIGNOFF PASS, 26 checks    electrical failed: 11 pins over
                                                   the slew limit at SS, 568 ps at
                                                   worst; stopped during its DRC
release-1.4b   89a0d99  SIGNOFF PASS, 26 checks    electrical failed: 4 pins over
                                                   the slew limit at SS, 348 ps at
                                                   worst; every other check that
                                                   finished passed
=============  =======  =========================  =================================

Both runs laid the tile out to the figures of run tile-35 and the top to those of
top-66 up to the top's ECO (flow final report +13.8 ps setup at SS in release-1.4a,
+14.0 ps in release-1.4b, hold +18.0 ps at FF). ``make signoff`` stops after a level
fails, so neither run reached the own checks, the hand-off or the pictures.

The tile's sign-off run, the same in both::

   signoff run signoff/sch_tile.toml --record
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures: setup +35.2 ps and hold +4.0 ps (worst over the corners), 29,678 cells
synthesized, die 7,234.4 um2, power 1.628 mW in the sign-off workload, mutants 27 of 30
and 20 of 20. The survivors are the test enable inverted at one accept key gate
(answered by ``key_holds``), one write-data bit as before, and ``requesting`` stuck at 1
for input 1, which opens the request and accept stages in every phase and so changes
only power. Made by hand in the simulator with its assertions, that mutant passes all
12 runs of the bench and fails ``valid_gate_closed`` of the request stage 4,276 times in
load30, so the assertion that answers it is already in the RTL.

The top's sign-off run of release-1.4b::

   signoff run signoff/desna_sch.toml --record
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 4 pins over; worst scan_enable_2_2_0_2_0/A 0.348 ns
           (at most 0.32), u_result.xbar_input[41]$_SDFF_PP0_/SE 0.3286 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst scan_enable_2_2_0_2_0/A 0.335 ns
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL desna_sch (not signed off): 27 passed; failed: electrical; not
   applicable: lock, frozen, antenna, rebuilt, faults, record

The top's figures: setup +21.8 ps and hold +9.9 ps (worst over the corners), 23,344
cells synthesized, power 42.05 mW in the sign-off workload, mutants 26 of 30 and 18 of
20 (two control mutants proved equivalent). Its survivors are the pointer enable of one
tile and the slot control's step condition, as in release 1.3, one write-data bit, and
two mutants of the service update of a class queue in one VOQ group (the test of
``BACKLOG_ONE`` inverted, and the service condition stuck at 0). The last two were not
looked into in this session and are a weakness of the bench until they are.

Cause and fix
-------------

The top's ECO counts the pins over the slew limit on its own extraction, and ends each
round with its own count. In release-1.4a three rounds of design repair added no cell on
the nets over the limit (a flop's scan output and two repeaters' inputs, 0.49 to 0.57 ns
in sign-off), since design repair reads them on placement estimates. The ECO now gives
the driver of such a net the next larger cell of its kind, in a round where design
repair added nothing (commit 89a0d99; upsizing in every round had left the layout at
-80.2 ps). In release-1.4b the ECO then read no pin over the limit, and sign-off still
read four, up to 348 ps: its extraction of the scan-enable tree lies about 9% above the
ECO's. The ECO now holds every pin to 288 ps, 90% of the limit (commit 8e46749). Its
trial on the layout of top-66 (run top-67) had come through its first two rounds at
+24.9 ps setup with 3 pins over 288 ps when this record was written, and had not ended,
so the fix has no result yet and no sign-off run.

What is open
------------

* The top's slew in sign-off, until a release run passes with the 288 ps hold.
* The 30% load ratio: 44.83% on tile-35 and top-66 in run power-12, but from no release
  run, and at release 1.3's full load 45.17% (``runs/power-12.rst``).
* The own checks (reset, scan shift, flat timing, SLVT, level report, power and IR, pin
  order), the hand-off and the pictures were not run on the candidate.
