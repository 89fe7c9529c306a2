RTL changes after the freeze
============================

The RTL is frozen at commit 2cc1189, the RTL that runs tile-05 and top-28 laid out and
that both levels' sign-off runs read. The last changes before the freeze came from the
runs of the first full pass:

=========================================  =====================================  ==========
Change                                     Reason                                 Run
=========================================  =====================================  ==========
tile ready and overflow bits registered    tile reset to ``hrdata`` across the    top-17
before the slot counter and ``STATUS``     strip, -289 ps on global-route wires
quad nodes in one compare level            two compare levels and a wire in one   top-18
                                           cycle, -242 ps
step's key reduction one cycle after the   root cycle left to the root compare    top-19
root (step registered in cycle 6)
design assertions wait until a reset has   gate-level runs from random and        sign-off
been seen                                  all-ones starts failed at 1 ns         of tile-04
=========================================  =====================================  ==========

From the freeze on, each change to ``rtl/`` gets a row below with the report, review
finding or failing test that asks for it, and the runs that check it.

=========================================  =====================================  ==========
Change                                     Reason                                 Run
=========================================  =====================================  ==========
design assertions wait until their reset   top's gate-level runs from seed 3      gatesim-02
(or the matcher's ready) has been low for  failed at 3 ns (sign-off of top-28):
four cycles in a row                       a tile's reset register started low
                                           for one cycle, which armed the tile's
                                           assertions before a reset had acted
clock gating by register group and slot    run power-03: 30% load drew 80.1% and  power-04,
phase (78 gates in the tile, 31 more at    idle 15.13% of full-load standard-     signoff-03
the top), each SRAM clocked only on an     cell power, against 45% and 15%; the
access, STATUS.awake shows each tile       clock network took 75 to 90% of it
gate; design review of the changed plan    and 1,413 flops a tile and the top's
(see *Design review*)                      3,389 ran in every cycle (breakdown
                                           of power-03)
bus slave on the free clock, its request   the clock gate's enable from the pins  top-34 to
fields following the bus while idle, the   and from the strip missed setup by     top-37
tiles' busy bits registered before the     110.9, 81.7 and 78.4 ps, and the       (flow),
top's scheduling gates                     request address by 8.4 ps at SS        sign-off
closure assertions of the tile, row,       the power-only mutant of the tile      verif,
group, request and tile gates, guarded     gate enable, and the four-state reset  reset check
for four-state simulation (assertions      check that failed on their first form
only)
request key gates behind a request-phase   run power-05: the part of the 30%      tile-10,
gate and accept key gates behind the       load that runs in every cycle is the   tile-11
accept valid gate (commits a916609 and     tiles' trunks to their 114 gates, 64
46126d7); withdrawn in ced3137             of which open in under 0.5% of the
                                           cycles at 30% load (run duty-01);
                                           withdrawn because the tree tripled
                                           its buffers and missed setup (review
                                           finding 40)
end-to-end load check of every request     review finding 41: the first form's    bench (a
and accept key register (``key_loads``,    enable comparisons missed a gate in    mutant of
assertions only)                           front without its reset term           the valid
                                                                                  gate fails
                                                                                  it)
every tile register two gates below the    pending row ``power_load30_ratio``     tile-19,
tile's clock pin: row gate in front of     (51.99% at 30% load, release-1.2):     power-08,
the match and group gates, stage gates     the tile trunks to 82 gates ran in     tile-25
in front of the request and accept         every cycle of an awake tile (2.66 mW
gates, a front gate with the same enable   at 30% load, breakdown of
for every other gate, the sweep counter    release-1.2); review findings 43 to
and status bits behind a status gate       46
bus slave: write data, held request        same pending row: the slave's 536      top-47,
fields, stage fields and returned read     flops ran in every cycle (0.59 mW of   power-08,
data behind gates of their own; valid      clock pins, no data power, breakdown   top-52
bits, address fields and ``hrdata`` stay   of release-1.2); review findings 47
on the free clock                          and 49
closure check of the tile's accept gates   two survivors of the mutant checks     bench (each
(``acc_gate_closed``) and edge check of    on the two-level RTL: the accept       fails the
each accept key gate, whose clock rises    gates' enable with its reset term      load30 run
in functional mode only where its enable   inverted (top), and the test enable    on its
is high (``key_holds``), assertions only   inverted at one accept key gate        mutant),
                                           (tile); both change only power         release-1.3
