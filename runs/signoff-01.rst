Sign-off runs of both levels
============================

Each level went through ``signoff run signoff/NAME.toml --record`` whole, in every mode
(``func`` and ``shift`` in the tile, ``func``, ``shift`` and ``bist`` at the top), on the
layouts of runs tile-05 and top-28 and the RTL frozen at commit 2cc1189. The tile ran
three times. Its first run, on the layout of tile-04, failed the rule deck (V1.S.3, 73
markers), the structure check (seven reserved write-data bits) and the gate-level runs
(the design's assertions judged the random start before reset). The second run, on
tile-05 with those fixed, failed only the gate-level runs, where the bench's arrival
schedule read an associative array inside a conditional (commit e02cf80).

Tile, third run (bench of commit e02cf80)::

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sch_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

=====================================  ===================
Figure (tile, sign-off)                Value
=====================================  ===================
setup slack, worst (func, SS)          +27.4 ps
hold slack, worst (FF)                 +4.3 ps
clock skew / latency                   23.1 ps / 288.9 ps
power, full-load workload              4.10 mW
static IR drop                         0.147%
DRC markers judged / router            0 / 0
mutants caught, all / control          93.3% / 100%
=====================================  ===================

The deck ran on 36 of the tile's 88 windows, and 21,672 markers lie in rules that stock
blocks break too, which it does not judge.

Top, first run (configuration of commit a3ed5a6)::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 9 unread inputs not listed under [[allow]] ...
   FAIL  electrical   9 of 19 items passed
           fail slew/func/SS: 21 pins over; worst scan_enable_3/A 1.184 ns (at most 0.32)
           fail port_buffers: 24 ports meet logic with no buffer or pad between: haddr[19] ...
   FAIL  slack        47 of 54 items passed
           fail setup/func/SS: -0.1091 ns, u_bus_slave.rdata_returned[69] to
           u_bus_slave.hrdata[5]; 599 of 10114 endpoints miss, by 15.12 ns in all
           fail output_setup/func/SS: -0.010789 ns, u_bist.bist_done to bist_done
           fail hold/func/FF: -0.001555 ns, hwdata[0] to u_bus_slave.request_data[0];
           4 of 10112 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=full: fails from seed3: Assertion failed in
           desna_sch_tb.dut.u_u_tile_5.u_config.single_request (at 3 ns)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail sch_tile: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL desna_sch (not signed off): 24 passed; failed: gatesim, structure,
   slack, electrical, levels

=====================================  ===================
Figure (top, sign-off)                 Value
=====================================  ===================
setup slack, func and bist, SS/TT/FF   -109.1 / +150.6 / +237.7 ps
setup slack, shift, SS                 +4.10 ns
hold slack, every mode, SS/TT/FF       +24.4 / +11.8 / -1.6 ps
clock skew / latency                   53.5 ps / 578.5 ps
power, full-load workload              69.0 mW, of which 57.1 mW in macros
static IR drop                         1.20%
DRC markers judged / router            0 / 0
mutants caught, all / control          100% / 95%
coverage, lines / branches             99.7% / 99.6%
=====================================  ===================

The structure check passes since commit bba4716, which lists the bus attributes that the
slave ignores (``--only structure``). Every gate-level run passed from seeds 1 and 2 and
from all ones, BIST included, and failed from seed 3 at 3 ns: the top's register that
drives a tile's reset starts low by chance for one cycle, which arms the tile's
assertions, and the next cycle a random configuration request reaches a tile that is
still sweeping. The assertions' guard needs a reset held for several cycles, which is an
RTL change after the freeze and was not made in this pass. The levels check failed because the tile's third run had emptied its folder
when the top's run began, both running side by side; run alone once the tile's run had
finished (``--only levels``), it passes.
