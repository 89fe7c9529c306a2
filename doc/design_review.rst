Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, again once the tag arithmetic, the resets and the
tile clock gate had changed, once more when clock gating moved to register groups, and
once more when the tile's key gates were to move behind a second gate, and three times
when every register of the tile was to sit two gates deep: first with the bus slave's
gates, then with finer lead gates and node gates per output, then with reduction stages
that load once a window, again when tags came to be compared as serial numbers, and
once more when 14-bit leads with gap closing replaced them.
Each row is a fault that a
worked case showed, with the
fix that the specification now carries and the run that covers it. Runs named
``test=...`` are runs of the top-level testbench (*Verification plan*).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's SRAM model ORs every write into the old word, so a count of 2 decremented to 1 reads back 3
     - serious
     - Our own plain-write model, named as the macro's model in both sign-off configurations
     - ``test=same_word``, ``test=bist``, gate-level runs of sign-off
   * - 2
     - Tags compared as offsets from G leave only half the range: an uncontested VOQ runs 2048 ahead after 67 slots and the compare 2048 ahead after 67 slots and the compare inverts
     - serious
     - Each VOQ holds its lead over G, saturating at 0 and ``2^W - 1``, so nothing wraps (rows 20 and 25)
     - ``test=wrap``
   * - 3
     - A stopped tile freezes virtual time and the pointer, and wakes 1500 slots behind
     - serious
     - The tile stops only once its leads are 0, and the pointer and the step of G are broadcast
     - ``test=sleep``
   * - 4
     - A synchronous reset cannot pass a closed tile gate
     - serious
     - Reset opens every tile gate, and each tile's reset register sits at the top on the ungated clock
     - four-state simulation, ``test=fabric_reset``
   * - 5
     - Back-to-back service loses an increment (shares 38, 25, 32, 4.5% for 32, 32, 32, 4)
     - serious
     - The update of slot n is formed in slot n+1 from the visible tag, which already holds slot n-1's update. One pending entry per input is enough in this schedule
     - ``test=weights``
   * - 6
     - An arrival reached the tile after its keys were formed
     - serious
     - Arrivals are applied in cycle 1 and requests start in cycle 2
     - every run (arrival-to-grant slot compared with the model)
   * - 7
     - The accept tree does not fit one cycle
     - serious
     - Source-only registering, accept over two cycles with a register halfway
     - placed tile timing at SS
   * - 8
     - The reduction's first cycle carried only wire
     - serious
     - Pair and quad nodes in the first cycle, root in the second
     - placed top timing at SS
   * - 9
     - The busiest band cut holds 1,060 wires
     - serious
     - Each quad node sits with the pair node nearer the centre
     - top global-route overflow
   * - 10
     - The top's own logic is larger than planned
     - serious
     - Source-only registering, counted at the first synthesis
     - first synthesis
   * - 11
     - The SRAM wrapper strip lacks taps, straps and hold room
     - minor
     - Taps on every row, an M5 strap pair and room for hold buffers in the strip
     - early tap check, hold at FF
   * - 12
     - The tile is about 9% larger than planned
     - minor
     - Outline from the first synthesis
     - first synthesis
   * - 13
     - One shared pointer lines every output up on one input
     - minor
     - Output j starts at ``p + j``, input i at ``p + i``
     - ``test=full``
   * - 14
     - A class word is read before its previous write lands
     - minor
     - Fixed access order and forwarding in the tile
     - ``test=same_word``
   * - 15
     - A bus reset with a tile access outstanding returns stale data
     - minor
     - The slave drains an outstanding tile request before it takes another
     - ``test=bus_reset``
   * - 16
     - BIST in mid-traffic corrupts counts
     - minor
     - BIST starts only while the scheduler is in reset
     - ``test=bist``
   * - 17
     - An increment or quantum of zero starves or wastes grants
     - minor
     - ERROR response
     - ``test=config``
   * - 18
     - A fabric reset silently restores default weights
     - minor
     - ``STATUS.defaults``
     - ``test=fabric_reset``


Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A VOQ idle for more than half the tag range reads as far ahead and starves
     - serious
     - Leads saturate at 0 every slot, so a VOQ that waited starts at its input's virtual time
     - ``test=sleep``, ``test=wrap``
   * - 20
     - Saturating new tags at ``V + 2^(W-2)`` turns 2:1 weights into 1:1 for an input alone
     - serious
     - G steps to the smallest waiting tag, so an input alone keeps its leads within twice its largest increment (see row 32 for the rest)
     - ``test=weights`` (2:1 for increments 32 and 64 against the model's unbounded tags)
   * - 21
     - The tile clock stops with a cell still queued after its last arrival
     - serious
     - ``tile_busy`` from the tile keeps its gate open while anything is queued, pending or non-zero
     - ``test=sleep`` (two cells of tile 0 to output 5)
   * - 22
     - An asynchronously asserted reset reaches some flops of the configuration bus one cycle before others and writes a wrong weight
     - serious
     - Both edges of both resets pass a two-flop synchronizer, so reset is a timed signal
     - ``test=bus_reset`` at several phases, func-mode timing
   * - 23
     - The backlog count had no stated limit, so cells could be forgotten
     - minor
     - ``25 - W`` bits, saturating, sticky ``STATUS.overflow``, limit stated to ingress
     - ``test=same_word``
   * - 24
     - The sweep could run while BIST still drove the SRAMs, and scan could leave the slave or the engine running
     - minor
     - The scheduler reset is held until BIST is idle. Leaving ``test_mode`` needs both resets
     - ``test=bist``


Review of the changed specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Leads over per-input virtual times are not comparable at an output: inputs with increments 32 and 64 at one output got 49:1
     - serious
     - One virtual time G for all inputs, stepped by ``max(1, m)`` with m the smallest waiting key
     - ``test=weights`` (two inputs with increments 32 and 64 at one output)
   * - 26
     - A rotating tie break hands a tie between neighbours to the same input 31 times in 32, so four inputs with increment 1 got 2900:100:100:100
     - serious
     - Rank by ``i xor ((p + j) mod 32)`` at outputs and ``j xor ((p + i) mod 32)`` at inputs
     - ``test=weights`` (four inputs with increment 1 at one output)
   * - 27
     - An arrival or a configuration request wakes a stopped tile for one edge only, and the cell or the request is then stuck
     - serious
     - ``tile_busy`` is loaded with the state that its edge creates, so a request taken keeps the gate open
     - ``test=sleep``, ``test=config`` with tiles stopped
   * - 28
     - A tile whose ``tile_busy`` resets to 0 stops before it sees its reset released
     - serious
     - ``tile_busy`` resets to 1
     - every run (``STATUS.ready``), four-state simulation
   * - 29
     - Reset latency was stated one cycle short
     - minor
     - Three to four cycles at the top, one more in the tiles
     - ``test=fabric_reset``
   * - 30
     - The wait for a configuration slot was stated too short
     - minor
     - About 22 wait states, or 70 for an increment
     - ``test=config``
   * - 31
     - Leaving test mode gave the resets no lead time over ``test_mode``
     - minor
     - Both resets from 4 cycles before ``test_mode`` falls to 4 cycles after
     - ``test=fabric_reset``, which leaves test mode after a 2,200-cycle shift, also on the routed netlists in run tm-01
   * - 32
     - A VOQ served more often than its increment allows while another VOQ holds G to a step of 1 reaches the lead limit, and queues at the limit share equally. With increments 32 and 64 on output 7 and input 9 alone at increment 1 on output 9, inputs 3 and 5 got 225 and 225 grants in 450 slots, not 2:1
     - serious (first rated minor)
     - Leads are compared as serial numbers and no longer saturate, so G orders nothing among backlogged VOQs (review of the serial-number tag arithmetic below)
     - ``test=shares``

Review of the clock-gating plan
-------------------------------

The plan for gating by register group and slot phase, and for gating each SRAM by its
chip enable, was reviewed against the requirements before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The arrival capture sat behind the top's closed scheduling gates, so an arrival to an idle scheduler was never captured and no tile ever woke
     - serious
     - The capture has one gate a tile, opened by an arrival on the pins in phase 0 and outside the closure
     - ``test=idle`` (one cell to a sleeping tile, then one to each of eight sleeping tiles at once, each granted), the capture gates' assertions
   * - 34
     - ``STATUS.ready`` and ``xbar_load`` had no gate and would never change once every tile slept after the sweep
     - serious
     - ``STATUS``, ``xbar_load`` and ``slot_sync`` run on the free clock
     - ``test=idle`` (STATUS read as the first access after slot 0), every run (``xbar_load`` in every cycle against the model)
   * - 35
     - A reset of one cycle opened a sleeping tile's gate one cycle before the tile's own reset register asserted, so the tile kept its state
     - serious
     - The tile gate also opens with the tile's own reset register
     - ``test=fabric_reset`` (a one-cycle ``rst_n`` pulse with every tile asleep: sweep, ``STATUS.defaults`` and class pointers restart)
   * - 36
     - The SRAM port gate had no cycle to drop ``ce`` and ``we`` after an access, so the last write repeated, or a read was never issued
     - serious
     - The port gate opens while the chip enable is high or must be high in the next cycle, and one cycle after the sweep
     - every run (model comparison of counts and credits), the port gate's assertion
   * - 37
     - A registered tile gate enable closed the gate in phase 1 after an arrival, or in phase 2 after the tile's own ``tile_busy`` rose
     - serious
     - Each tile gate's enable is an OR of register outputs straight into the ICG
     - ``test=idle`` (``STATUS.awake`` of the woken tile in the next slot), ``test=single`` (grant latency and model match)
   * - 38
     - ``bist_start`` was sampled behind the BIST gate, so a start held through a scheduler reset could start a run without an edge
     - moderate
     - The two ``bist_start`` sample flops run on the free clock
     - ``test=bist`` (``bist_start`` held through a scheduler reset, and held through a run before the next)
   * - 39
     - An enable from the AHB pins is late for a gate near the root of the tree
     - minor
     - The bus slave runs on the free clock (with the pins in its gate's enable the layout missed the gate's setup by 110.9 ps in run top-34, and with the stages' returned bits by 78.4 ps in run top-35)
     - ``test=bus_reset`` (ID and STATUS read in the first cycle after a release), ``test=idle`` (first transfers after 80 quiet slots), sign-off slack

Review of the second gate ahead of the key gates
------------------------------------------------

The plan put the tile's 32 request key gates behind a request-phase gate and each accept
stage's eight key gates behind its valid gate, to take 63 gate pins off the tree that
runs in every cycle of an awake tile. It was reviewed against the requirements and the
RTL before layout. The layouts then showed finding 40, and the change was withdrawn
(``runs/power-06-trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A second gate in series delays the key registers' clock by a gate and a buffer, and the request keys launch ``req_*``, whose budget already needed them 15 ps early, so the tree either pads every other branch or the outputs miss setup
     - moderate
     - Lay the tile out before the change lands. It did both: 796 tree buffers against 264, mean insertion 342 ps against 314, and setup at SS on ``req_*`` missed by 8.3 ps (run tile-10), and 8.7 ps with the accept half alone (tile-11). The change was withdrawn
     - runs tile-10 and tile-11 (tile's final report at SS and FF)
   * - 41
     - The closure assertions added with the change compared two enables, so a gate in front that missed the reset term (the key registers load in reset) passed every check while the keys failed to load
     - minor
     - Each key register is checked end to end (``key_loads``): in the cycle after its enable is high it holds what it was given, reset included, armed only by ``checks_armed``
     - ``key_loads`` in ``sch_request`` and ``sch_accept``, seen failing in ``test=fabric_reset`` and ``test=bist`` with the accept valid gate's reset term removed
   * - 42
     - The specification, the stage table and the physical design document would no longer match the RTL, and the physical design document already gave 36 tile gates where there are 114
     - minor
     - With the change withdrawn only the count is corrected
     - none (document)

Review of the two-level tile gating and the gated bus slave
-----------------------------------------------------------

The plan put every register of the tile exactly two gates below the tile's clock pin
(row, stage and front gates on the tile's clock, the existing gates behind them), and
gave the bus slave's register groups gates of their own, to take the power that runs in
every cycle at every load off the 30% load. It was reviewed against the requirements,
the specification and the RTL before the RTL changed. It was laid out (run power-08),
withdrawn when no top on it closed setup, and taken back unchanged for release 1.3 once
the cause lay in the top's repair on routed wires (``runs/power-08.rst``, runs top-54 to
top-57).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The planned control gate in front of the pointer, accept-result and status gates had the OR of their enables, which is ``tile_busy || !tile_busy``, so it could never close and only added a gate
     - moderate
     - No common gate. The pointer, accept-result and status gates each have a front gate with their own enable, like the SRAM port and configuration gates
     - ``status_gate_holds`` and ``status_gate_closed``, every bench run
   * - 44
     - The plan's estimate of the saving (about 3.1 mW) gives 45.08% at best, and counted by gate pins the tile saves about 1.6 mW of its 2.66 mW trunk, so the limit could still be missed
     - serious
     - Lay the tile and the top out and measure the breakdown before the release. The figures are in the run record of power-08
     - run power-08
   * - 45
     - The root delay chain can only add delay, so a deeper tree that comes out later than 311 ps leaves the top's tree, balanced against 311 ps, clocking the tiles late
     - serious
     - The tile flow now stops when the mean arrival after the chain is more than 10 ps past the target. The new tree came out at 266 ps and the chain took it to 304 ps (run tile-19)
     - every tile layout (``root_delay``), flat timing
   * - 46
     - Equal depth does not give equal branch delay: the stage gates drive 9 to 33 gates, and the tree builder pads the other branches within its 30 ps skew bound
     - moderate
     - Seen at once: 755 tree buffers in the first layout (run tile-13). The builder held back 50 ps of its bound for routing, more than the bound, and padded every leaf. With a bound of 60 ps it built 277 buffers with a skew of 29.7 ps, and the registers of the request and accept outputs are asked 20 ps early instead of 15 (run tile-19)
     - runs tile-13 to tile-19
   * - 47
     - Two bus slave gates took their enables from AHB pins (request address, read data), against the specification's rule that only ``arr_valid`` comes from pins, on paths that already missed setup as data (runs top-36, top-37), for about 0.05 mW
     - moderate
     - The request fields and ``hrdata`` stay on the free clock
     - the specification's gating rules, the top's sign-off timing
   * - 48
     - The plan took ``test_mode`` as high in BIST, where the mode table holds it low
     - minor
     - None needed: BIST holds the tiles in reset, which opens every tile gate, and the bus slave's gates that a BIST run needs open on their own events. The specification now says so
     - ``test=bist``, the sign-off's BIST run on the final netlist
   * - 49
     - With a bus reset of one or two cycles, the stages' valid bits came out of reset unknown in four-state simulation, since their gates took the same bits as enables
     - minor
     - The valid bits stay on the free clock, and only the fields of the stages are gated
     - the four-state reset check, ``test=bus_reset``

Review of the finer lead gates and the node gates per output
------------------------------------------------------------

The first layout of the two-level gating drew 47.60% at 30% load (run power-08). The
addendum gave each VOQ's lead a gate of its own, since at 30% load only 29.3% of the
VOQs have a non-zero lead or a pending update at a commit while 94.6% of the group lead
gates opened, and gave each output's two quad nodes a gate of their own, since only 7.5%
of the node cycles at 30% load had a valid leaf or a valid node. It was reviewed against
the requirements and the RTL before the RTL was committed, and then laid out. Neither
change is in the design: the findings below and the runs of ``runs/power-09.rst``
withdrew both.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - The planned hold check of a VOQ's lead compared the next value with the lead in every cycle with the gate shut, but outside the commit the next value is the lead less the step, so the check fired in nearly every cycle
     - moderate
     - The check held only at a commit with the gate shut (seen failing on a mutant without the pending term)
     - withdrawn with the change
   * - 51
     - A closure check of a quad gate armed only by ``checks_armed`` fires at a scheduler reset in mid-traffic, where the reset window opens every gate
     - moderate
     - The check was disabled while the reset window is open
     - withdrawn with the change
   * - 52
     - With 64 quad gates beside the quad registers in place of the one node gate, the tree in front of them runs in every cycle, about 0.7 mW at every load
     - moderate
     - The node gate stayed, and the quad gates hung behind it
     - withdrawn with the change
   * - 53
     - A quad gate's enable takes ``req_valid`` from the far tiles, the reduction's critical inputs, and a gate's enable setup is longer and its clock earlier than a register's
     - moderate
     - Not reached: the tops with quad gates did not route (finding 58)
     - runs top-48 to top-50
   * - 54
     - The lead gates behind the row gate take a clock edge in every accept, result and grant cycle of the row, where they can never open
     - minor
     - A commit gate per row as their parent
     - withdrawn with the change
   * - 55
     - Closure checks that restate their own gate's enable cannot fail on a gate that is shut when it must open
     - minor
     - None beyond the hold checks and the bench's comparison with the model; the closure checks answer mutants that open a gate too often
     - mutants
   * - 56
     - 112 more gates a tile grew its synthesized cells from 3,684 to 3,735 um2, and at the specification's 58% starting utilization the die from 7,234 to 7,363 um2, past its 7,300 um2 limit (run tile-21)
     - serious
     - A lead gate for each half group of four VOQs (32 a tile) kept the die at 7,280 um2 (run tile-22), but the tile's tree grew from 277 to 436 buffers, and at 30% load the tiles drew 0.94 mW more than in run power-08 for 0.13 mW less in their lead registers' clock pins (run power-09). Withdrawn
     - runs tile-22, power-09
   * - 57
     - One more site of tile width (74.898 against 74.844 um) moved the top's SRAM columns against the M4 tracks, and the router left 154 end-of-line markers at two tiles' SRAM pins (run top-51), as a taller tile had at runs top-48 to top-50
     - serious
     - The tile keeps the outline of run tile-19. Removing gates did not bring it back: synthesis of a tile with five front gates fewer came out 4 um2 larger (run tile-24)
     - the top's route check, sign-off DRC
   * - 58
     - The 64 quad gates and their trees in the reduction strips overflowed global routing on 2,877 gcell edges (649 short of tracks) against 341 (6) without them, and detailed routing ended with shorts (run top-50)
     - serious
     - Withdrawn
     - run top-50

Review of reduction stages that load once a window
--------------------------------------------------

With the quad gates withdrawn, the plan dropped the clearing loads of the top's
reduction stages (nodes in phases 3, 8 and 13 only, winners in 4, 9 and 14, and the
root keys, group keys and step each in its own phase), since every reader of a stage is
qualified by the phase after its load. It was reviewed against the RTL before it was
committed and found sound but for two minor points (comments that still described the
clears, and an idle cost of about 0.50 mW against the 0.45 mW planned). Laid out, it
took 0.71 mW off the top at 30% load but 2.13 mW at full load, because the clears were
also the reduction's data toggles at full load. With the tiles of run power-08, the sum
of the two runs' parts gives about 49% against 47.60% (runs top-51 and power-09, an
estimate, not a run). It was withdrawn.

Review of the stage enables that follow the traffic
---------------------------------------------------

Four tile enables were narrowed to the cycles in which their registers have work
(*Power run 11*): the request stage opens for a request phase with a requesting input
or a clearing cycle with a valid bit, each accept stage for a grant phase in which its
input is unmatched with a backlog or holds group valid bits, the accept result for an
accept or a bit to clear, and the status registers when ``tile_busy`` or
``tile_overflow`` changes. Behind the top's node gate, the quad registers of each group
of four outputs got a gate of their own. Each part was reviewed apart from its design,
from the requirements, the plan and the RTL, before its layout. The
node group gates were laid out and withdrawn (*Power run 12*), so findings 65 to 68
concern no RTL of the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - Every variant of the tile enables grows the synthesized tile (by 52 to 352 cells), and the floorplan step then widens the die by at least a site and a rail pair, which moved the top's SRAM columns off the M4 tracks before (finding 57)
     - serious
     - The floorplan keeps the outline of release 1.3 while the cells fill at most 58.7% of it. The tile started at 58.11% (3,692.6 um2 of cells and 299.0 of scan), and with the serial comparison of tags at 58.62% (3,728.0 and 298.7, run tile-36), where the bound had been 58.5%
     - the floorplan check, the top's route check, sign-off DRC
   * - 60
     - The closure checks of the request stage, the accept result and the status registers still described the old phase windows, and the accept stages had none, so each enable put back to its old form passed all 12 bench runs
     - moderate
     - ``valid_gate_closed`` (request and accept stages), ``acc_gate_closed`` and ``status_gate_closed`` state the new conditions
     - each fails its reverted enable in every run that reaches it (load30 and full among them)
   * - 61
     - The accept stage's group valid bits now have a load condition of their own and no check that they hold with the gate shut. Without the group-valid term, an input accepts a stale grant after the commit clears its match, which the full-load run does not show
     - moderate
     - ``valid_gate_holds`` in ``sch_accept``: in a grant phase with the gate shut, the next valid bits equal the held ones
     - every bench run
   * - 62
     - The accept enable rests on a rule that nothing checked: a grant reaches only an input that still requests, which holds because a service result never moves a class queue to or from empty. The plan's reason for it (match and backlog unchanged between request and grant) was wrong as stated
     - minor
     - ``grant_requested`` in ``sch_accept`` and ``result_keeps_backlog`` in ``sch_voq_group``
     - every bench run
   * - 63
     - The tile's estimate needs 76% of its 0.99 mW to reach 45%, and a count of the clock pins alone finds about half of it
     - moderate
     - Measured on the layout before the release (*Power run 12*)
     - the power runs
   * - 64
     - Without the status gate's own overflow term, ``tile_overflow`` is never set (the old enable took it through ``tile_busy``)
     - moderate
     - The enable keeps ``(|overflow) != tile_overflow``
     - ``status_gate_holds``, ``test=same_word``
   * - 65
     - The placer put most group gates at the inner ends of the reduction strips, up to 340 um from their registers, and their enables met setup by only 7.2 and 9.2 ps (trial layout top-58)
     - serious
     - None in the RTL. The gates and their enable cells already lie in the strip of their band, and the enables are timed and repaired like every gate enable, at every stage and at sign-off. Their slack in the released layout is given in *Power run 12*
     - the clock-gating setup checks of the flow and of sign-off
   * - 66
     - A group gate held open, or passing its clock through an inverted test enable, changes only power and passes every bench run and the hold check
     - moderate
     - ``group_gate_closed`` and ``group_clock_enabled`` in ``sch_match``
     - every bench run; each fails its hand-made mutant at once in load30
   * - 67
     - With the trial top, full-load power rose by 0.255 mW (its enable logic and wires), so against release 1.3's full load the ratio would have been 45.25%
     - moderate
     - Both runs are given before and after, and the ratio is judged on the release's own runs (*Power run 12*)
     - the power runs
   * - 68
     - Scan capture holds every gate open through ``test_mode``, so no scan test sees the 16 new enable cones, as for every other enable
     - minor
     - None. Listed as a test-coverage weakness in the verification plan
     - none

Review of the serial-number tag arithmetic
------------------------------------------

The leads now wrap modulo ``2^W`` and every tree compares them as serial numbers, G steps
as before, and a queue that becomes backlogged starts from G unless its tag lies ahead
within half the range (*Desna-SCH specification*, section "Tags and virtual time"). The
plan was reviewed from the requirements and the specification alone, with a slot model
of the W-bit rule run beside unbounded tags, before the RTL changed. In each case the named VOQs are always backlogged from a
fabric reset, and shares are counted over 4,000 slots.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - Two keys exactly ``2^(W-1)`` apart each came first, so the right operand of a node always won. With increments 32 and VOQs (0,0), (0,1), (0,9), (3,0), (3,9) and (4,9) backlogged, (0,0), (0,9) and (3,9) got no grant after slot 320, at every W
     - serious
     - At a difference of 0 or exactly ``2^(W-1)`` the lower rank comes first
     - the reference model's trees, which every bench run compares grant by grant
   * - 70
     - Compared tags drift apart in ordinary traffic, because a VOQ served on an output that its competitor's input declined gains its increment on the competitor, and beyond half the range the order inverts. X = (1,7) at 255, Y = (4,7) at 32 and Y' = (4,20) at 128 got 1,594, 2,406 and 1,594 grants against the increments' 800, 3,200 and 800. In 40 VOQs at random over 12 ports, shares left the weighted max-min shares by 0.03 to 0.10 of a port on average (the previous rule 0.02 to 0.11, unbounded tags 0.02 to 0.05) and a VOQ waited up to 1,626 slots (previous rule 447, unbounded tags 408)
     - serious
     - Leads of 14 bits compared as plain numbers, held at 0 and 16,383, and at each commit the lowest gap of two or more empty bins of 256 closed down to one, across the whole switch (review of gap closing below). Shares of random sustained traffic then lie within 0.0002 to 0.0041 of a port of unbounded tags on average (run tag-study-02)
     - run tag-study-02; the bench's run of finding 74's case against unbounded tags
   * - 71
     - A queue that becomes backlogged starts from G, which can lie anywhere among its output's tags. With inputs 0 and 1 at increments 1 and 2 on output 0, inputs 2 and 3 at 128 and 255 on output 1, and one cell of input 4 at increment 32 to output 0 every 100 slots, 12 of 100 cells waited more than 100 slots, up to 676 (unbounded tags: 3). A burst of 100 cells at increment 4 locked two VOQs at 32 out of their output for 100 slots
     - serious
     - Gap closing, as for finding 70, and a service takes the larger of its tag and G (finding 78). Leads that trail G are held at 0, so a queue that becomes backlogged ties with them. No cell of the case waited more than 4 slots, and 3 with unbounded tags (run tag-study-02)
     - run tag-study-02 (slot model); not in the bench
   * - 72
     - A group's lead gate opened only for a non-zero lead or a pending update, but a backlogged lead of 0 changes at every commit, so after every reset the busy leads stayed 0 where the rule makes them ``2^W - s``
     - serious
     - The gate also opens when the group has a backlogged VOQ, and ``lead_gate_closed`` checks that condition
     - every bench run against the model
   * - 73
     - In slot 1 after a reset every root key reads ``2^W - 1``, so G steps by 1,023, and an idle tag that lies ahead is still raised to G
     - minor
     - None. The step is defined on the W-bit keys and the model follows it. Counting keys of ``2^(W-1)`` or more as 0 moved shares further from the increments in the review model (case of finding 69: 0.44 of a port against 0.07)
     - the comparison with the model in every bench run
   * - 74
     - Inputs 1 and 10 send to outputs 7 and 20 in every slot and input 4 to each in turn, at increments 255 for (1,7), 32 for (4,7) and 128 for (4,20) and (10,20). Output 7 compares the tags of (1,7) and (4,7) inverted, which pulls those of (4,20) and (10,20) apart until output 20 does too. (4,20) and (10,20) got 854 and 1,546 of 2,400 slots, where unbounded tags and weighted max-min fairness give 1,200 each (run tag-study-01)
     - serious
     - Gap closing, as for finding 70: 1,200 grants each in the slot model (run tag-study-02)
     - the bench's run of this case against unbounded tags

Review of gap closing
---------------------

Leads of 14 bits are compared as plain numbers, held at 0 and 16,383, and at each commit
the lowest gap of two or more empty bins of 256 is closed down to one (*Desna-SCH
specification*, section "Tags and virtual time"). The plan was reviewed from the
requirements and the specification alone, with the slot model of run tag-study-02 and
trial synthesis of the new logic, before the RTL changed. The reviewed text compared
against unbounded tags that took ``T + increment`` on a service and searched for gaps
from bin 0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 75
     - With 256 VOQs over 32 ports that never empty, every set of VOQs held leads at 16,383 (165,352 updates over 20 sets) and one VOQ's share moved by 1.66 of itself. Holds start at about 64 such VOQs, and at W = 16 none occur
     - serious
     - None within the requirements' 14 bits. Bins of 128 remove the holds up to 384 VOQs but move sparse loads further (32 VOQs: 0.36 of a share against 0.10). The specification states the limit, and run tag-study-02 gives the mean distance of shares in families of 100, 256, 300 and 600 VOQs
     - run tag-study-02 (families D to G)
   * - 76
     - The section on sizes still chose W = 10. At W = 14 the tile's trend alone gives about 35,800 cells, and the map (3,300 cells if read 16 leads a cycle, 12,100 at once), the drop in each lead's commit (about 5,800) and the top's gap search (about 1,900) come on top, with 64 more output pins a tile
     - serious
     - The map reads 16 leads a cycle. Synthesis of both levels at W = 14 replaces the estimate, and the limits give the tile 11,500 um2 and the top 205,500 um2 (*Desna-SCH specification*, section "Sizes")
     - the synthesis and layout runs of this change
   * - 77
     - When m, the smallest backlogged lead, lies above the gap, the step and the drop both pull it. In the example of the specification with input 9 emptying at slot 116, leads 814 and 845 met s = 782 and d = 256, both fell to 0 and tied, and output 7 granted input 5 where unbounded tags grant input 3
     - moderate
     - Bins up to the step's bin count as occupied, so a gap always lies above m and no lead above the gap falls below 256 after step and drop
     - every bench run against the model; run tag-study-02
   * - 78
     - The unbounded rules added the increment to T for a VOQ that stays backlogged, where the requirements take the larger of T and the virtual time. In finding 71's case that let G run ahead of output 0's tags and the 10th cell wait 3,062 slots. A bench that compared grants with unbounded tags one by one would also fail from slot 2
     - serious
     - The rules take ``max(T, G) + increment`` on every service. The bench compares every grant with the model of the leads and judges shares against unbounded tags
     - every bench run; the bench's run of finding 74's case
   * - 79
     - Backlogged VOQs whose tags G has passed tie at lead 0. With 256 VOQs, (4,25) at increment 7 got 351 grants against 504 with unbounded tags, and (10,14) at 9 got 250 against 389
     - moderate
     - None. Signed leads with a floor of -256 mend it but take range that finding 75 needs. The specification states the limit
     - run tag-study-02 (families F and G)
   * - 80
     - Where two VOQs at one input run apart in unbounded tags, closing keeps pulling the one ahead back. With 64 VOQs, (17,16) at increment 190 got 1,424 grants against 879, at any width
     - moderate
     - None. The specification states the limit
     - run tag-study-02
   * - 81
     - The map's registers were in no slot table or gating table, and a tile that stops keeps the map of its last slot, whose bins may no longer hold a lead. One stale bin at 40 raised the held updates with 128 VOQs from 84,689 to 92,556
     - moderate
     - A tile whose clock is stopped presents bin 0 alone. The slot table and the gating tables list the map, bin and drop registers
     - every bench run with sleeping tiles (``test=idle``, ``test=load30``)
   * - 82
     - With nothing backlogged the step is 1, so a tile stays awake up to 16,383 slots after its last cell, against 1,023 at W = 10
     - minor
     - None. The idle workload starts from empty queues, and a lead of the default increment decays in 32 slots. The specification states the bound
     - ``test=idle``
