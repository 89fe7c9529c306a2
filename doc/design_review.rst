Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, again once the tag arithmetic, the resets and the
tile clock gate had changed, once more when clock gating moved to register groups, and
once more when the tile's key gates were to move behind a second gate. Each row is a fault that a worked case showed, with the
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
     - A VOQ served more often than its increment allows while another VOQ holds G to a step of 1 reaches the lead limit, and queues at the limit share equally
     - minor
     - None. A finite tag needs a limit. The specification states when leads reach it, and an input or output alone never does
     - ``test=wrap`` shows the limit against the model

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