request stage, accept stages, accept       pending row ``power_load30_ratio``     tile-35,
result and status registers open only      (47.51% at 30% load, release-1.3):     top-65,
where their registers have work            these gates opened in every cycle of   power-12
(``requesting`` from the request trees     their phases, estimated 0.99 mW at
to each accept stage); closure and hold    30% load (*Power run 11*); review
checks of the new enables,                 findings 59 to 64
``grant_requested``,
``result_keeps_backlog``
leads wrap modulo ``2^W`` and every tree   with a VOQ alone on a lead near 0,     tile-36,
compares them as serial numbers, a         G stepped by 1 and the leads of a      top-67,
refilled queue starts from G, increments   busy output saturated, so inputs at    ``test=shares``
up to ``2^(W-2) - 1``, the lead gate       increments 32 and 64 shared it 1:1
opens for a backlogged VOQ, the quads      (225 and 225 grants in 450 slots);
give the binary tree's result              review findings 32 and 69 to 73
the tiles' scan chains pass an AND with    35 of 36 scan ports were off the west  scan-06,
``test_mode`` at both ends                 edge, because the tiles' views time    top-67
                                           their chains' wires to the west edge
                                           at the functional period (up to
                                           -378 ps at SS, run scan-06b)
the bus slave samples ``hresetn`` in a     a transfer in the first cycle after    bus_first,
register of its own and takes a transfer   ``hresetn`` rose was answered OKAY     defaults,
in the first cycle after the release;      and dropped, and an ID read gave 0;    config_reset
``STATUS.defaults`` is set at the end of   ``hresetn`` alone cleared              (bench),
every sweep and cleared only by a W1C or   ``STATUS.defaults``; the assertion     top-67
both resets; ``single_request`` allows a   ``single_request`` failed on a
request that meets a tile between its      one-cycle ``rst_n`` pulse in a queue
reset and its sweep                        access's first data cycle
(``request_when_ready``)
14-bit leads compared as plain numbers,    weighted shares lost once compared     drift
held at 0 and 16,383, a bin map in each    tags drift half the range apart        (bench),
tile and a gap search at the top that      (design review findings 70, 74;        tag-study-02,
closes the lowest gap of two or more       (4,20) and (10,20) got 854 and 1,546   tile-39,
empty bins at each commit, the tiles'      of 2,400 slots); the step's copies     top-74,
copies of the step loaded in phase 14      missed setup by 364 ps (top-73)        signoff-06
from the central register
=========================================  =====================================  ==========

Lead gates per VOQ or per half group, node gates per output and quad, and reduction
stages that load once a window were reviewed and laid out (runs tile-20 to tile-24,
top-48 to top-51, power-09) and withdrawn (*Design review*, findings 50 to 58 and the
last review), so they never entered the RTL. The node gates per quad and group of four
outputs (review findings 65 to 68) were laid out in runs top-58 and top-65 and
withdrawn, because they raised full-load power by more than they saved at 30% load
(*Power run 12*).

The two rows above were withdrawn at commit ea6a75d, because no top on them had closed
setup (runs top-47, top-52 and top-53), and came back unchanged at commit a07643c once
the cause lay in the top's repair on routed wires, not in the RTL (``runs/power-08.rst``,
runs top-54 to top-57). The RTL files now equal those of commit 2043a48 but for the
assertions of the last row. Synthesis of the tile with their first form (commit
967e1a8, a first release attempt) gave the netlist of run tile-28 byte for byte
(compared with ``cmp``). That form of ``key_holds`` compared the pair with its value a
cycle before; it failed every bench run in the sign-off simulator, whose ``$past`` of a
register behind a gated clock kept a stale value (the pair had not changed), and it now
samples the enable at the key gate's own clock edge.

Synthesis of both levels from the RTL with the closure assertions in their final form
(commit caa190a) gave netlists byte-identical to those of runs tile-07 and top-39
(compared with ``cmp``), so the assertions changed no layout. The sign-off runs of ``runs/signoff-03.rst`` read the RTL of commit
2d13b16, before the assertions.

Run gatesim-02 (``signoff run signoff/desna_sch.toml --only gatesim``, layout top-28 with
the changed RTL): 24 of 24 gate-level items pass, seed 3 included. The change touches
only simulation state that no output reads: synthesis of both levels from the changed
RTL gave netlists byte-identical to those of the freeze (compared with ``cmp``), so no
layout changed.

The gating change of commits a916609 and 46126d7 was laid out (runs tile-10 and tile-11,
``runs/power-07-trial.rst``) and withdrawn. At commit ced3137 the tile's RTL differs from
the release's only by the ``key_loads`` assertions, and synthesis of it gave the netlist
of the release RTL byte for byte (compared with ``cmp`` against a synthesis of commit
680dfc9 at the same thread count).
